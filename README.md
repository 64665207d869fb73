# Fanon-TFU

Fanon-TFU is the min-max reduction filter of a GPU texture unit. For each pixel
of a quad it takes the componentwise minimum or maximum over the pixel's
footprint taps on two mip levels, in place of a weighted bilinear or trilinear
sum, for hierarchical depth and tiled resources. It accepts 192-bit requests
from the texture address unit, holds them in a latency FIFO of four SRAMs while
the L1 texture cache returns 1,024-bit texel words, gathers and reduces the
taps at four pixels a cycle, and returns 272-bit results through an output
FIFO of five SRAMs. An AXI4-Lite slave holds the border values, the residency
policy and the counters. The block is hardened as one flat ASAP7 macro at
1.125 GHz (889 ps at SS, 0.63 V, 100 C).

![Layout as placed, north edge up: the pin band along the north edge (pink), the four latency FIFO SRAMs at the south-west corner (green), the five output FIFO SRAMs at the south-east corner (cyan), and the standard cells between them](doc/images/tfu_placement.png)

The picture is the final database of run r17 drawn as placed, with the
macros filled and the signal pins shown (`make picture-placement`). The
routed view of the same database is `doc/images/tfu_routed.png`
(`make picture-final`). Both were reduced to 64 colours with ImageMagick.

## Status

Release 1.2 makes the six event counters writable, as a functional ECO on
release 1.1's routed database (see Release 1.2). It is run r20: one
uninterrupted `make signoff` from a clean clone of commit 4361086 in an
empty build folder on 8 threads, which rebuilt release 1.1 (SIGNOFF PASS,
29 checks, every figure equal to r17's), ran the ECO from release 1.1's
final database to its GDS in 23.4 minutes, and signed it off with
`signoff/tfu_eco.toml`: SIGNOFF OPEN, 30 checks passed and only `record`
open on its pending row, since `runs/signoff.csv` had no figures for the
ECO. `signoff run signoff/tfu_eco.toml --record` wrote them. With that
record and an empty `signoff/pending` in the clone (both committed as
they were), `signoff run signoff/tfu_eco.toml --release` on the same
database gave SIGNOFF PASS with 31 checks passed, `lock` and `record`
among them. Every own check passed on both databases, and the
hand-off views of the ECO's database passed `make eco-check-views`.
Release 1.2 is **signed off** on run r20. The core_clk skew target of the
plan stays missed, as in release 1.1 (see Open). The later commits add the
record, documents, two reports (the ECO's cells in the power breakdown, and
a count of wires closer to clock wires than their rule) and the route's
optional clock-spacing guard of run r21, which is off by default; with it
off the route script differs from r20's only by a log line and a procedure
that is not called, and `make signoff` has not been run again at the later
commits.

Release 1.1 is run r17, built from the frozen RTL of commit 47a1276. Its
`make signoff` ran once, uninterrupted, from a clean checkout of commit
1790da0 in an empty build folder on 8 threads, to a routed GDS and a whole
sign-off. The sign-off gave SIGNOFF OPEN with 28 checks passed and only
`record` open, on its pending row, because `runs/signoff.csv` still held
run r15's figures and the fixed ECO moved setup at SS from +28.1 to
+48.5 ps. `signoff run signoff/tfu.toml --record` on the same database
wrote `runs/signoff.csv` from it. With the record committed and the row
removed, `signoff run signoff/tfu.toml --release` gave SIGNOFF PASS
with 29 checks passed, `lock` and `record` among them (see Release 1.1).
`signoff/pending` is empty, and every own check passed. The block is
**signed off** on run r17. The plan's core_clk skew target is missed (see
Open).

Run r15 was the first build of release 1.1. Run r16 repeated it from a
clean checkout of commit 6eb4de0, uninterrupted, with SIGNOFF PASS (29
checks) and every figure equal to r15's. Run r17 differs from it only in
the ECO stage, which now reads the constraints after the routed wires and
makes one swap in place of 21 (see Closure).

