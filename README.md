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

![Routed layout, north edge up: the pin band along the north edge, the latency FIFO SRAMs at the south-west corner and the output FIFO SRAMs at the south-east corner](doc/images/tfu_routed.png)

The picture is the routed database of run r09, drawn by `make picture-final`
(`flow/picture.tcl`) and reduced to 640 pixels with ImageMagick.

## Status

The design is **not signed off**. Run r09 (`make signoff` from a clean
checkout of commit c52c126, restarted at the ECO stage at commit 3390f26;
later commits change only documents) built the frozen RTL of commit 47a1276
to a routed, checked GDS. `signoff run signoff/tfu.toml --record` on it gave
SIGNOFF FAIL: setup at SS in `func` misses by 12.3 ps on 50 of 15,929
endpoints, from `core_rst_n` to the result output registers, and two rows
of `signoff/pending` from r06 no longer failed and had to be removed. With
them removed, `signoff run --release` on the same database failed on setup
alone, and 27 checks passed, hold, slew, clocks, IR drop, DRC and LVS among
them. Every own check passed. The miss stands in `signoff/pending`, and
release 1.0 is made from this run with it open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs on RTL, 24 of 24 gate-level runs on the synthesized and final netlists | r09 |
| Throughput, 32-bit formats | 1,000 quads per kilocycle | 1,000, also on the final netlist | r09, `test=workload` |
| Throughput, RGBA16 FP16 | 500 quads per kilocycle | 500, also on the final netlist | r09, `test=workload` |
| Latency | at most 12 cycles | 9 | r09 |
| Coverage | 90% of lines and branches | 100% of 318 lines, 100% of 160 branches | r09 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 20 of 20; the three survivors are explained in the plan, Mutants | r09 |
| Setup at SS, func | no negative slack | **-12.3 ps** on 50 endpoints, `core_rst_n` to `out_fifo.res_data` (open) | r09 |
| Setup at TT and FF, func; every corner in shift | no negative slack | +66.4 ps (TT), +105.7 ps (FF); shift +4,236.9 ps at SS | r09 |
| Hold at SS, TT and FF, both modes | no negative slack | +3.3 ps at FF, +10.2 ps at TT, +15.6 ps at SS | r09 |
| Slew, capacitance | Liberty and SDC limits | 0 pins over at SS, TT, FF in both modes; worst slew 299.2 ps against 320 ps | r09 |
| Port registers against the mean clock arrival | within 30 ps (sign-off 44.5 ps) | core_clk -18.8 to +20.4 ps at SS, axi_clk -13.1 to +7.1 ps | r09, `check_clock_tree.tcl` |
| core_clk tree, SS / FF | skew 40 / 23 ps (plan) | insertion 371.3 / 212.3 ps, skew **53.0 / 38.2 ps** (open) | r09, `check_clock_tree.tcl` |
| axi_clk tree, SS / FF | mean within 30 ps of core_clk's | insertion 388.3 / 221.4 ps (+17.0 / +9.1 ps), skew 20.2 / 13.0 ps | r09, `check_clock_tree.tcl` |
| Clock slew at TT | 60 ps | 38.0 ps | r09 |
| Equivalence, RTL against final netlist | proved | passed (scan_en at 0) | r09 |
| Clock-domain crossings | listed schemes | passed | r09 |
| Placed cells | about 48,000 (estimate), at most 96,000 | 50,020, of which 2,506 hold buffers and 1,154 clock buffers | r09 |
| Outline | 2:1, long edge north, die 20,950 to 21,160 um2 | core 198.774 x 99.360 um, die 203.094 x 103.680 um (21,057 um2) | r09 |
| Starting utilization | 46% | 46.2% at the floorplan, 49.2% routed | r09, `check_utilization.py` |
| Macro area | 2,294 um2 | 2,294.0 um2 | r09 |
| SLVT share | at most 28% of cells | 0.48% | r09, `check_vt_share.py` |
| Power at TT (estimate) | about 30 mW (plan) | 52.5 mW on `test=workload`, 12.9 mW of it macros, 1.2 mW leakage | r09 |
| Static IR drop (estimate) | 3% per rail | VDD 2.30% (16.1 mV), VSS 1.84% (12.8 mV) | r09 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS passed | r09 |
| Scan | 16 chains, every flop | 15 chains on core_clk (489 or 490 flops), 1 on axi_clk (283), 7,619 flops, shift simulated through every chain | r09, `scan_shift_sim.py` |
| Four-state reset | no unknown control output | 0 unknown in 1,026 samples | r09, `four_state_sim.py` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the final database; `check_views.py` passed | r09, `make views` |

Power, IR drop and every timing figure that involves the SRAMs rest on the
specification's macro power (1.5 mW for each 128x64 macro, 1.0 mW for each
64x64 macro) and on typical-only SRAM timing views, so they are estimates.
The block is flat, so its sign-off timing is its flat timing, and no
separate flat timing script exists.

## Closure

The RTL is frozen at commit 47a1276 and the outline with it (core
198.774 x 99.360 um, die 203.094 x 103.680 um, written as fixed figures in
`flow/core_size.tcl`). The clean baseline of the committed flow (runs/r07)
needed 18,220 hold buffers after the clock tree, a quarter of its 65,462
placed cells. `scripts/hold_buffers.tcl` split them by class, and each large
class was removed at its cause (runs/r08, and the plan, Hold margins). The
r09 column counts the final database with its extracted wires, where every
hold cell is an HB4xp67:

