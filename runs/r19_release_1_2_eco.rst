Release 1.2: the ECO patched on release 1.1's nets and routed alone
====================================================================

Run r19 built release 1.2's ECO again on release 1.1's final database of
run r18 (``build/tfu/final.odb``, SIGNOFF PASS in r18), stage by stage from
the working tree of commits 784370a and 54eff6c on 8 threads. It is not the
uninterrupted release run of ``make signoff``.

Patch
-----

Run r18 copied the changed endpoints' cones from the patched synthesis
(1,993 cells, 1,288 retired) and packed them beside the AXI slave, where
the route did not converge. The patch logic is now RTL on release 1.1's
nets (``eco/delta.v``): register outputs, ports, and the nets at the
rewired pins (each counter register's old next value, each counter clock
gate's old enable, the old read data). During a load no clear can happen,
so the old gate opens on the pending event (and the low byte's carry for
the high bytes), which the patch takes from the registers. A byte that the
write leaves out takes the old next value where the old gate would open
and the register where it would not, in one AO222 per bit, so the late old
next value passes one gate. The read data of a counter on the edge after
its load is the register itself, selected by one AO22 per bit. The clear
logic is fed only requests for COUNTER_CLEAR, by moving one fanout of the
request register.

``make eco-patch`` mapped it to 747 cells with release 1.1's cells and
applied the same edits to release 1.1's synthesized netlist. Against the
patched synthesis, random simulation left 0 of 16,985 endpoints differing
and Yosys proved all 420 endpoints of the patched modules whose cones are
mapped differently. ``make eco-patch-faults`` ran it on three faulty copies
of the patch logic: two were refused by the simulation and one (a read
address bit left out) only by the prover, with 32 endpoints refuted.

Netlist stage
-------------

=====================================  ============  ============
Worst SS setup after repair, estimate           Release 1.1   ECO
=====================================  ============  ============
Input buffers at their nets' mean     +45.0 ps      -94.6 ps
Input buffers beside the drivers       +45.0 ps      +9.6 ps
=====================================  ============  ============

The first placements put new cells at the mean of their nets and loaded
release 1.1 nets with long wires: ``core_reset``'s output went from 5.4 to
25.2 fF and its slew from 81 to 396 ps. The stage now puts a buffer beside
the driver of every release 1.1 net whose new loads lie more than 15 um
away (27 nets), holds every start cell and net in repair, and runs repair
without pin swaps and cloning, so repair_design and hold repair no longer
stop (RSZ-3006, RSZ-3009 in r18). It added 826 cells (747 patch cells, 27
input buffers, 20 repair buffers, 32 delay cells) and moved no start cell.
The new cells lie in the same place as in r18, next to the counters
(``doc/images/eco_area_r19.png``), with a free site beside each.

Route
-----

``make eco-route`` routes in a scratch session from the full DEF, in which
every net that keeps its wires is special (the plan, Release 1.2). Its
first run routed the 1,345 changed nets and stalled: 2,423, 1,369, 1,287,
655, 503, 453, 360, 340, 312, 306 and 295 violations over 11 iterations,
3 to 4 minutes each, when it was stopped. The iteration-10 report held 306
violations, 283 on M2, almost all shorts and end-of-line rules between a
changed net and a held one, in 10 um tiles over the new cells. New cells
stand in former fill sites under held M2 wires, so some pins had no access.
The stage now also frees the 455 held nets whose M1 or M2 wires or vias
pass over a new cell (23 of them clock leaf nets, routed again with their
non-default rule). The second run routed 1,800 nets: 2,768, 1,037, 965,
67, 16, 16, 1, 1 and 0 violations, 22.5 minutes of detailed route and 25.6
minutes for the stage, 15.6 GB at its peak. The check found all 49,376
kept nets' DEF entries, the special nets, pins, rows, tracks and
non-default rules equal to the input's. The kit's LEF has no antenna rules.

Sign-off
--------

``make eco-final`` made no flavour swap (setup met on the extracted wires)
and wrote the GDS. ``signoff run signoff/tfu_eco.toml`` gave SIGNOFF FAIL
with 29 checks passed, ``goals`` failed only on the pending row of
``nets_rerouted``, which nothing failed under any more, and ``record`` open.
The row was removed (54eff6c). A run of ``--only frozen,goals`` after
that passed the four ECO goals with no word on the pending list; its other
goals had no figures in a partial run. The whole configuration was not run
again. ``record`` stays pending until the release run.

==============================  ============  ===============
Figure                          Release 1.1   Release 1.2 ECO
==============================  ============  ===============
Setup SS / TT / FF (ps)         +48.5         +9.1 / +139.0 / +181.1
Hold SS / TT / FF (ps)          +4.1 (FF)     +7.4 / +4.5 / +2.5
Power (mW)                      45.285        45.330
Clock power (mW)                4.415         4.421
IR drop                         1.92%         1.92%
Placed cells                    48,469        49,295
Cell area (um2)                 7,067.1       7,153.1
SLVT share                      0.17%         0.22%
core_clk skew SS / FF (ps)      52.5 / 30.3   53.3 / 30.6
Clock slew at TT (ps)           56.9          56.9
cells added / removed / moved   (goal)        826 / 0 / 0
nets rerouted                   (goal 4,000)  1,788
==============================  ============  ===============

The worst setup path is release 1.1's read of FLAG_PIXELS into
``axi_regs.axi_rdata`` (core_clk to axi_clk), which now passes one more
gate. The own checks passed on the ECO database: floorplan (48.3%), SLVT
0.22%, clock tree, scan shift through all 16 chains, four-state reset with
0 unknown in 1,026 samples. ``make eco-views`` and ``make eco-check-views``
passed.

Open
----

- Release 1.2 is not one uninterrupted ``make signoff`` from a clean
  checkout, and ``--record`` and ``--release`` were not run; the ECO's
  stages ran one by one here, on r18's release 1.1 database.
- The ECO's wall time is the sum of its stage times (about 46 minutes,
  against 130 for a rebuild), not one timed ``make eco-layout``.
- Held clock nets lose their non-default spacing in the scratch session,
  so a new wire may pass a clock wire at normal spacing. The core_clk skew
  rose 0.8 ps at SS with the 23 rerouted clock leaf nets.
- Setup margin at SS fell from 48.5 to 9.1 ps.
