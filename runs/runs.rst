Runs
====

Each row is one run of the flow. Times are at SS in func unless the record
says otherwise, and the routed rows give the sign-off figures. The record of
each run is in this folder. ``signoff.csv`` holds the figures of record r17
for ``tfu`` (release 1.1) and of record r20 for ``tfu_eco`` (release 1.2),
written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01 stock synthesis
     - placement
     - +36.5
     - 0
     - +18.8 (ideal)
     - not run
     - not run
     - 7,778.5
   * - r02 synthesis trials
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,069 to 6,612
   * - r03 ``-noabc``
     - placement
     - +22.3
     - 0
     - +22.2 (ideal)
     - not run
     - not run
     - 7,034.5
   * - r04 clock-tree trial, previous RTL
     - clock tree
     - -27.3
     - -27.6
     - +1.6 (FF)
     - not run
     - not run
     - 7,981.0
   * - r05 previous RTL, routed, whole sign-off
     - GDS, sign-off
     - +11.0
     - 0
     - -5.9 (FF)
     - 0
     - 0 (drc passed)
     - 8,011.1
   * - r06 commit 47a1276, routed, whole sign-off
     - GDS, sign-off
     - +9.5
     - 0
     - -0.2 (FF)
     - 0
     - 0 (drc passed)
     - 7,854.5
   * - r07 clean baseline, commit 850d6fb
     - detailed route (stopped)
     - +0.5 (global route)
     - 0
     - +18.9 (FF, global route)
     - 0
     - 5,625 (iteration 2)
     - 8,369.8
   * - r08 hold causes, commits ebdfde5 to cc97a2c (flow's extracted figures)
     - routed, ECO stopped
     - -27.9
     - -1,233.7
     - +4.4 (FF)
     - 0
     - 0
     - 7,298.4
   * - r09 commits c52c126 to 3390f26, routed, ECO, whole sign-off
     - GDS, sign-off, views
     - -12.3
     - -259.8
     - +3.3 (FF)
     - 0
     - 0 (drc passed)
     - 7,316.1
   * - r10 setup margin and late result register, commit f8d878f, one clean run
     - GDS, sign-off
     - +24.1
     - 0
     - +2.0 (FF)
     - 0
     - 0 (drc passed)
     - 7,321.6
   * - r11 slew margin at global route, commit 669bd27, one clean run; release 1.0
     - GDS, sign-off, views
     - +34.5
     - 0
     - +2.9 (FF)
     - 0
     - 0 (drc passed)
     - 7,365.8
   * - r12 release 1.0 repeated, clean clone of commit 08e7f65
     - GDS, sign-off
     - +34.5
     - 0
     - +2.9 (FF)
     - 0
     - 0 (drc passed)
     - 7,365.8
   * - r13 clock tree trials and development runs a to d
     - global route
     - +30.2 to +35.8 (global route)
     - 0
     - +9.6 to +10.0 (FF, global route)
     - 0
     - not run
     - 7,067.1 to 7,118.7
   * - r14 first release 1.1 attempt, commit 74ac221, one clean run
     - detailed route (stopped)
     - +35.8 (global route)
     - 0
     - +9.6 (FF, global route)
     - 0
     - 4,641 (iteration 2)
     - 7,111.8
   * - r15 release 1.1, commits 95ec487 (to routing) and 2dd0e8d (ECO on)
     - GDS, sign-off, views
     - +28.1
     - 0
     - +4.1 (FF)
     - 0
     - 0 (drc passed)
     - 7,067.1
   * - r16 release 1.1 of r15 repeated, clean clone of commit 6eb4de0
     - GDS, sign-off
     - +28.1
     - 0
     - +4.1 (FF)
     - 0
     - 0 (drc passed)
     - 7,067.1
   * - r17 release 1.1, clean clone of commit 1790da0 (ECO port reference fixed)
     - GDS, sign-off, views
     - +48.5
     - 0
     - +4.1 (FF)
     - 0
     - 0 (drc passed)
     - 7,067.1
   * - r18 release 1.1 rebuilt, then the release 1.2 ECO on its database (commits 289db78 to c9dd96c)
     - release 1.1: GDS, sign-off; ECO: netlist stage, detailed route stopped after four iterations
     - release 1.1: +48.5; ECO: +28.8 (placement estimate after repair)
     - release 1.1: 0; ECO: not read
     - release 1.1: +4.1 (FF); ECO: not read on the ECO's paths
     - 0 (ECO, global route of the changed nets)
     - release 1.1: 0 (drc passed); ECO: 6,174 router violations when stopped
     - release 1.1: 7,067.1; ECO: not read
   * - r19 release 1.2 ECO on release 1.1's database of r18 (commits 784370a to 54eff6c)
     - ECO: patch, netlist stage, route of the changed nets, final stages, GDS, views, ``signoff/tfu_eco.toml``
     - +9.1 (SS)
     - 0
     - +2.5 (FF)
     - 0
     - 0 (drc passed)
     - 7,153.1
   * - r20 release 1.2 release run, ``make signoff`` from a clean clone of 4361086, then ``--record`` and ``--release``
     - release 1.1 rebuilt to GDS and signed off; ECO to GDS; ``signoff/tfu_eco.toml``, views
     - +9.1 (SS)
     - 0
     - +2.5 (FF)
     - 0
     - 0 (drc passed)
     - 7,153.1
   * - r21 trial of ``ECO_NDR_GUARD=1`` on copies of r20's build (not a release)
     - ECO route, final stages, GDS, ``signoff/tfu_eco.toml`` (trials A and B)
     - +8.8 (SS, trial B)
     - 0
     - +2.8 (FF, trial B)
     - 0
     - 0 (drc passed)
     - 7,153.1