Release 1.0 (run r11, commit 669bd27) stays buildable from its commit, and
its figures stand in the last column. Run r12 repeated it from a clean
checkout of commit 08e7f65 with the same figures to the last digit.

| Target | Specification | Release 1.2, r20 | Release 1.1, r17 | Release 1.0, r11 |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 runs of the patched bench (counter cases added), 24 of 24 gate-level runs | 12 of 12 bench runs on RTL, 24 of 24 gate-level runs | the same |
| Throughput, 32-bit formats | 1,000 quads per kilocycle | 1,000 | 1,000, also on the final netlist | 1,000 |
| Throughput, RGBA16 FP16 | 500 quads per kilocycle | 500 | 500, also on the final netlist | 500 |
| Latency | at most 12 cycles | 9 | 9 | 9 |
| Coverage | 90% of lines and branches | 100% of 323 lines, 100% of 164 branches | 100% of 318 lines, 100% of 160 branches | the same |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 20 of 20 | 27 of 30 (90%), 20 of 20 | the same |
| Power at TT, workload | at most 46.0 mW (release 1.1), about 30 mW (plan estimate) | **45.3 mW** (45.330; 46.5 mW with the macros' Liberty leakage), of which 11.0 mW specified macro power | **45.3 mW**, of which 11.0 mW specified macro power | 52.7 mW |
| Clock network power at TT | at most 4.65 mW, half of release 1.0's | **4.42 mW** (634 cells) | **4.41 mW** (634 cells) | 9.31 mW (1,963 cells) |
| Setup, func | no negative slack | +9.1 / +139.0 / +181.1 ps | +48.5 ps at SS, +140.5 ps at TT, +181.6 ps at FF | +34.5 / +118.9 / +161.1 ps |
| Setup, shift | no negative slack | +4,207.0 ps at SS | +4,252.1 ps at SS | +4,229.0 ps at SS |
| Hold, both modes | no negative slack | +2.5 ps at FF, +4.5 at TT, +7.4 at SS | +4.1 ps at FF, +14.0 ps at TT, +22.2 ps at SS | +2.9 ps at FF, +13.0 at TT, +16.2 at SS |
| Slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 255.3 ps against 320 ps | 0 pins over at SS, TT, FF in both modes; worst slew 253.4 ps against 320 ps | worst slew 255.0 ps against 320 ps |
| Port registers against the mean clock arrival | within 30 ps (sign-off 44.5 ps) | core_clk 21.0 ps, axi_clk 14.3 ps | core_clk 23.6 ps at most at SS, axi_clk 15.1 ps | core_clk 16.3 ps, axi_clk 13.5 ps |
| core_clk tree, SS / FF | skew 40 / 23 ps (plan) | 365.2 / 205.0 ps, skew **53.3 / 30.6 ps** (open) | insertion 364.1 / 204.4 ps, skew **52.5 / 30.3 ps** (open) | 373.8 / 213.6 ps, skew 41.2 / 30.4 ps |
| axi_clk tree, SS / FF | mean within 30 ps of core_clk's | 369.2 / 209.9 ps (+4.0 / +4.9), skew 21.5 / 13.5 | insertion 363.8 / 207.2 ps (-0.3 / +2.8), skew 22.4 / 13.8 | 387.9 / 221.1 ps (+14.1 / +7.6), skew 20.3 / 13.1 |
| Clock slew at TT | 60 ps | 56.9 ps | 56.9 ps | 37.5 ps |
| Equivalence, RTL against final netlist | proved | passed against the patched RTL's synthesis (scan_en at 0) | passed (scan_en at 0) | passed |
| Clock-domain crossings | listed schemes | passed, the load's crossing listed | passed | passed |
| Placed cells | about 48,000 (estimate), at most 96,000 | 49,295: release 1.1's and 826 added by the ECO | 48,469: 1,910 hold cells, 597 clock cells | 50,604: 2,524 hold cells, 1,187 clock cells |
| Outline | 2:1, long edge north, die 20,950 to 21,160 um2 | as release 1.1 | core 198.774 x 99.360 um, die 203.094 x 103.680 um (21,057 um2) | the same |
| Starting utilization | 46% | as release 1.1, 48.3% after the ECO | 46.2% at the floorplan, 47.9% routed | 46.2%, 49.4% routed |
| Macro area | 2,294 um2 | as release 1.1 | 2,294.0 um2 | the same |
| SLVT share | at most 28% of cells | 0.22% | 0.17%; of the flops, 7,593 RVT and 26 SLVT | 0.45% |
| Static IR drop (estimate) | 3% per rail | VDD 1.92%, VSS 1.50% | VDD 1.92% (13.5 mV), VSS 1.50% (10.5 mV) | VDD 2.31%, VSS 1.84% |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed | 0 router violations, DRC and LVS passed | the same |
| Scan | 16 chains, every flop | as release 1.1, shift simulated through every chain | 15 chains on core_clk, 1 on axi_clk, 7,619 flops, shift simulated through every chain | the same |
| Four-state reset | no unknown control output | 0 unknown in 1,026 samples | 0 unknown in 1,026 samples | the same |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the ECO's database; 25 of 25 | built from the final database; `check_views.py` passed 25 of 25 | 25 of 25 |

Power, IR drop and every timing figure that involves the SRAMs rest on the
specification's macro power (1.5 mW for each 128x64 macro, 1.0 mW for each
64x64 macro, each macro's whole power) and on typical-only SRAM timing
views, so they are estimates. The block is flat, so its sign-off timing is
its flat timing, and no separate flat timing script exists.

## Power

`scripts/power_breakdown.py` sums the sign-off's power of every instance
(TT, the workload on the final netlist) by kind. Release 1.1's figures are
from run r17 (r15's and r16's are the same to 1 uW), release 1.0's from its
repeat, run r12.

| Kind | Release 1.0 cells | mW | Release 1.1 cells | mW |
|---|---|---|---|---|
| Flops (SDFHx1) | 7,619 | 15.101 | 7,619 | 14.077 |
| Clock tree buffers | 1,096 | 7.264 | 510 | 3.559 |
| Clock tree dummy loads | 739 | 1.274 | 0 | 0 |
| Post-tree clock delay cells | 91 | 0.739 | 87 | 0.820 |
| Clock gates | 37 | 0.035 | 37 | 0.036 |
| **Clock network** | **1,963** | **9.313** | **634** | **4.415** |
| Repair buffers | 3,481 | 5.438 | 3,413 | 5.398 |
| Synthesis logic | 33,447 | 9.004 | 33,447 | 8.911 |
| Hold cells | 2,524 | 0.532 | 1,910 | 0.454 |
| Port buffers | 1,570 | 0.485 | 1,446 | 0.391 |
| Macros, specified | 9 | 11.000 | 9 | 11.000 |
| Macros, Liberty leakage and output pins | | 1.846 | | 0.639 |
| **Total** | | **52.719** | | **45.285** |

Delay cells that hold a path, the HB1xp67 and HB3xp67 port buffers
included, fell from 4,016 to 3,305 (1,910 hold cells and 1,395 port
buffers).

The clock network is the tree's buffers, its dummy loads, the delay cells
of the post-tree steps and the clock gates, and equals the sign-off's
`clock_power_mw`. Four changes made the difference, each at its cause
(runs/r12 to r15):

- The tree builder had sized its own leaves, 879 of 8.3 registers behind
  BUFx8, and balanced them with 739 dummy loads that changed the skew by
  under 1 ps. The leaves now hold up to 24 registers within 30 um behind a
  BUFx4, the levels above are BUFx8 and BUFx12, and no dummy load is
  inserted.
- The scan flops are RVT, whose clock energy is about 5% lower. Setup
  repair moved 26 of them to SLVT, and hold repair needed 500 fewer cells.
- The scan chains, ordered after the tree, visit their leaves nearest first:
  15 mm of links in place of 45 mm, and fewer repair buffers at global
  route.
- The macro Liberty copies carry no leakage, since the specified macro
  power is the whole power of each macro (1.16 mW had been counted twice).
  This last change is bookkeeping and no design change: with the leakage
  counted twice, release 1.1 would read 46.4 mW.

## Closure

Release 1.1 changed only the flow (see Power), and its misses were closed
as follows. Its extracted design missed hold by 0.6 ps at FF on one scan
link, whose QN drives the next flop's SI with no cell between, and the ECO
stage now mends such a path by an RVT swap, which needs no new wires
(runs/r15). The swap on that link is the RVT twin of the launching leaf's
clock buffer, which adds 4.7 ps.

The ECO of run r15 also made 20 swaps on input paths that the sign-off
never saw short of hold, and cost the `res_ready` path 20 ps of setup. The
port budgets count from the register nearest the mean clock arrival, which
the constraints choose when they are read. The ECO and the two final
reports read them before the routed wires, so they counted from a register
24.9 ps before the routed mean and saw every input port 25 ps early. They
now read the wires first, and agree with the sign-off within 1.5 ps
(runs/r17).

The history below is release 1.0's.

The RTL is frozen at commit 47a1276 and the outline with it (core
198.774 x 99.360 um, die 203.094 x 103.680 um, written as fixed figures in
`flow/core_size.tcl`). The clean baseline of the committed flow (runs/r07)
needed 18,220 hold buffers after the clock tree, a quarter of its 65,462
placed cells. `scripts/hold_buffers.tcl` split them by class, and each large
class was removed at its cause (runs/r08, and the plan, Hold margins). The
final columns count the final database with its extracted wires, where
every hold cell is an HB4xp67. In release 1.1 (r15) the RVT scan flops
and the nearest-first scan order took the register and scan-in classes
down further:

| Class | r07, after tree | r08, after tree | r09, final | r11, final | r15, final | Cause and fix |
|---|---|---|---|---|---|---|
| Input port to register | 7,276 | 1,197 | 1,267 | 1,260 | 1,255 | BUFx2 adds 11 to 16 ps at FF; the kit's delay cells HB1xp67 to HB4xp67 are allowed for repair, and the gates of input port registers move up the tree |
| SRAM input pin | 1,966 | 0 | 0 | 0 | 0 | 50 ps of hold in the typical view; the SRAMs are clocked 100 ps before the register mean, out of over 300 ps of setup slack |
| Scan-in pin (shift) | 7,278 | 389 | 395 | 408 | 171 | chains stitched before the tree crossed between its leaves; they are ordered again by clock leaf after the tree |
| Register to register | 1,125 | 517 | 685 | 696 | 354 | 20 ps margin; 10 ps, from the estimated-to-extracted gap measured on r06 |
| Between the two clocks | 575 | 132 | 159 | 160 | 130 | as above |
| Total | 18,220 | 2,235 | 2,506 | 2,524 | 1,910 | |

The misses of the later runs were each fixed at their cause before routing:

| Miss | Run | Cause | Fix | Result |
|---|---|---|---|---|
| Setup at SS, -12.3 ps on 50 endpoints, `core_rst_n` to `out_fifo.res_data` | r09 | the 276 result registers capture the reset and ready ports through one hold select, and were clocked 12.8 ps before the mean; the select's 89-load net was 25 ps slower extracted than at global route | the result register's gate gets a delay cell (+14.8 ps from the mean after the tree), setup repair keeps 30 ps | +24.1 ps in r10, +34.5 ps in r11 |
| Slew at FF, 331.1 ps against 320 ps on 25 pins of one 80-load net | r10 | global route estimated the net at 245.6 ps, inside the 20% margin; extracted it was 1.35 times that | the repair at global route keeps a 40% slew margin (559 buffers on 301 nets) | worst 255.0 ps in r11 |
| core_clk skew 53.0 ps at SS | r09 | the tree builder hung a few registers on branches above the leaves, 22 to 30 ps before the mean | registers more than 15 ps before the mean get a delay cell (31 cells, 261 registers) | see Open |

Two ECOs on the routed database were tried for the r09 setup miss and
failed (runs/r09): the router re-routed every net over the old wires, and
ending an incremental global route ripped up detailed wires. The ECO stage
(`make eco`, run by `make signoff`) therefore only lets `repair_timing`
choose LVT to SLVT swaps on the extracted wires and makes them with
`swapMaster` on the routed database; in r10 and r11 setup was met and it
swapped nothing. Since release 1.1 it also gives the buffers of a path that
misses hold, or the launching leaf's clock buffer, their slower RVT twins
(one swap in r17).

Every `repair_design` keeps a 20% slew and capacitance margin, and one runs
again after hold repair, for the `scan_en` and reset trees that crossed the
slew limit in r06; the one at global route keeps 40% of slew.

## Open

- core_clk skew: 52.5 / 30.3 ps at SS and FF (r17, as in r15) against the
  plan's 40 and 23 ps. Release 1.0 reached 41.2 and 30.4 ps after three
  attempts at its causes (gate moves in r08, an early gate delayed in r09,
  early registers delayed in r10 and r11). The tree of release 1.1, built
  for power with leaves of 24 registers, already reads 53.9 ps at SS at the
  end of the tree stage: one register 27.8 ps early, which the early-leaf
  step gave one delay cell where it needed two, and two leaves 19 to 26 ps
  late. From the tree's estimate to the routed wires each register then
  moves by 6.2 ps (standard deviation), up to 26 ps (runs/r17). No further
  attempt was made on it. Hold is met at every corner with fewer hold cells
  than in release 1.0.
- Release 1.1's timing ECO stage (`make eco`, also run as release 1.2's
  `eco-final`) cannot add cells or route. It swaps cell flavours only,
  LVT to SLVT for setup and to RVT for hold, so a miss that swaps cannot
  mend goes back to the earlier stages. Release 1.2's functional ECO
  stages (`eco/`) add cells and route them.
