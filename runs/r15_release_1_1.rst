Release 1.1: clock tree, RVT scan flops and hold ECO
====================================================

``make signoff`` ran from a clean clone of commit 95ec487 in an empty build
folder on 8 threads, with the locked limits and testbench beside the
clone. It started at 13:40 and ended at 15:39, 118 minutes in all, of
which its detailed routing waited 8 minutes at its start for run r14's to
end. Every stage to global route gave exactly the figures of development
run d (runs/r13), which had the same settings, so the flow repeated. The
sign-off of that build failed on one item::

    FAIL  slack        34 of 36 items passed, 167 s
            fail hold/func/FF: -0.000573 ns (at least 0), reduce.out_carry[36]$_DFF_P_/QN to tex_intake.carry[3]$_DFF_P_/SI; 1 of 15929 endpoints miss
            fail hold/shift/FF: -0.000573 ns (at least 0), reduce.out_carry[36]$_DFF_P_/QN to tex_intake.carry[3]$_DFF_P_/SI; 1 of 15927 endpoints miss
    SIGNOFF FAIL tfu (not signed off): 27 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The flow's own figures on the extracted design read -2.8 ps at FF, on
input ports behind their HB3xp67 port buffers and on that
scan link, whose QN drives the next flop's SI with no cell between. At
global route the same paths had been at +10 ps. The ECO stage could only
swap LVT cells to SLVT for setup, so it was given RVT swaps for hold
(commit 2dd0e8d): the buffers of each path under 1 ps, from the endpoint
back, and where a path has none, the RVT twin of the launching leaf's clock
buffer. A swap stands only if the endpoint gains, the worst hold gets no
worse and setup keeps 5 ps. ``make signoff`` then ran again in the same
build from the ECO stage on, since no input of an earlier stage had
changed::

    eco: before the ECO: slow setup 60.2 ps hold 13.5 ps, fast setup 197.1 ps hold -2.8 ps, 0 slew or capacitance misses
    eco: input1926 to HB3xp67_ASAP7_75t_R, hold at tex_intake.texel_valid$_SDFF_PP0_/D -2.8 to 4.0 ps, setup 60.2 ps
    eco: clkbuf_leaf_1_reduce.lane_clock to BUFx4_ASAP7_75t_R, hold at tex_intake.carry[3]$_DFF_P_/SI -0.6 to 4.1 ps, setup 60.2 ps
    eco: after 21 RVT swaps for hold: slow setup 57.6 ps hold 16.0 ps, fast setup 197.1 ps hold 1.4 ps, 0 slew or capacitance misses

The 21 swaps are 16 port buffers, three scan-in buffers, one repair buffer
and one leaf clock buffer.

