Release 1.1 of run r15 on one clean run
=======================================

``make signoff`` ran once, uninterrupted, from a clean clone of commit
6eb4de0 (the flow of run r15, the ECO stage of commit 2dd0e8d included) in
an empty build folder on 8 threads, with the locked limits and testbench
beside the clone. It started at 17:09 and ended at 19:19, 130 minutes in
all, the own checks included. Another run of the flow (r17) shared the
machine during it, and its detailed routing waited for this one's. The
sign-off passed without any pending row::

    PASS  slack        36 of 36 items passed, 273 s
    PASS  power        4 of 4 items passed, 616 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each of the 99 figures of the sign-off's report equals run r15's except
the RTL simulation time (0.424 s against 0.559 s). The flow's global-route
and final reports are the same files as r15's, and the ECO wrote the same
21 swaps. Every own check passed: floorplan, utilization (46.4% placed),
SLVT share 0.17%, clock tree, the shift of all 16 chains (7,619 flops) and
the four-state reset (0 unknown in 1,026 samples).

So release 1.1 as described in run r15 is one clean run of commit 6eb4de0
as well. Run r17 then changed the ECO stage and became the release.