- The repair margin at global route stays one figure (40% of slew). The
  measured gap by net class (runs/r15) asks 35 to 40% for the repair
  buffers' high-fanout nets, where the slow nets are, and 13 to 30% for
  the others, which carry few of the buffers that the margin adds.
- The gather crossbar's key and tap select nets carry most of the repair
  buffers (about 1,900 at global route in run r12). They are set by the
  RTL, which stays at commit 47a1276.
- Two clock gates, of the texel and key registers (1,272 and 1,333
  registers), sit 40 and 34 um south of their registers' centroid, on the
  way from the root; the other 35 are within 16 um of theirs. They were not
  moved.
- The power target of release 1.1 (46.0 mW) is met on the sign-off's
  figure, 45.3 mW. Part of the drop is the macro leakage that had been
  counted twice; counted as in release 1.0, release 1.1 draws 46.4 mW, and
  the design changes alone took 12.2% off release 1.0's 51.6 mW without
  that leakage, against the 12.7% asked.
- The clock slew at TT is 56.9 ps against 60 ps on the slowest leaf
  (37.5 ps in release 1.0).
- The flow's final report and ECO choose the port reference with two
  corners loaded, and read setup 1.5 ps better than the sign-off, which
  loads one (runs/r17).
- Power and IR drop rest on the specified macro power and typical-only
  SRAM views, so they are estimates.
