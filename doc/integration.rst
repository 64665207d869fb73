=================
Integration notes
=================

Fanon-TFU is delivered as one flat ASAP7 hard macro, ``tfu``, for each of the
64 texture units. It sits directly south of the L1 texture cache and closes
at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. The die is 203.094 x 103.680 um.
The ports, registers and their behaviour are given in the Interface
specification. These notes cover what you need to place, connect and time
the macro in the chip.

Views
=====

``make signoff`` builds the block from a clean checkout to GDS and runs the
sign-off. ``make views`` then writes the views from the final database into
``build/tfu/views``. It reads only the files of the finished run
(``build/tfu/final.odb`` and ``final.gds``), starts no flow stage, and stops
with a message when they are missing. ``make check-views`` compares the views
with each other, with the pin file and with the RTL's ports.

===================================  ==========================================================
File                                 Content
===================================  ==========================================================
``tfu.gds``                          routed layout with fill cells, the nine SRAM macros as
                                     empty cells
``tfu.lef``                          abstract with the die outline, signal pins, VDD and VSS
                                     on M9, and obstructions on M1 to M9 over the whole die
``tfu.v``                            final netlist with the scan chains stitched, without
                                     supply pins, fill and tap cells
``tfu_pg.v``                         the same netlist with VDD and VSS on the module and on
                                     every cell
``tfu.spef``                         parasitics extracted from the final database
``tfu_ss.lib``                       timing model at SS, 0.63 V, 100 C
``tfu_tt.lib``                       timing model at TT, 0.70 V, 25 C
``tfu_ff.lib``                       timing model at FF, 0.77 V, 0 C
``tfu_func.sdc``, ``tfu_shift.sdc``  constraints of the two modes as signed off
``flow/tfu.pins``                    pin order of both edges (in the repository)
===================================  ==========================================================

The kit's extraction rules hold a single RC model, so there is one SPEF, and
it serves at every corner. The wires are therefore nominal at SS and FF.

Each timing model is written in an OpenROAD session of its own, with only
that corner's Liberty loaded, from the functional constraints without their
``set_driving_cell``. A driver on the clock ports would otherwise be counted
into every arc, and your top level adds its own. OpenSTA sets the port
delays, loads and derates of the SDC aside while it writes a model, so the
models carry neither the sign-off's 5% on cells and nets nor its 10% on the
SRAMs. Apply your own derates to the block at the top. The models describe
the functional mode with ``scan_en`` at 0, so time the shift mode at the top
on the netlist and SPEF. The script that writes the models turns the supply
ports into ``pg_pin`` groups, because OpenSTA writes them as signal inputs.

Estimates
---------

The SRAMs have a typical-only Liberty view, which the flow uses at every
corner. Every timing figure that involves them is an estimate: the three
timing models, the clock insertion delays below and the SS and FF sign-off
results. The IR drop and power figures rest on the specified macro power
(1.5 mW per 128x64 macro and 1.0 mW per 64x64 macro), not on a measured
value, so they are estimates as well.

Release 1.2
-----------

Release 1.2 makes the six event counters writable (Interface
specification, Registers and Counters): a write to a counter answers OKAY
and loads it under the strobes on the first core_clk edge after the write
edge, where release 1.1 answered SLVERR. No port, pin, clock or constraint
changes. Software that relied on the SLVERR of a counter write must not
write the counters by mistake any more, since such a write now loads them.

