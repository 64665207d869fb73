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

The picture is the routed database of record r06, drawn by `make picture-final`
(`flow/picture.tcl`) and reduced to 640 pixels with ImageMagick.

## Status

@@STATUS@@

| Target | Specification | Measured | Run |
|---|---|---|---|
@@TABLE@@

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
class was removed at its cause (runs/r08, doc/plan.rst, Hold margins):

| Class | r07 | r08 | Cause and fix |
|---|---|---|---|
| Input port to register | 7,276 | 1,197 | BUFx2 adds 11 to 16 ps at FF; the kit's delay cells HB1xp67 to HB4xp67 are allowed for repair, and the gates of input port registers move up the tree |
| SRAM input pin | 1,966 | 0 | 50 ps of hold in the typical view; the SRAMs are clocked 100 ps before the register mean, out of over 300 ps of setup slack |
| Scan-in pin (shift) | 7,278 | 389 | chains stitched before the tree crossed between its leaves; they are ordered again by clock leaf after the tree |
| Register to register | 1,125 | 517 | 20 ps margin; 10 ps, from the estimated-to-extracted gap measured on r06 |
| Between the two clocks | 575 | 132 | as above |

The ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff`) extracts
the routed design, and where it misses (hold under 1 ps, negative setup, a
slew or capacitance limit) repairs setup, then hold, to 5 ps on the
extracted wires, routes again and fills. In r08 the extracted design missed
setup by 27.9 ps on the fanout of `core_rst_n`, whose 89-load net the
estimates had put 30 ps short.

Every `repair_design` keeps a 20% slew and capacitance margin, and one runs
again after hold repair, for the `scan_en` and reset trees that crossed the
slew limit in r06.

The skew target derived in the plan (Clock trees) is 40 ps at SS and 23 ps
at FF for core_clk. @@SKEW@@

## Open

@@OPEN@@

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
tests. In a clean clone of commit 6d739d6 it passed in 13 minutes on 8
threads, with the placed design at +13.0 ps of setup slack at SS (ideal
clocks) and 45,325 placed cells before the clock tree.

## Building

| Command | Result |
|---|---|
| `make synth` | `build/tfu/synth.v` |
| `make floorplan` | `build/tfu/floorplan.odb` |
| `make place` | `build/tfu/placed.odb`, placement report and picture |
| `make cts`, `make route`, `make final`, `make gds` | clock trees and repair, routing, final database and reports, GDS |
| `make eco` | the routed database repaired on its extracted wires (`build/tfu/eco.odb`) |
| `make signoff` | everything to GDS, the ECO included, then `signoff run signoff/tfu.toml` and the project's own checks |
| `make views`, `make check-views` | the hand-off views in `build/tfu/views` from the final database, and their comparison with the pin file and the RTL top (doc/integration.rst) |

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
| `flow/` | ORFS configuration and the project's floorplan, pin, macro, grid and scan scripts |
| `scripts/` | own checks: floorplan targets, utilization, SLVT share, clock-tree match, scan shift and four-state simulations, view comparison, and the hold-buffer count by class |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
