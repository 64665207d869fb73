Release 1.1 on one clean run, with the ECO's port reference fixed
=================================================================

Run r15 left the ECO's setup check and the sign-off about 30 ps apart on
the path from ``res_ready`` to ``out_fifo.res_data[172]``. The cause was
found on r15's final database, and the ECO stage and the two final reports
were changed (commit 36e68bf). ``make signoff`` of the release commit
1790da0, which also lists ``record`` as pending because the setup figure
was bound to move, then ran once, uninterrupted, from a clean clone in an
empty build folder on 8 threads, with the locked limits and testbench
beside the clone. It started at 17:21 and ended at 20:20, 179 minutes in
all, the own checks included. Its detailed routing waited 50 minutes for
run r16's to end, and the CI of commit 1790da0 shared the machine for 17
minutes.

Port reference of the ECO
-------------------------

The port budgets count from the register nearest the mean clock arrival,
and the constraints choose that register when they are read (``at_mean_arrival``
in the sign-off's SDC helper). Its latency is then taken from whatever
parasitics are loaded later. The ECO stage, ``flow/final_report.tcl`` and
``flow/report_typical.tcl`` read the constraints before the routed
parasitics, so they chose their reference with no wires at all. Each
session below times the same database (r15's final) with the sign-off's
SPEF; only the session and the constraints differ:

================================================  ==========================  ===================  =========
Session                                           Reference register          Its offset, routed   Setup
================================================  ==========================  ===================  =========
Sign-off, SS alone                                ``tex_intake.texel[26]``    0.0 ps               +28.1 ps
SS and FF loaded, constraints after the SPEF      ``reduce.pair_carry[38]``   0.0 ps               +29.6 ps
ECO libraries and constraints, read before it     ``reduce.out_carry[37]``    -24.9 ps             +57.6 ps
================================================  ==========================  ===================  =========

With its reference 24.9 ps before the routed mean, the ECO saw every input
port about 25 ps early at SS. Setup on input paths read too good and hold
on them too bad by the reference's offset at each corner. So in r15 the ECO
found 20 input paths under its 1 ps hold floor that the sign-off did not
report, and swapped 16 port buffers, three scan-in buffers and one repair
buffer to RVT for them. It read the ``res_ready`` path at +77.9 ps before
the swaps and +57.6 ps after. The sign-off's timing reads +48.4 and
+28.1 ps (the first on r15's final database with the two swaps on the path
undone). The swaps of ``input900`` and ``place10333`` cost that path about
20 ps in both views, and stood because the ECO's own figure stayed far
above its 5 ps setup floor. The stages to routing were not affected. The tree stage reads the constraints after it has
estimated the placement's wires, and the register it chose,
``gather.tap_key[704]``, sits 1.7 ps before the routed mean. Global route and
routing keep that choice in their written SDC.

Each of the three scripts now reads the parasitics first. On r15's routed
database the changed ECO read::

    eco: before the ECO: slow setup 50.0 ps hold 22.2 ps, fast setup 181.5 ps hold -0.6 ps, 0 slew or capacitance misses
    eco: clkbuf_leaf_1_reduce.lane_clock to BUFx4_ASAP7_75t_R, hold at tex_intake.carry[3]$_DFF_P_/SI -0.6 to 4.1 ps, setup 50.0 ps
    eco: after 1 RVT swaps for hold: slow setup 50.0 ps hold 22.2 ps, fast setup 181.5 ps hold 4.1 ps, 0 slew or capacitance misses

where the sign-off of that database had read setup +49.3 ps at SS (from
``core_rst_n``) and hold -0.57 ps at FF on the same scan link. The changed final report of r15's
final database reads setup +29.6 ps at SS and hold +22.2 / +4.1 ps at SS
and FF, against the sign-off's +28.1, +22.2 and +4.1 ps. The 1.5 ps left on
setup comes from the reference chosen with two corners loaded, a register
with the same mean arrival at SS whose late latency is 1.5 ps shorter.

The release run
---------------

Every stage to routing gave the same reports as runs r15 and r16. The ECO
made one swap, as on r15's database above, and the sign-off passed every
check but ``record``, which its pending row held open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  power        4 of 4 items passed, 411 s
    PASS  ir           2 of 2 items passed, 541 s
    PASS  clocks       16 of 16 items passed, 922 s
    OPEN  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.048488, recorded as 0.028077 (within 0.0178) [open: ...]
    SIGNOFF OPEN tfu (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed. Against run r15, setup at SS and TT changed, the
power figures moved by under 1 uW, and the other figures of the sign-off's
report are the same (the RTL simulation time aside):

=========================  ===========  ===========
Figure                     r15          r17
=========================  ===========  ===========
Setup at SS, func          +28.1 ps     +48.5 ps
Setup at TT, func          +136.1 ps    +140.5 ps
Power at TT, workload      45.2848 mW   45.2850 mW
ECO swaps                  21           1
=========================  ===========  ===========

Setup at FF, hold at every corner (+22.2, +14.0 and +4.1 ps at SS, TT and
FF), shift, slew, clock arrivals, skew, port skew, IR drop and cell counts
are the same. The worst setup path now runs from ``core_rst_n`` to
``out_fifo.res_data[107]``, and the flow's final report reads +50.0 ps on
it.

``make views`` then wrote the hand-off views from the final database, each
corner's timing model in a session of its own (core_clk's
``max_clock_tree_path`` is 360.3 ps in the SS view, 263.9 ps at TT and
207.7 ps at FF), and ``make check-views`` passed 25 of 25 checks.
``signoff run signoff/tfu.toml --record`` on the same database::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 221 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tfu:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tfu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, and the only failure was the pending row itself. With
``runs/signoff.csv`` committed and the row removed (commit 0c80113),
``signoff run signoff/tfu.toml --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Where the core_clk skew comes from
----------------------------------

The registers' arrivals at SS (midway between early and late, as the
sign-off measures them) were dumped at the end of the tree stage, with the
placement's estimated wires and the M5 clock resistance that the tree stage
uses, and on the routed design with the sign-off's SPEF. Both are r15's
databases, whose tree is the same as this run's.

================================  ===============  ===============
Figure, core_clk at SS            End of tree      Routed
================================  ===============  ===============
Skew                              53.9 ps          52.5 ps
Earliest register                 -27.8 ps         -28.6 ps
Latest register                   +26.1 ps         +23.8 ps
Registers over 15 ps early        234              602
Registers over 20 ps late         69               52
================================  ===============  ===============

At the end of the tree stage the window that the post-tree steps keep
(15 ps before to 20 ps after the mean) holds all but three groups. One
register, hung by the tree builder straight on a branch 58 ps early, got
the one delay cell that the early-leaf step gives a leaf and stayed 27.8 ps
early. Two leaves of ``reduce.lane_clock`` sat 19 to 26 ps late. Their
gate is not among those that the gate step moved, so by the step's own
measure, earlier in the stage, its latest register was within 20 ps. What
moved them after the step was not traced. From the tree to the routed design each register moved by a median
of +0.3 ps, with a spread of 6.2 ps (standard deviation) and 1st and 99th
percentiles of -18.5 and +9.8 ps. The leaves that moved most lie under
``reduce.level_clock`` and ``reduce.lane_clock``, 18 to 24 ps earlier than
estimated, and under the key and output gates, about 10 ps later. The 40 ps target
would need a window about 12 ps wide each side at the tree, a second delay
cell where one is short, and a clock wire estimate closer to the routed
wires, since the ECO stage cannot add cells. No such attempt was made.

Own checks
----------

==============================  ==================================================
Script                          Result
==============================  ==================================================
``check_floorplan.py``          pass
``check_utilization.py``        pass
``check_vt_share.py``           pass, SLVT 0.17% of 48,469 placed cells
``check_clock_tree.tcl``        pass
``scan_shift_sim.py``           pass, 16 chains, 7,619 flops
``four_state_sim.py``           pass, no unknown control output in 1,026 samples
``check_views.py``              pass, 25 of 25 (``make views``)
==============================  ==================================================

What failed or was not checked
------------------------------

The core_clk skew target of the plan is missed, as in runs r15 and r16,
and no attempt on it was made here beyond the measurements above. The
clock slew at TT stays 3.1 ps inside its limit. The flow's reports and the
ECO choose the port reference with two corners loaded and read setup 1.5 ps
better than the sign-off. The probes of this record (sessions on r15's
final database and the arrival dumps) were scratch scripts, not kept.
