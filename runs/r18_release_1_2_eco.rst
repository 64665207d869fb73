Release 1.2: writable counters as an ECO on release 1.1's routed database
=========================================================================

Release 1.2 makes the six event counters writable (Interface
specification, Counters). The RTL, testbench, cases, constraints and flow
of release 1.1 are unchanged; the change is ``eco/patches`` applied to
copies under ``build/eco/src``, and the ECO is a scripted stage on release
1.1's final database (the plan, Release 1.2). This run was made in one
session on 8 threads, in an empty build folder, stage by stage from the
working tree of commits 289db78 to 2a52d18; it is not the uninterrupted
release run of ``make signoff``.

Release 1.1 rebuilt
-------------------

``make gds`` rebuilt release 1.1 from an empty build folder in 130 minutes
(22:57 to 01:06 on 21 and 22 December 2026; the patched synthesis and a
bench run shared the machine for its first 15 minutes). ``signoff run
signoff/tfu.toml`` on it gave SIGNOFF PASS with 29 checks passed, ``record``
among them, and every figure equal to run r17's: setup +48.5 ps at SS, hold
+4.1 ps at FF, 45.285 mW, IR drop 1.92%. The own checks passed (floorplan,
utilization, SLVT share 0.17%, clock tree, scan shift through all 16
chains, four-state reset with 0 unknown in 1,026 samples).

The patched bench
-----------------

On the patched RTL the patched bench passed 12 of 12 runs, each release 1.1
case followed by one new case (``+then=``): ``counter_wrap`` (each counter
preset just below 2^32 and run through its wrap, BORDER_PIXELS and
FLAG_PIXELS adding 1 to 4 across it), ``counter_meet`` (11 meetings of the
Interface specification's table) and ``counter_reset`` (7 meetings with a
core or AXI reset). The same bench on release 1.1's RTL (a copy with
``build/eco/src/rtl`` replaced) failed the three runs that hold the new
cases, each on the first counter write, which answered SLVERR (in the
``axi`` case already on operation 33), and passed the other nine.
``tests/test_model.py`` of the patched model passed 17 of 17
tests. ``signoff run signoff/tfu_eco.toml --only
lock,design,bench,coverage,mutants,faults`` gave: coverage 323 of 323 lines
and 164 of 164 branches, mutants 28 of 30 (93.3%) and 20 of 20 in control,
and the planted fault (bit 31 of FLAG_PIXELS read as 0,
``tests/cases/eco_fault_counter_bit.patch``) caught by ``counter_wrap``.
Release 1.1's mutant 29, a stuck upper FLAG_PIXELS bit, is now caught.

Review finding E1 (the design review) was tried on a copy of the patched
RTL whose ``clear_seen`` is reset with the core: ``counter_reset`` failed on
its third test (a load edge on R0), reading A5A50003 where 0 was expected.

Expectations of release 1.1's cases that the patch changes: the bench's
register model answers a counter write OKAY and loads the counter, where
it answered SLVERR. The case files are unchanged. In the ``axi`` case this
changes the responses of operations 33 (QUADS_IN, 0x12345678), 34
(ERRORS, 0xFFFFFFFF), 171 (a read and write of QUADS_IN on one edge) and
226 (QUADS_IN, 0), and the values of the later QUADS_IN and ERRORS reads
until the next clear, which now follow the loaded values. No other case
writes a counter.

Netlist difference
------------------

``make eco-patch`` compared release 1.1's synthesized netlist (45,554
instances) with the patched one (46,169). Both have the same 7,665
registers, clock gates and macros. Of 16,985 endpoints (register and
clock-gate inputs and output ports), random simulation with 4,096 values
per leaf found 210 changed. The 420 endpoints of the two patched modules
whose cones are mapped differently were each proved or refuted by Yosys,
which found 242 changed::

       1  axi_regs.axi_bresp[*]/D
      32  axi_regs.axi_rdata[*]/D
       1  axi_regs.clear_request/D
     144  counters.counter[*].high[*]/D
       6  counters.counter[*].high_gate.gate/ENA
      48  counters.counter[*].low[*]/D
       6  counters.counter[*].low_gate.gate/ENA
       4  counters.event_pending[*]/D

The read data changes too, because the event that a load edge drops is
also left out of a read. The edit list copies 1,993 cells of the patched
netlist and reuses 400 nets of release 1.1; 1,288 cells of release 1.1's
netlist are left without loads. The goals of ``signoff/tfu_eco.toml``
were set from these figures before the first ECO run: at most 2,600 cells
added, 1,650 removed, 0 moved and 4,000 nets rerouted.

ECO attempts
------------

#. The edits inside an incremental global route, with the start cells
   locked around legalization in the same window. Ending the window took
   10 minutes and crashed (signal 11 in ``GlobalRouter::updateDirtyRoutes``):
   toggling the placement status of the 51,914 start cells inside the
   window handed all their nets to the router.