Release 1.2 is an ECO on release 1.1's routed database, and its views are
built by the same rules from the ECO's database: ``make eco-layout`` writes
``build/eco/final.odb`` and ``final.gds``, and ``make views OUT=build/eco``
and ``make eco-check-views`` write and compare ``build/eco/views`` with the
same files and names as the table above. Every start cell, port shape and
clock-tree cell of release 1.1 stays where it was, so the LEF, the pin file
and the floorplan are the same, and a top level built on release 1.1's
abstract takes release 1.2's in its place. The netlist, SPEF, timing models
and GDS change. In run r20, release 1.2's release run, ``make eco-views``
built the views from the ECO's database, one timing model a session, and
``make eco-check-views`` passed 25 of 25 checks. The ECO took 23.4 minutes
from release 1.1's final database to its GDS (``make eco-layout``: patched
synthesis 1.5, patch logic 0.3, netlist stage 1.8, route 13.3, final stages
6.5), against 64.9 minutes for the rebuild of release 1.1 to its GDS in the
same run, so a functional fix of this size reaches you in well under an
hour after the patch is proved. ``signoff run signoff/tfu_eco.toml
--release`` gave SIGNOFF PASS on run r20's database (see the
README, Release 1.2).

Pins and abutment
=================

The texture cache abuts the north edge with no channel, and every wide
interface lies on that edge in the cache's pin order. Bits ascend from west
to east. Each pin is 0.2 um deep from the die edge, on M5 (24 nm wide) or M7
(32 nm wide), and the two layers are mixed along the edge. The LEF gives the
exact position and layer of every pin, and the cache's pins must match them.
The spans below are those of the final database of record r17 (``make pin-report``).

=========  =====  ====================  ==============================================================
Group      Pins   Span (um from west)   Order, west to east
=========  =====  ====================  ==============================================================
Request    194    2.160 to 27.872       ``req_valid``, ``req_ready``, ``req_data[0]`` to ``[191]``
Texel      1,026  27.984 to 164.384     ``tex_valid``, ``tex_ready``, ``tex_data[0]`` to ``[1023]``
Result     274    164.480 to 200.864    ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[271]``
=========  =====  ====================  ==============================================================

The texel group holds banks 0 to 3 in that order, about 34 um each. The
AXI4-Lite ports, clocks, resets and scan ports, 143 pins, are on the west
edge on M4, in the order of the pin file from north to south, between
37.968 and 101.304 um from the south edge in record r17.

The block routes signals on M2 to M7 and uses M8 and M9 for its power mesh.
The abstract obstructs M1 to M9 over the whole die, so you must route no
signal and no part of your power mesh over the block. Only the Pad layer
above M9 is free.

Power
=====

The supply pins are the block's M9 straps, which run north to south (nine
for VDD and ten for VSS in record r17, 1.6 um wide, each rail's straps
21.6 um apart). Inside the block the grid has M1 and
M2 rails, M5 and M6 straps and an M8 and M9 mesh. Connect your grid to every
M9 strap. The abstract obstructs the rest of M9 over the block.

The static IR drop limit of the specification is 3% of 0.7 V, 21 mV on each
rail. The block uses this whole share from its M9 pins inward. The drop of
your grid up to those pins adds to it, so the chip's budget must leave the
block this share.

==================================  ========================
Figure, record r17 (estimate)       Value
==================================  ========================
Worst static drop on VDD            13.5 mV (1.92%)
Worst static drop on VSS            10.5 mV (1.50%)
Power at TT on the workload         45.3 mW
Of that, the specified macro power  11.0 mW
==================================  ========================

The drop is computed with ideal supplies at the block's M9 pins, so it
leaves 7.5 mV of the 21 mV share on VDD for margin. The worst VDD drop lies
under the pin band at the north edge.

Clocks
======

``core_clk`` runs at 889 ps. ``axi_aclk`` must be core_clk divided by two,
rising on every other rising edge of core_clk. Every path between the two
clocks is timed as synchronous within one core period, so you must bring the
two pins in aligned, with a pin-to-pin skew within +/-30 ps. The block's SDC
already adds these 30 ps to the uncertainty between the clocks, which gives
57 ps for setup and 38 ps for hold.

Each clock has its own tree inside the block, and the axi_clk tree is matched
to the core_clk tree's insertion delay. The timing models give the insertion
delay of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
its pin, so your clock tree can balance the block against its neighbours.