The second sign-off passed every check but ``record``, which the pending
list held open because ``runs/signoff.csv`` still had release 1.0's
figures::

    PASS  slack        36 of 36 items passed, 214 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  ir           2 of 2 items passed, 546 s
    OPEN  record       15 of 18 items passed, 0 s
            fail power_mw: 45.285, recorded as 52.719 (within 1.05) [open: ...]
    SIGNOFF OPEN tfu (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tfu.toml --record`` on the same database::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tfu:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tfu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, and the only failure was the pending row itself. With
``runs/signoff.csv`` committed and the row removed (commit 05a3786),
``signoff run signoff/tfu.toml --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the sign-off: setup +28.1 ps at SS, +136.1 ps at TT, +181.6 ps
at FF in ``func``, +4,252.1 ps at SS in ``shift``; hold +22.2 ps at SS,
+14.0 ps at TT, +4.1 ps at FF in both modes; worst slew 253.4 ps against
320 ps; clock slew 56.9 ps at TT against 60 ps, at
``reduce.lane_key[7]``; port registers within 23.6 ps of the core_clk
mean and 15.1 ps of the axi_clk mean at SS; IR drop VDD 1.92% (13.5 mV),
VSS 1.50% (10.5 mV); 48,469 placed cells; 414,498 um of signal wire
against 442,362 um. The worst setup path runs from ``res_ready`` to
``out_fifo.res_data[172]``. It read +49.3 ps in the first sign-off and
+28.1 ps after the ECO, while the ECO's own check read +57.6 ps after its
swaps.

Flow figures
------------

==========================  ==============  ==============  =================
Figure                      Release 1.0     Release 1.1     Stage
==========================  ==============  ==============  =================
Placed cells                50,000          48,151          after the tree
Clock cells                 1,187           597             after the tree
Hold cells                  2,485           1,852           after the tree
Placed cells                50,604          48,469          global route
Hold cells                  2,524           1,910           global route
Buffers added there         604             260 and 58      global route
Setup at SS, hold at FF     +30.6, +10.0    +30.5, +10.0    global route
Track usage, overflow       26.6%, 0        24.8%, 0        global route
Setup at SS, hold at FF     +29.1, +2.9     +57.6, +1.4     routed, after ECO
==========================  ==============  ==============  =================

The early-leaf step delayed 628 registers on 30 leaves, and the axi_clk
tree took 8 delay buffers to come within 12 ps of core_clk's mean at the
tree. Global route used 24.8% of the tracks with no overflow, and detailed
routing ended with 0 violations.

Power
-----

``scripts/power_breakdown.py`` on the sign-off's table, against run r12
(release 1.0, repeated):

=============================  =======  ======  =======  ======
Kind                           1.0      mW      1.1      mW
=============================  =======  ======  =======  ======
Flops                          7,619    15.101  7,619    14.077
Clock tree buffers             1,096    7.264   510      3.559
Clock tree dummy loads         739      1.274   0        0
Post-tree clock delay cells    91       0.739   87       0.820
Clock gates                    37       0.035   37       0.036
Clock network                  1,963    9.313   634      4.415
Repair buffers                 3,481    5.438   3,413    5.398
Synthesis logic                33,447   9.004   33,447   8.911
Hold cells                     2,524    0.532   1,910    0.454
Port buffers                   1,570    0.485   1,446    0.391
Macros                         9        12.846  9        11.639
Total                                   52.719           45.285
=============================  =======  ======  =======  ======

The macro line of release 1.1 holds the 11 mW of specified power and
0.639 mW of switching on the macros' output nets, and no leakage. Counted
as in release 1.0, with the macros' 1.160 mW of Liberty leakage, release
1.1 draws 46.4 mW, 11.9% below release 1.0's 52.7 mW. Counted without it
on both sides, the drop is from 51.6 to 45.3 mW, 12.2%. The sign-off's own
figure falls 14.1%, to 45.285 mW.

The repair buffers moved between kinds: ``place`` 3,098 (2,721 in release
1.0), ``wire`` 205 (484) and ``load_slew`` 106 (263). By unit,
tex_intake fell from 14.4 to 11.5 mW, gather from 11.1 to 10.0 mW and
reduce from 7.2 to 5.9 mW, mostly in their share of the clock network. Every delay cell that holds a path counts 3,305: 1,910
HB4xp67 hold cells and 1,395 HB1xp67 or HB3xp67 port buffers (4,016 in
release 1.0). By class on the final database
(``scripts/hold_buffers.tcl``): input port to register 1,255, SRAM input
0, scan-in 171, register to register 354, between the clocks 130.

Clock trees (``check_clock_tree.tcl``, extracted):

==================  ===================  ===================
Figure              Release 1.0 (r11)    Release 1.1 (r15)
==================  ===================  ===================
core_clk mean SS    373.8 ps             364.1 ps
core_clk skew SS    41.2 ps              52.5 ps
core_clk mean FF    213.6 ps             204.4 ps
core_clk skew FF    30.4 ps              30.3 ps
axi_clk mean SS     387.9 ps (+14.1)     363.8 ps (-0.3)
axi_clk skew SS     20.3 ps              22.4 ps
axi_clk skew FF     13.1 ps              13.8 ps
Clock slew at TT    37.5 ps              56.9 ps
==================  ===================  ===================

Repair margins by net class
---------------------------

The slew at every load pin of run r12's global-route database (its own
guides, ``estimate_parasitics -global_routing``) was compared with the
extracted final design, net by net (48,829 signal nets, the same in
both; a scratch script, not kept). At FF:

=========================================  ======  ======  =====  =======  ======
Class                                      Nets    Median  p99    Largest  Margin
=========================================  ======  ======  =====  =======  ======
All                                        48,829  0.975   1.235  1.668    40.1%
Repair buffers (place, wire, load_slew)    3,428   1.118   1.410  1.668    40.1%
Fanout 33 and more                         316     1.112   1.517  1.592    37.2%
Fanout 17 to 32                            705     1.130   1.451  1.480    32.4%
Synthesis cells                            32,813  0.981   1.145  1.426    29.8%
Flop QN                                    7,619   0.958   1.129  1.348    25.8%
Hold cells                                 2,524   0.940   1.046  1.152    13.2%
Port buffers                               1,276   0.939   1.053  1.157    13.6%
=========================================  ======  ======  =====  =======  ======

The margin is 1 - 1/largest ratio, what the repair at global route must
keep so that the class's worst net stays under the limit. The nets that come
near the 320 ps limit are the repair buffers' nets with 17 or more loads
over 20 to 100 um, which need 35 to 40%, so the 40% margin stays. The
classes with smaller gaps carry few of the buffers that the margin adds.

Own checks
----------

==============================  ==================================================
Script                          Result
==============================  ==================================================
``check_floorplan.py``          pass, 16 chains traced
``check_utilization.py``        pass, 46.2% at the floorplan
``check_vt_share.py``           pass, SLVT 0.17% of 48,469 placed cells
``check_clock_tree.tcl``        pass; axi_clk -0.3 ps (SS) and +2.8 ps (FF) from core_clk's mean
``scan_shift_sim.py``           pass, 16 chains, 7,619 flops
``four_state_sim.py``           pass, no unknown control output in 1,026 samples
``check_views.py``              pass, 25 of 25 (``make views``)
==============================  ==================================================

What failed or was not checked
------------------------------

The release run is not one uninterrupted ``make signoff`` of its final
commit: the stages to routing ran from a clean checkout of 95ec487, and the
ECO stage and those after it ran again at 2dd0e8d on the same build. The
skew figures of the plan's target are missed. The clock slew at TT is 3.1 ps inside its limit (37.5 ps in release
1.0). On the ``res_ready`` path the ECO's setup check and the sign-off
differ by about 30 ps after the swaps. Run r17 traced it to the port
reference, which the ECO chose before reading the routed wires. The
power target is met on the sign-off's figure, and missed by 0.4 mW if the
macro leakage is counted as in release 1.0.