#. The edits, sweep and legalization outside the window, and each changed
   net handed to the router by reconnecting one of its pins: 2,448 nets
   were routed globally. ``estimate_parasitics -global_routing`` then
   stopped (EST-0005), because the session held routes for those nets
   only. The repair now runs on placement parasitics.
#. With every start cell and every unchanged start net held, repair_design
   stopped on the ``clear_seen`` register's output (RSZ-3006: a buffer on a
   net that also loads a held scan input), and hold repair on the rewired
   registers' inputs (RSZ-3009). Releasing the rewired registers and the
   start nets that new cells load, setup repair stopped on a pin swap of a
   new cell on a held net (ODB-0372) when those nets were held, and ran
   when they were not.
#. The run below: the rewired registers and clock gates free (their only
   allowed change is a flavour swap, which keeps the footprint), the start
   nets that new cells load free, every other start cell and net held.
   Placement estimates read setup -232.2 ps before repair, on the counter
   read paths into ``axi_regs.axi_rdata`` (core_clk to axi_clk, one core
   period), and +28.8 ps after it (33 buffers, 145 resizes, 106 of them
   flavour swaps, 13 pin swaps). repair_design again stopped on
   RSZ-3006, and hold repair stopped on RSZ-3009 after 21 delay cells,
   on a release 1.1 register that new cells load. The placement estimates
   also read 1,489 hold misses on release 1.1's own paths (worst -33.7 ps
   at ``tex_intake.texel[45]``), which the extracted routed design of
   release 1.1 does not have; they were left, since their nets were held.

The edit list, the sweep and the repair added 2,056 cells (1,993 copied,
33 rebuffers, 21 hold delay cells, 7 wire and 2 load buffers) and removed
1,214; no start cell moved; 26 start cells changed flavour (rewired
registers).

Routing
-------

The first detailed route (``eco/eco_route.tcl`` of commit 2a52d18, 8
threads) kept the old wires and routed the 2,511 nets without wires. 1,417
of them had no guide in the database after the incremental global route,
so the stage routed them globally first (28 s; the global router routed
exactly those 2,511 nets, 35,263 um, no overflow). The detailed router then
read the database with the same shape and guide counts as release 1.1's
unrouted design (M2 shapes 67,794 against 67,793; M2 guides 161,793
against 157,713): it loads no signal wire and routes every net with a
guide again, as in run r09. Its iterations left 9,621, 5,453 and 4,699
violations, and after 40 minutes it stopped with DRT-1231 (no access point
on ``reduce.pair_key[185]/D``, a net that the ECO did not touch), the trap
that the machine's notes on ECOs describe.

A trial with the guides of the 48,613 routed nets removed, so that only
the changed nets would be routed, showed the same shape counts: the old
wires would not be seen as obstacles, and the new ones would short them.
It was stopped during pin access.

The stage now takes the wires off every net and routes all of them again
from their guides on 14 threads (commit c9dd96c), which makes every net a
rerouted one. That route converged far more slowly than release 1.1's own
(8 threads, run r17's flow, rebuilt in this run):

=========  ====================  ==========================
Iteration  Release 1.1           ECO, started 02:57
=========  ====================  ==========================
0          26,227 (20.6 min)     33,871 (14.8 min)
1          6,067 (25.8 min)      13,172 (19.8 min)
2          5,414 (17.9 min)      12,198 (14.7 min)
3          177 (8.5 min)         6,174 (39.0 min)
4          1, then 0             stopped at its start
=========  ====================  ==========================

The ECO's route peaked at 25.3 GB.

It was stopped at the start of its fifth iteration (04:29), since neither
it nor the stages and the sign-off after it could end within the session. The ECO therefore
has no routed database, no GDS and no sign-off of its layout in this run.

The likely cause is the placement of the new cells. Each was put at the mean of
its connected pins and legalized with every start cell locked, so the
1,993 copied cells filled the free sites around their mean, next to the
AXI slave at the west edge, in a diamond
(``doc/images/eco_area_r18.png``, drawn by ``eco/picture.tcl`` from the
netlist stage's database before routing: added cells green, start cells
in their layer colours, fill taken out). The box that holds the middle 90% of the added
cells (x 5.5 to 21.9 um, y 54.5 to 73.2 um, 306.7 um2) holds 1,842 cells,
1,643 of them new, at 73.1% cell area, against 47.9% for the whole routed
design. Where the router's violations lie was not read: it writes its
report only when it ends.

Two changes follow, for the next ECO run:

- Spread the new cells: cap the cell area in any region near 55%, by
  placing each cone's cells over the free sites along the way from its
  inputs to its endpoint, not at one mean.
- Copy fewer cells: the patch rewrites the counter read paths and their
  32-bit increments for the dropped event, where gating ``event_pending``
  into the old read cone and the old increment would reuse most of
  release 1.1's cells. The difference now reuses only cones whose
  structure is identical.