| Class | r07, after tree | r08, after tree | r09, final | Cause and fix |
|---|---|---|---|---|
| Input port to register | 7,276 | 1,197 | 1,267 | BUFx2 adds 11 to 16 ps at FF; the kit's delay cells HB1xp67 to HB4xp67 are allowed for repair, and the gates of input port registers move up the tree |
| SRAM input pin | 1,966 | 0 | 0 | 50 ps of hold in the typical view; the SRAMs are clocked 100 ps before the register mean, out of over 300 ps of setup slack |
| Scan-in pin (shift) | 7,278 | 389 | 395 | chains stitched before the tree crossed between its leaves; they are ordered again by clock leaf after the tree |
| Register to register | 1,125 | 517 | 685 | 20 ps margin; 10 ps, from the estimated-to-extracted gap measured on r06 |
| Between the two clocks | 575 | 132 | 159 | as above |

The ECO stage (`make eco`, run by `make signoff`) extracts the routed
design. Where setup misses, `flow/eco.tcl` lets `repair_timing` choose LVT
to SLVT swaps on the extracted wires, and `flow/eco_apply.tcl` makes them on
the routed database, where a swap keeps every footprint and wire. Hold under
1 ps and slew or capacitance misses are reported. In r09 the swaps took the
flow's setup figure from -24.5 to -15.9 ps (sign-off: -12.3 ps).

Every `repair_design` keeps a 20% slew and capacitance margin, and one runs
again after hold repair, for the `scan_en` and reset trees that crossed the
slew limit in r06.

The skew target derived in the plan (Clock trees) is 40 ps at SS and 23 ps
at FF for core_clk. Run r09 measured 53.0 ps at SS and 38.2 ps at FF, down from 60.2 ps
(r06) and 72.9 ps after the tree of r08, by moving late gates up the tree
and delaying the earliest gate. The key-map gate alone spreads its 1,333
registers over 39 ps at the tree, so the target is not met, and the miss is
listed below.

## Open

- Setup at SS: -12.3 ps on 50 endpoints from `core_rst_n` to the result
  output registers (`signoff/pending`). The RTL clears those registers from
  the reset port directly, so the port's 444 ps budget leaves 445 ps for a
  net of 272 loads. The 89-load net of its last buffer came out about 30 ps
  slower extracted than estimated. Two ECOs were tried on the routed
  database (runs/r09): full repair with routing, which the router could not
  route (2.37 million violations after its first pass), and LVT to SLVT
  swaps, which keep every wire and reached -15.9 ps in the flow's timing.
  A fix belongs before routing: a setup margin on the reset's paths at the
  tree and global route, which was not run.
- core_clk skew: 53.0 ps at SS against the plan's 40 ps target.
- The ECO stage cannot add cells or route: it swaps cell flavours only, so
  hold and electrical misses found on the extracted design go back to the
  earlier stages.
- Power (52.5 mW) is above the plan's estimate of about 30 mW, and power and
  IR drop rest on the specified macro power and typical-only SRAM views.
- Runs r08 and r09 were restarted from their routed databases while the
  ECO stage was changed; no single uninterrupted `make signoff` of the
  final commit has run. Stages before the ECO had the same inputs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Only
SIGNOFF PASS from `signoff run signoff/tfu.toml` counts as signed off.

## Test command

```
make ci
```

`.ci/run` installs pytest and calls it. It runs the function checks of
`signoff` (lock, design, bench, coverage, mutants), the flow through
placement, the floorplan check, the scan shift simulation on the placed
netlist, `signoff --early` on the placed database, and the project's pytest
tests. In a clean clone of commit 6843a3c with an empty HOME it passed in
17 minutes on 8 threads, beside a sign-off run, with 45,395 placed cells and
the placed design at -1.0 ps of setup slack at SS with ideal clocks (8
endpoints, repaired after the clock tree); the 46 pytest tests passed.

## Release 1.0

Release 1.0 is the design of run r09: the RTL of commit 47a1276 and the flow
of commit 3390f26, with the figures above. Later commits change only the
documents, the run records and `signoff/pending`. `signoff run signoff/tfu.toml --release` on r09's database gave
SIGNOFF FAIL: 27 checks passed, and slack failed on the open setup miss at
SS. The release is therefore not signed off, and the miss is listed under
Open. `make views` built every hand-off view from r09's final database and
`make check-views` passed.

## Building

| Command | Result |
|---|---|
| `make synth` | `build/tfu/synth.v` |
| `make floorplan` | `build/tfu/floorplan.odb` |
| `make place` | `build/tfu/placed.odb`, placement report and picture |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and repair, routing, final database and reports, GDS |
| `make eco` | the routed database repaired on its extracted wires (`build/tfu/eco.odb`) |
| `make signoff` | everything to GDS, the ECO included, then `signoff run signoff/tfu.toml` and the project's own checks |
| `make views`, `make check-views` | the hand-off views in `build/tfu/views` from the final database, and their comparison with the pin file and the RTL top (see the Integration notes) |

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
| `scripts/` | own checks: floorplan targets, utilization, SLVT share, clock-tree match, scan shift and four-state simulations, view comparison, and the hold-buffer count by class |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