==================================  ==============  ==============
Figure (ps), record r17             core_clk        axi_clk
==================================  ==============  ==============
Insertion delay at SS, mean         364.1           363.8
Insertion delay at SS, range        335.4 to 387.9  348.7 to 371.1
Skew at SS                          52.5            22.4
Insertion delay at FF, mean         204.4           207.2
Insertion delay at FF, range        187.6 to 217.8  198.1 to 211.9
Skew at FF                          30.3            13.8
==================================  ==============  ==============

Each arrival is midway between the early and late latency of the rising
edge at the registers' clock pins, from ``scripts/check_clock_tree.tcl`` on
the extracted final design. The SRAM clock pins are clocked about 85 to 115 ps before
the core_clk register mean at SS on purpose (see the plan, Clock trees), and
are not counted here.

Port budgets
============

The budgets count from the mean arrival of the clock at the block's
registers, with a minimum delay of 0 ps, and the registers on port paths
receive the clock within 30 ps of that mean. Each interface has the same
budget as input delay and as output delay. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

In the functional mode ``scan_en`` is held at 0.

===========================================  ========  ==================
Ports                                        Clock     Maximum delay (ps)
===========================================  ========  ==================
``req_*``                                    core_clk  356
``tex_*``                                    core_clk  400
``res_*``                                    core_clk  444
``core_rst_n``                               core_clk  444
``scan_in[0..14]``, ``scan_out[0..14]``      core_clk  444.5
``axi_*``, ``axi_aresetn``                   axi_clk   889
``scan_in[15]``, ``scan_out[15]``            axi_clk   889
===========================================  ========  ==================

In the shift mode both clocks run at 10 ns, and ``scan_en`` and both resets
are held at 1. Every other port has half the period, 5,000 ps, on its own
clock.

Resets
======

Both resets are synchronous and active low. Drive ``core_rst_n`` from the
core_clk domain and ``axi_aresetn`` from the axi_clk domain, each low for at
least two cycles of its clock. No port accepts a transfer while the logic
behind it is in reset. The earliest transfer after a reset is accepted on the
third edge of its clock that samples the reset port high. The Interface
specification, Resets, gives the cycle-level behaviour.

Core reset alone
   ``req_ready``, ``tex_ready`` and ``res_valid`` fall on the first edge that
   samples the reset low. Both FIFOs and the pipeline are emptied, every quad
   not yet delivered is dropped and the counters clear. The AXI registers
   keep their values and the AXI4-Lite slave keeps working. Texel words are
   matched to requests by order, so you must reset the texture address unit
   and the L1 texture cache together with the core domain.

AXI reset alone
   The AXI4-Lite ready and valid outputs fall, and an outstanding transaction
   is dropped without a response. The border values, their shadows and
   POLICY return to zero. The counters are not affected and quads keep
   flowing, with zero border values and POLICY from then on.

Both resets
   Each domain behaves as above on its own edges, and the order in which the
   two resets are released is free.

Scan
====

The block has full scan with 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Shift with ``scan_en`` high, both clocks at a period of
10 ns or longer and both resets held high. ``scan_en`` is low in the
functional mode. It also enables every clock gate, so that every flop shifts.
Each scan flop (``SDFHx1``) passes its value inverted to the next, so a
chain returns its pattern true or inverted according to its count of
inversions. ``scripts/scan_shift_sim.py`` reports the polarity of each chain.

The lengths are those of record r17, the same as in release 1.0. The flops are
the RVT ``SDFHx1_ASAP7_75t_R`` except 26 that repair made SLVT.

==========  ==========  ===============
Chains      Clock       Flops a chain
==========  ==========  ===============
0 to 13     core_clk    489
14          core_clk    490
15          axi_clk     283
==========  ==========  ===============

SRAM macros
===========

The block contains four ``fakeregfile_128x64`` and five ``fakeregfile_64x64``
macros from the ASAP7 kit. The kit has no layout for them, so they are empty
cells in the GDS and black boxes in DRC and LVS, and you must treat them the
same way or replace them with the memories that your process provides. Their
timing comes from a typical-only Liberty view, which the block's sign-off
derates by 10%.

Sign-off status
===============

The sign-off status of the delivered views, and every item still open, is
kept in the README.
