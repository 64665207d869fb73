# Fanon-TFU release 1.2 sign-off configuration: writable event counters as
# a functional ECO on release 1.1's final database. The same locked limits,
# modes, macros and entries as signoff/tfu.toml; the patched RTL and bench
# (eco/design.json, built by make eco-src), the resynthesized patched
# netlist and the ECO's database; and what the ECO must keep of release 1.1.
include = "signoff/tfu.limits.toml"
design = "eco/design.json"
patience = 4

related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Release 1.1's final database, which the ECO starts from
# Every start cell keeps its place and every port its shapes and order; the
# clock trees keep their cells, places and sinks, since the patch adds no
# register and no clock gate. The cells that the patch retires are the
# release 1.1 gates whose outputs reached only the rewired register and
# gate inputs; they are listed, as the failure prints them, once the first
# ECO run has named them.
[frozen]
start = "build/tfu/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 is a functional ECO on release 1.1's routed database"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, timed by a run-time copy of the kit's typical Liberty without
# internal power and leakage, as in release 1.1
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/tfu/macros/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/tfu/macros/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Scan, unchanged by the ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched by placement after global placement"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["req_data[173]", "req_data[174]", "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]"]
reason = "reserved bits of the request word, ignored by the Interface specification"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte offset within a 32-bit register, ignored by the Interface specification"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

# What the ECO may change, set from the netlist difference before the first
# ECO run (build/eco/patch_report.txt of make eco-patch): 1,993 cells copied
# from the patched netlist, with 30% on top for the buffers and delay cells
# that repair adds on the changed nets; 1,288 gates of the release 1.1
# netlist left without loads, with 25% on top for the repair buffers that
# the database holds on their nets (the routed database has 14% more cells
# than its netlist); no start cell moved; and about 2,640 changed nets (one
# for each copied cell, 400 release 1.1 nets that the copies also load, and
# the 242 rewired register and clock gate inputs), with half as many again
# for neighbours that the detailed router reroutes.
[[goal]]
figure = "cells_added"
max = 2600

[[goal]]
figure = "cells_removed"
max = 1650

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

# A stuck upper bit of a counter fails the patched bench
[[fault]]
patch = "tests/cases/eco_fault_counter_bit.patch"
build = "make eco-src"
fails = "bench"