- The ECO's setup margin at SS is 9.1 ps (release 1.1: 48.5 ps), on
  release 1.1's FLAG_PIXELS read path, which passes one more gate (r19,
  r20).
- The ECO's route holds release 1.1's clock nets as special nets, which
  drops their non-default spacing against new wires. In release 1.2 (run
  r20) `make eco-ndr-spacing` finds 870 places where a wire runs beside a
  clock wire closer than its rule's double spacing (none closer than the
  LEF's), against 34 in release 1.1; core_clk skew rose from 52.5 to
  53.3 ps at SS, and the axi_clk tree's mean insertion rose by 5.4 ps, to
  4.0 ps after core_clk's (limit 30 ps). The sign-off's routing check holds
  nets with a non-default rule to the LEF's spacing only, so it does not
  judge this. Run r21 tried obstructions over the held clock wires
  (`ECO_NDR_GUARD=1`): 34 places, all on M2 as in release 1.1, skew
  52.7 ps, and SIGNOFF PASS on a trial sign-off (see
  `runs/r21_eco_ndr_guard.rst`). The guard is not the default, since
  release 1.2 was released without it; making it the default asks for a
  new release run.
- The wall times of run r20 (release 1.1 to GDS in 64.9 minutes, the ECO
  in 23.4) are about half those of runs r17 to r19 on the same thread
  count; they compare only within a run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout, ImageMagick, GNU patch and Python 3 with
