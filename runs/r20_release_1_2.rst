Release 1.2: the release run
============================

Run r20 is release 1.2's release run: one uninterrupted ``make signoff``
from a clean clone of commit 4361086 in an empty build folder (a link to an
empty folder under ``/var/cache``), on 8 threads, followed by
``signoff run signoff/tfu_eco.toml --record`` and, with the record and an
empty ``signoff/pending``, ``signoff run signoff/tfu_eco.toml --release``
on the same database. The ECO scripts, patches and configuration are those
of run r19 (commits 784370a to 54eff6c); the later commits changed only
documents.

``make signoff``
----------------

``make signoff`` exited 0 after 7,061 s (117.7 minutes):

===========================================  ==========  =========
Step                                         Wall time   Result
===========================================  ==========  =========
Release 1.1, ``make gds`` from empty         64.9 min    GDS
``signoff run signoff/tfu.toml``             about 12    SIGNOFF PASS, 29 checks, ``record`` among them
Release 1.1 own checks                       about 3     pass
ECO, ``make eco-layout``                     23.4 min    GDS (``build/eco/wall_time.txt``: 1,405 s)
``signoff run signoff/tfu_eco.toml``         about 14    SIGNOFF OPEN, 30 checks passed, ``record`` open on its pending row
ECO own checks and patch faults              under 1     pass
===========================================  ==========  =========

The release 1.1 part repeated run r17: its sign-off figures
(``setup_slack_ns`` 0.048488, ``hold_slack_ns`` 0.004055, ``power_mw``
45.285, ``cell_area_um2`` 7,067.1, ``wire_length_um`` 414,498) passed the
``record`` check against ``runs/signoff.csv``, which still holds r17's.
The machine ran the whole flow in about half the time of earlier sessions
(130 minutes to GDS in run r17 on 8 threads), so the wall times of r20 and
of r17 to r19 compare only within a run.

The ECO's stages, from the file times of ``build/eco`` and the ECO's logs:

=========================================  ==========
Stage                                      Wall time
=========================================  ==========
``eco-synth``, patched synthesis           1.5 min
``eco-patch``, patch logic and its proofs  0.3 min
``eco-netlist``, edits, placement, repair  1.8 min
``eco-route``, route of the changed nets   13.3 min
``eco-final``, swaps, reports, GDS         6.5 min
Total, ``make eco-layout``                 23.4 min
=========================================  ==========

The ECO's wall time from release 1.1's final database to its GDS is 23.4
minutes, against 64.9 minutes for release 1.1's rebuild from an empty build
folder in the same run, 36% of it.

The ECO repeated run r19 in every figure that was compared: 747 patch
cells, 826 added cells, the route's violations per iteration (2,768,
1,037, 965, 67, 16, 16, 1, 1, 0), 1,800 routed nets and 49,376 kept nets
whose DEF entries equal the input's, the sign-off figures below, and the
picture of the changed area (``make eco-picture`` drew an image in which
``compare -metric AE`` finds 0 pixels different from
``doc/images/eco_area_r19.png``).

Record and release
------------------

``signoff run signoff/tfu_eco.toml --record`` wrote release 1.2's 16
figures to ``runs/signoff.csv`` and ended SIGNOFF FAIL on ``record`` alone:
nothing failed any more under the pending row ``tfu_eco:record``. The row
was removed, which leaves ``signoff/pending`` empty; with the two files
changed in the clone's working tree as they are committed now,
``signoff run signoff/tfu_eco.toml --release`` gave SIGNOFF PASS with 31
checks passed, ``lock`` and ``record`` among them, and ``antenna``,
``rebuilt`` and ``levels`` not applicable (the kit has no antenna rules, no
view is listed for rebuilding, and no macro is a hardened block).

Figures
-------

=====================================  ===============  ===============
Figure (sign-off of run r20)           Release 1.1      Release 1.2
=====================================  ===============  ===============
Setup SS / TT / FF (ps)                +48.5 / +140.5   +9.1 / +139.0
                                       / +181.6         / +181.1
Hold SS / TT / FF (ps)                 +22.2 / +14.0    +7.4 / +4.5
                                       / +4.1           / +2.5