pytest. Only SIGNOFF PASS from `signoff run signoff/tfu.toml` (release 1.1)
or `signoff run signoff/tfu_eco.toml` (release 1.2) counts as signed off.

## Test command

```
make ci
```

`.ci/run` installs pytest and calls it. It runs the function checks of
`signoff` (lock, design, bench, coverage, mutants), the flow through
placement, the floorplan check, the scan shift simulation on the placed
netlist, `signoff --early` on the placed database, the project's pytest
tests, and release 1.2's `make eco-bench` (the lock, design and bench
checks of `signoff/tfu_eco.toml` on the patched copies, and the patched
model's 17 tests). With an empty HOME on 8 threads it passed in clean
clones of commit f8a1ccb (release 1.2's record) in 13.5 minutes and of
commit 65f2038 (the spacing count and trial) in 9.9 minutes; the later
commits change only documents. It passed for commit 54eff6c in 19 minutes
in an earlier session, on a machine that ran the flow about half as fast.
Release 1.1's commits 1790da0 and 310453f passed it in 17 and 10 minutes,
before the ECO checks were added.

## Release 1.2

Release 1.2 lets a write load any of the six counters under the strobes on
the first core_clk edge after the write edge (Interface specification,
Counters, and the new rows of Requests that meet). It is an ECO on release
1.1's routed database: the RTL, testbench, cases, constraints and flow of
release 1.1 stay as they are, `make` still builds release 1.1, and
`signoff/tfu.toml` still signs it off (runs r18 and r20 rebuilt it: SIGNOFF
PASS, 29 checks, every figure equal to r17's). The change is `eco/patches`, which
`make eco-src` applies to copies under `build/eco/src`; the ECO's stages
are described in the plan, Release 1.2, and `signoff/tfu_eco.toml` signs
it off with the same locked limits, the patched RTL and bench, and a
`[frozen]` table against release 1.1's final database.

| Check, run r20 | Result |
|---|---|
| Patched bench | 12 of 12 runs (each release 1.1 case followed by `counter_wrap`, `counter_meet` or `counter_reset`); on release 1.1's RTL the three runs with new cases fail (run r18) |
| Coverage, mutants, fault | 323 of 323 lines, 164 of 164 branches; 28 of 30 mutants (93.3%), 20 of 20 in control; the stuck FLAG_PIXELS bit is caught by `counter_wrap` |
| Patch logic (`eco/delta.v`) | 747 cells; 0 of 16,985 endpoints differ from the patched synthesis in random simulation, 420 proved equal; three faulty copies refused |
| ECO netlist stage | 826 cells added, 0 removed, 0 start cells moved |
| ECO route | 1,800 nets (1,345 changed, 455 freed over new cells), 0 violations after 9 iterations; 49,376 held nets unchanged |
| `signoff/tfu_eco.toml` | in `make signoff`: SIGNOFF OPEN, 30 checks passed, `record` open; `--record` wrote the figures; `--release`: SIGNOFF PASS, 31 checks passed |
| Setup / hold | +9.1 ps SS / +2.5 ps FF (release 1.1: +48.5 / +4.1) |
| Power, IR drop | 45.330 mW (limit 46.0; 46.490 mW with the macros' 1.160 mW of Liberty leakage, counted as in release 1.0), 1.92% |
| Goals | cells_added 826 (max 2,600), cells_removed 0 (1,650), cells_moved 0 (0), nets_rerouted 1,788 (4,000) |
| `[frozen]` against release 1.1's final database | placement, pins, pin_order, outline, clock_tree: 0 changes each; 17 cells resized |
| Own checks, views | floorplan, SLVT 0.22%, clock tree, scan shift (16 chains), four-state: pass; `make eco-check-views`: 25 of 25 |
| Wall time, release 1.1's final database to the ECO's GDS | 23.4 minutes (`make eco-layout`), against 64.9 minutes for release 1.1's rebuild to GDS in the same run |

The patch logic is written on release 1.1's nets rather than copied from
the patched synthesis, and the route runs in a scratch session in which
every unchanged net is special, so the router cannot move it (the plan,
Release 1.2, and `runs/r19_release_1_2_eco.rst`). Run r18's copy of 1,993
cells did not route (runs/r18).

![The area that the ECO changed, beside the AXI slave at the west edge: the added cells green, release 1.1's cells in their layer colours, fill taken out](doc/images/eco_area_r19.png)

The picture is the final database of run r19, drawn by `make eco-picture`
and reduced to 64 colours. The same command on run r20's database drew an
image with no pixel different (ImageMagick `compare -metric AE`), so the
picture stands for r20 too. The run record is `runs/r20_release_1_2.rst`,
and `runs/r19_release_1_2_eco.rst` shows how the patch, the netlist stage
and the route were built. `signoff/pending` is empty.

## Release 1.1

Release 1.1 is the design of run r17: the RTL of commit 47a1276 and the
flow of commit 1790da0, with the figures above. Later commits change only
the documents, the run records, `runs/signoff.csv` and `signoff/pending`.
It cuts the sign-off power from 52.7 to 45.3 mW and the clock network from
9.31 to 4.41 mW at the same RTL, outline, pin file, constraints and limits.
On r17's database `signoff run signoff/tfu.toml --release`, with the record
of commit 0c80113, gave SIGNOFF PASS with 29 checks passed, `lock` and
`record` among them. `make views` built every hand-off view from r17's
final database, and `make check-views` passed 25 of 25 checks.

The first build of release 1.1, run r15 (flow to routing of commit 95ec487,
ECO stage of commit 2dd0e8d), and its clean repeat r16 (commit 6eb4de0)
gave SIGNOFF PASS with 29 checks each. They differ from r17 only in the 21
swaps of their ECO, and in setup at SS (+28.1 ps).

## Release 1.0

Release 1.0 is the design of run r11: the RTL of commit 47a1276 and the flow
of commit 669bd27, with the figures of the last column above. To build it,
check out commit 08e7f65; run r12 repeated it from there with the same
figures. Later commits change only the
documents, the run records and `runs/signoff.csv`. On r11's database,
`signoff run signoff/tfu.toml --record` gave SIGNOFF PASS (27 checks passed), and
`signoff run signoff/tfu.toml --release` with that record gave
SIGNOFF PASS (28 checks passed, `record` among them). `make views` built every hand-off view from r11's final
database and `make check-views` passed 25 of 25 checks. The DRC deck of the
sign-off ran on 47 of the die's 231 windows, as the command chooses.

## Building

| Command | Result |
|---|---|
| `make synth` | `build/tfu/synth.v` |
| `make floorplan` | `build/tfu/floorplan.odb` |
| `make place` | `build/tfu/placed.odb`, placement report and picture |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and repair, routing, final database and reports, GDS |
| `make eco` | the routed database repaired on its extracted wires (`build/tfu/eco.odb`) |
| `make signoff` | everything to GDS, the ECO included, then `signoff run signoff/tfu.toml` and the project's own checks |
| `make pin-report`, `make picture-placement` | the pin spans and M9 supply straps of the final database (`build/tfu/reports/pins.txt`), and the final database drawn as placed, with its macros filled and its pins (`build/tfu/final_placement.png`) |
| `make cts-trial TRIAL=NAME TRIAL_ARGS=...`, `make clock-power TFU_ODB=...` | a trial clock tree on the placed design (`build/tfu/trials/NAME.odb`), and a clock network power estimate of a database with every clock gate open |
| `make power-breakdown` | the sign-off power of the final database summed by cell kind and by RTL unit (`build/tfu/reports/power_breakdown.txt`), after `signoff run` |
| `make views`, `make check-views` | the hand-off views in `build/tfu/views` from the final database, and their comparison with the pin file and the RTL top (see the Integration notes) |
| `make eco-src`, `make eco-bench` | the patched copies of release 1.2 in `build/eco/src`, and the function checks of `signoff/tfu_eco.toml` (lock, design, bench) with the patched model's tests |
| `make eco-synth`, `eco-patch`, `eco-netlist`, `eco-route`, `eco-final` | the ECO's stages: patched synthesis (`build/eco/synth.v`), patch logic proved against it and its edit list (`build/eco/patch.txt`, `patch_report.txt`; `eco-patch-faults` runs the faulty copies, `eco-diff` lists the changed endpoints), edits, placement and repair on release 1.1's final database, routing of the changed nets around the held ones, and fill, timing swaps, final report and GDS (`build/eco/final.odb`, `final.gds`) |
| `make eco-layout`, `make eco-signoff` | every ECO stage from release 1.1's final database, timed (`build/eco/wall_time.txt`), and then `signoff run signoff/tfu_eco.toml` and the own checks on the ECO's database; `make signoff` runs both after release 1.1's |
| `make eco-views` (`make views OUT=build/eco`), `make eco-check-views`, `make eco-picture` | the hand-off views of the ECO's database in `build/eco/views` and their comparison, and a picture of the area that the ECO changed (`build/eco/eco_area.png`) |
| `make eco-ndr-spacing` | the places where a wire runs closer to a clock wire than the clock's non-default rule, on the ECO's database (`build/eco/reports/ndr_spacing.txt`); `make eco-route ECO_NDR_GUARD=1` routes the ECO with obstructions that keep that spacing (run r21) |
| `make eco-power-breakdown` | the ECO's sign-off power by cell kind and unit (`build/eco/reports/power_breakdown.txt`), after `signoff run signoff/tfu_eco.toml` |

`build/` holds every result and is never committed. ORFS does not follow
changed settings, so after changing one, clean its stage first
(`make clean-synth`, `clean-floorplan`, `clean-place`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `tfu` |
| `sim/` | behavioural models of the two SRAM macros with the LEF's pins |
| `model/` | the Python reference model and the bench's case generator |
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | ORFS configuration and the project's floorplan, pin, macro, grid, scan, clock-tree, ECO and view scripts |
| `scripts/` | own checks: floorplan targets, utilization, SLVT share, clock-tree match, scan shift and four-state simulations, view comparison; reports: hold cells by class, pin spans and supply straps, power by cell kind and unit |
| `signoff/` | the sign-off configurations (`tfu.toml`, release 1.2's `tfu_eco.toml`), the locked limits and the pending list |
| `eco/` | release 1.2: the RTL and bench patches, the patched design file, the patch logic (`delta.v`, `delta_patch.py`), the netlist difference (`netlist_patch.py`), the ECO's stages and their make targets |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