Setup, shift, SS (ps)                  +4,252.1         +4,207.0
Port registers at SS, core / AXI (ps)  23.6 / 15.1      21.0 / 14.3
Clock slew at TT (ps, limit 60)        56.9             56.9
core_clk mean / skew, SS (ps)          364.1 / 52.5     365.2 / 53.3
core_clk skew, FF (ps)                 30.3             30.6
axi_clk mean / skew, SS (ps)           363.8 / 22.4     369.2 / 21.5
axi_clk less core_clk, SS / FF (ps)    -0.3 / +2.8      +4.0 / +4.9
Worst slew, data (ps, limit 320)       253.4            255.3
Power at TT (mW, limit 46.0)           45.285           45.330
Power, with macro leakage (mW)         46.445           46.490
Clock network power (mW)               4.415            4.421
IR drop VDD / VSS                      1.92% / 1.50%    1.92% / 1.50%
Placed cells                           48,469           49,295
Cell area (um2)                        7,067.1          7,153.1
Wire length (um)                       414,498          425,225
SLVT share                             0.17%            0.22%
cells added / removed / moved          (goals)          826 / 0 / 0
cells resized                                           17
nets rerouted (goal at most 4,000)                      1,788
=====================================  ===============  ===============

Release 1.1's column is run r17's, which this run's release 1.1 part
repeated. Port registers are the largest distance of a port register's
clock from its tree's mean (sign-off bounds 44.5 ps on core_clk and
88.9 ps on axi_clk). Power with macro leakage counts the macros' 1.160 mW
of Liberty leakage as release 1.0 did. ECO cells are the 747 patch cells
and 27 input buffers. The worst setup path at SS is release 1.1's FLAG_PIXELS read,
``counters.flag_pending[2]`` to ``axi_regs.axi_rdata[9]`` (core_clk to
axi_clk), which now passes one more gate (one AO22 of the read data's
select). The worst hold path at every corner is a scan link between two
counter registers (``counters.counter[2].high[1]`` to
``counters.counter[5].high[3]/SI``). ``[frozen]`` passed its five items
(placement, pins, pin_order, outline, clock_tree: 0 changes each).

``make eco-power-breakdown`` sums the ECO's sign-off power by kind (the
ECO's 747 patch cells and 27 input buffers are a kind of their own):

========================  ======  =======  ======  =======
Kind                      Cells   mW       Cells   mW
                          r17              r20
========================  ======  =======  ======  =======
Flops                     7,619   14.077   7,619   14.081
Clock network             634     4.415    634     4.421
Repair buffers            3,413   5.398    3,433   5.402
Hold cells                1,910   0.454    1,942   0.455
Port buffers              1,446   0.391    1,446   0.393
ECO cells                 0       0        774     0.025
Synthesis logic           33,447  8.911    33,447  8.915
Macros                    9       11.639   9       11.639
Total                             45.285           45.330
========================  ======  =======  ======  =======

The breakdown of r20 was made from the sign-off output of the plain run of
``make signoff``, kept aside before ``--record`` emptied its folder; its
total equals the sign-off's ``power_mw``.

Own checks and views
--------------------

On the ECO's database the own checks passed: floorplan, SLVT share,
clock tree (axi_clk mean less core_clk mean 4.0 ps at SS, 4.9 ps at FF),
scan shift through all 16 chains, four-state reset with 0 unknown control
outputs in 1,026 samples, and the three faulty copies of the patch logic
were refused. ``make eco-views`` built every hand-off view of the ECO's
database (each timing model in a session of its own) and
``make eco-check-views`` passed 25 of 25 checks.

Further DRC windows
-------------------

The sign-off's DRC deck runs on 47 of the die's 231 windows of 10 um,
drawn by a seed. After the release, ``signoff run signoff/tfu_eco.toml
--only drc --seed N`` ran with seeds 1 to 4 on r20's database, each with
its own ``--out``: each passed (0 violations outside the rules that stock
blocks break, SIGNOFF PARTIAL as a partial run). How far their windows
overlap each other and the release run's was not worked out, so the share
of the die that the five draws covered is not known.

Open
----

- The ECO's setup margin at SS is 9.1 ps, against release 1.1's 48.5 ps.
- Held clock nets lose their non-default spacing in the ECO's scratch
  route; 23 clock leaf nets were routed again and the core_clk skew rose
  from 52.5 to 53.3 ps at SS (run r19, the same in r20). The axi_clk
  tree's mean insertion at SS rose by 5.4 ps, to 4.0 ps after core_clk's
  (limit 30 ps); the cause was not traced further than these reroutes,
  which lie at the AXI slave. The sign-off's routing check holds nets with
  a non-default rule to the LEF's spacing, not to the rule's.
  ``eco/ndr_spacing.py``, written after this run, finds 870 places on r20's
  database where a wire runs beside a clock wire closer than the rule
  (846 of them with a net that the ECO routed), against 34 on release
  1.1's; run r21 tried a fix.
- The core_clk skew miss of release 1.1 (52.5 / 30.3 ps against the plan's
  40 / 23 ps) belongs to the frozen base and was not worked on.
- Power and IR drop rest on the specified macro power and typical-only
  SRAM views, so they are estimates.
