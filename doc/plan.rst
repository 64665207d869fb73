=====================================
Fanon-TFU specification and plan
=====================================

Design
======

Fanon-TFU is the min-max reduction filter of one GPU texture unit. Where a
bilinear or trilinear filter forms a weighted sum of a pixel's footprint taps,
this filter returns their componentwise minimum or maximum, as hierarchical
depth and tiled-resource sampling need. The GPU has 64 texture units with one
filter each.

The filter takes a quad (four pixels) from the texture address unit, holds its
control in a latency FIFO while the L1 texture cache fetches the texels,
gathers each pixel's taps from the returned texel word, reduces them and sends
one 272-bit result per quad. Each pixel has four taps on each of two mip
levels. An AXI4-Lite slave holds the border values, the residency policy and
the event counters.

The block is hardened as one flat ASAP7 macro, top module ``tfu``, closed at
1.125 GHz (889 ps) at SS, 0.63 V, 100 C. Everything that you see at the ports
and registers is specified in the Interface specification. This document gives
the structure behind it, the floorplan and clocking, and the sizes and margins
that the implementation is held to.

Data flow
=========

A quad passes through six units.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Modules
     - Function
   * - Request intake
     - ``tfu_req_intake``
     - Input register, which also captures the border value of the quad's
       mode and POLICY. Usable tap mask and pixel flag bits under POLICY.
       Latency FIFO write, read-ahead into the head buffer.
   * - Texel intake
     - ``tfu_tex_intake``
     - Texel input register, beat and lane-pass sequencing, ``tex_ready``,
       key map and NaN detection of the 32 texel positions.
   * - Gather crossbar
     - ``tfu_gather``
     - For each pixel and mip level, four taps, each selecting one of the
       level's 16 positions. Bit-sliced. Unusable taps get the identity key.
   * - Reduction network
     - ``tfu_reduce``, ``tfu_minmax``
     - Per lane, three levels of segmented 32-bit compare-and-select with 8,
       16 or 32-bit segments. Levels 1 and 2 stay within a mip level and
       level 3 joins the two levels.
   * - Result path
     - ``tfu_result``, ``tfu_out_fifo``
     - Inverse key map, border substitution, flags, beat merge, output FIFO,
       two skid entries and the output register.
   * - AXI4-Lite slave
     - ``tfu_axi_regs``, ``tfu_counters``
     - Registers on axi_clk, counters on core_clk.

The SRAM macros and the clock gate sit behind the wrappers ``tfu_sram_128x64``,
``tfu_sram_64x64`` and ``tfu_clock_gate``.

A request is accepted into the request input register. From it the intake
works out which taps are usable and which pixels must be flagged under
POLICY, and writes a 256-bit entry into the latency FIFO. The FIFO reads ahead
into a head buffer, so that the control of the next quad is in registers
before its texel word arrives. The cache returns texel words in request order,
one per quad and two for RGBA16 FP16. A texel word is accepted only when the
head buffer holds its quad's control, and the quad's control leaves the head
buffer on the same edge.

From the texel input register onward the datapath never stalls. Each of the
32 texel positions is mapped to an order-preserving key, with four usable
bits (one per 8-bit segment) that are cleared for a NaN channel. The gather
crossbar picks each tap's position, and the reduction network takes the
segmentwise minimum or maximum of eight taps per pixel while it ORs their
usable bits. The result stage maps the key back to a value, puts the border
value into every channel that ended with no usable tap, sets the flags and
merges the two beats of RGBA16 FP16. The output FIFO absorbs stalls of
``res_ready``.

``LANES`` is the size parameter, the number of pixels reduced per cycle. It
is 4 or 2. At four lanes one texel word is processed per cycle. At two lanes
each word takes two passes (pixels 0 and 1, then 2 and 3), so throughput
halves and latency grows by one cycle. Three lanes are excluded. A quad would
still take two passes (three pixels, then one), which gives half a quad per
cycle like two lanes. Three quarters would need a second texel register and a
scheduler that fills the spare lane with pixels of the next quad. That costs
1,024 more flops and a cross-quad sequencer for a size that the first
synthesis is not expected to ask for. If it does, this plan is reopened.

Formats and keys
================

Every format is reduced on the same 32-bit datapath, cut into segments. The
exact bit layouts are in the Interface specification, Formats and keys.

=====  ===============  ================  ===============================
Code   Format           Segment width     Key
=====  ===============  ================  ===============================
0      RGBA8 UNORM      8                 value
1      RGBA8 SNORM      8                 sign bit inverted
2      RG16 UNORM       16                value
3      RG16 FP16        16                float key, NaN detected
4      R32 FP32         32                float key, NaN detected
5      R32 UINT         32                value
6      RGBA16 FP16      16, two beats     float key, NaN detected
7      reserved         32                as R32 UINT, counted in ERRORS
=====  ===============  ================  ===============================

The float key inverts the sign bit of a positive value and every bit of a
negative one. Unsigned comparison of keys then orders floats as numbers, with
-0 below +0 and denormals ordered by their bits. No rounding takes place
anywhere. The identity key is all ones for a minimum and all zeros for a
maximum, so a tap that carries it never wins.

RGBA16 FP16 arrives in two beats, R and G first, then B and A. Each beat uses
the 32-bit datapath with 16-bit segments, and the result stage puts beat 0
into bits 31 to 0 and beat 1 into bits 63 to 32 of each pixel.

Pipeline and latency
====================

The table gives the register that holds a quad's beat in each cycle after the
edge that accepts its last texel word, at four lanes.

=======  ===================================================================
Cycle    Register holding the beat
=======  ===================================================================
0        texel input register (1,024 bits)
1        keys and usable bits, 32 positions x 36 bits
2        gathered taps, 4 pixels x 8 taps x 36 bits, identity substituted
3        reduction level 1, 4 pairs per pixel
4        reduction level 2
5        reduction level 3, joins the two mip levels
6        result assembly (inverse key, border, flags, beat merge)
7        output FIFO write
8        output FIFO read
9        output register drives ``res_data``
=======  ===================================================================

The latency is therefore 9 cycles against the bound of 12 (10 at two lanes).
The three spare cycles are held for splitting the gather into two stages if
its wires need it, and are not to be spent elsewhere. Each stage's register
bank is clock-gated by the valid bit of the beat entering it.

Memories
========

=================  ======================  =====  ==========================  ================
Memory             Macro (1R1W)            Count  Entry                       Size each
=================  ======================  =====  ==========================  ================
Latency FIFO, 128  ``fakeregfile_128x64``  4      256 bits, one quad          8.36 x 33.60 um
Output FIFO, 64    ``fakeregfile_64x64``   5      272 bits, one result        8.36 x 28.00 um
=================  ======================  =====  ==========================  ================

A latency FIFO entry spreads over its four macros as tap indices (two macros,
128 bits), a sideband word, and the border value (64 bits). The sideband word
holds the 32 usable bits, four pixel flag bits, format, mode, single-level
and the tag (53 bits, the rest written as zero). An output FIFO entry holds
one pixel per macro, and the fifth macro holds the flags and the tag with 48
bits written as zero.

Both ports of every macro are clocked by core_clk, and the write masks are
tied high. An entry is read no earlier than the cycle after it is written, so
no read meets a write to the same address. The macro's output is undefined
after a read clock edge with ``ren_in`` low, so the design never relies on it
holding data. The kit's Verilog model has other port names than its LEF, so
the project keeps its own simulation model with the LEF's pins.

The kit ships only a typical Liberty view of these macros. Sign-off applies
the 10% derate for such views, and every macro input needs 50 ps of hold at
every corner. Every figure below that comes from this view is an estimate.
The macros have no layout and are black boxes in DRC and LVS.

The backlog rule (see Flow control) holds at most about twelve quads after
the texel port, so the output FIFO never holds more than about ten of its 64
entries. The kit has no shallower macro of 64-bit words, and the macro count
is part of the locked targets.

Flow control
============

Every SRAM read is decided from registers alone, so no port input reaches an
SRAM pin in the cycle it arrives. A read decided on one edge is taken by the
macro on the next edge and lands in a register on the edge after that. A
register must therefore be free for every read in flight whatever the
consumer does, because the decision cannot see the handshake of the current
cycle.

Head buffer
   The latency FIFO reads ahead into a head buffer of three entries. A read is
   started while entries plus reads in flight are fewer than three. At one
   quad a cycle the buffer holds one entry and two reads are in flight. With
   two entries the buffer would run empty every third cycle and give two
   quads in three cycles.

Output FIFO
   The output FIFO reads ahead into two skid entries and the output register,
   which drives ``res_data``. A read is started only when one of these three
   registers will be free for its data, whatever ``res_ready`` does next. This
   sustains one result a cycle under a one-cycle drop of ``res_ready``.

``req_ready``
   Registered. It is high while the latency FIFO, with the input register and
   the head buffer, can take another request. The block takes at least 128
   requests ahead of their texel words.

``tex_ready``
   Registered. It is high only when the head buffer holds the next quad's
   control (for both beats of RGBA16 FP16), the lane pass is the first, and
   the backlog rule allows it.

Backlog rule
   The backlog is the count of quads whose last texel word has been accepted
   and whose result has not yet left the port: quads in the pipeline, output
   FIFO entries, reads in flight, the skid entries and the output register.
   ``tex_ready`` is held low unless the backlog is small enough for a new
   quad to reach the port within 12 cycles of its last texel word if
   ``res_ready`` stays high. The results ahead leave at one a cycle, so this
   allows about twelve quads ahead. After an output stall the intake waits
   until the backlog has drained below that count, and every quad accepted
   while the output is not stalled meets the bound. In sustained operation
   the backlog is about ten quads, those in the pipeline, so the rule costs no
   throughput. The same count keeps the output FIFO from overflowing.

Registers
=========

The AXI4-Lite slave has a 12-bit address and 32-bit data, one outstanding
read and one outstanding write. The Interface specification, Registers, gives
every field, reset value and access rule.

===============  ==================  =======  ========================================
Offset           Name                Access   Content
===============  ==================  =======  ========================================
0x000            ID                  RO       block identifier and LANES
0x010, 0x014     BORDER_MIN_LO, HI   RW       border value for minimum quads
0x018, 0x01C     BORDER_MAX_LO, HI   RW       border value for maximum quads
0x020            POLICY              RW       STRICT (bit 0), FLAG_ANY (bit 1)
0x030 to 0x044   six counters        RW       32-bit wrapping, on core_clk
0x04C            COUNTER_CLEAR       WO       clears every counter
===============  ==================  =======  ========================================

The counters were read-only in releases 1.0 and 1.1, where a write to one
answered SLVERR. Release 1.2 makes them writable (see Release 1.2 below).

A write to a LO half goes to a shadow register and takes effect with the
write to its HI half, so a quad never sees half of a new border value. The
request input register samples the border value and POLICY on the edge that
accepts the request, so a write never changes a quad that is already in the
block.

Clocks
======

=========  ========  ============  =================================================
Clock      Port      Period        Source
=========  ========  ============  =================================================
core_clk   core_clk  889 ps        chip clock
axi_clk    axi_aclk  1,778 ps      core_clk divided by two outside the block
=========  ========  ============  =================================================

axi_clk rises on every other rising edge of core_clk. All flops use the
rising edge. The SDC creates both clocks with edges aligned at time zero, so
every path between them is timed as synchronous within one core period
(889 ps). No synchronizer is needed. The sign-off configuration must name
the two clocks as related clocks of a fixed phase, so that their crossings
count as synchronous.

The integrator must bring both pins in aligned, with a pin-to-pin skew
within +/-30 ps. The SDC adds these 30 ps to the uncertainty between the two
clocks, which gives 57 ps for setup and 38 ps for hold, against 27 ps and
8 ps within one clock. Inside the block the
axi_clk tree is built to match the core_clk tree's insertion delay.

Resets
======

``core_rst_n`` and ``axi_aresetn`` are synchronous and active low, each on its
own clock. Each port is registered once, and the domain's logic is cleared
while that register says reset, so the block leaves reset one cycle after the
port does. The ready and valid output registers are also cleared on any edge
that samples their domain's reset port low. They fall on the first such edge
and rise no earlier than the cycle after the logic leaves reset, so no port
accepts a transfer while the logic behind it is in reset.

A core reset empties both FIFOs and the pipeline and clears the counters,
while the AXI registers keep their values. Texel words are matched to
requests by order, so the address unit and the L1 cache must be reset with the
core domain. An AXI reset returns the border values, shadows and POLICY to
zero and drops an outstanding AXI transaction, while quads keep flowing. The
Interface specification, Resets, gives the cycle-level behaviour.

Modes and scan
==============

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1, both clocks run at a period of 10 ns or longer and both
resets are held inactive.

Every register bank that has an enable is clock-gated through
``tfu_clock_gate`` (``ICGx1_ASAP7_75t_R``), whose test enable is ``scan_en``.
All flops have a synchronous reset only, because the ASAP7 scan flops have no
asynchronous one. The RTL carries ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]`` with ``scan_out`` tied low. After global placement the flow
swaps every flop for ``SDFHx1`` and stitches 16 chains in placement order: 15
on core_clk (chains 0 to 14) and one on axi_clk (chain 15). The core chains
then hold about 500 flops each and the axi_clk chain about 300.

Floorplan
=========

The core is a 2:1 rectangle with the long edge north, about 190 x 95 um at
46% utilization (see Sizes and margins). The outline is fixed at RTL freeze
from the synthesized area with scan flops: core 198.774 x 99.360 um, die
203.094 x 103.680 um (see Area and outline).

The texture cache abuts the north edge with no channel. Every wide interface
therefore lies on that edge, in the cache's pin order from west to east:
request, texel banks 0 to 3, then result. Each group is led by its valid and
ready, and bits ascend from west to east. The pins alternate between M5 and
M7. AXI4-Lite, clocks, resets and scan are placed on the west edge on M4, above
the latency FIFO row.

The data enters and leaves on the north edge, so a band of about 35 um along
it is kept free of macros. It holds the port registers, the key map and the
gather crossbar, with level 0 under banks 0 and 1 and level 1 under banks 2
and 3. The reduction trees sit south of their gather slices, and level 3 and
the result assembly sit in the middle east.

The macros stand in two rows on the south edge, each flush with that edge
and with its long side running north. The pins of a macro are on one long
side on M4, and each macro keeps a channel of about 5 um on that side facing
open placement area.

==============  ====================  ======================  =================
Row             Position              Span                    Orientation
==============  ====================  ======================  =================
Latency FIFO    from the west corner  4 x (8.36 + 4.9) = 53   MY, pins east
Output FIFO     from the east corner  5 x (8.36 + 5.0) = 67   R0, pins west
==============  ====================  ======================  =================

The output row reaches under bank 3 as well as the result pins, so the
level-1 trees and the result assembly sit north of it. The macros block M1 to
M4 only, so every layer from M5 up crosses them. Channel widths and halos are
set from the first global route.

The power grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh.
The M9 straps are the block's supply pins. The M5 straps also pick up the
macros' M4 supply stripes. Signals are routed on M2 to M7.

Clock trees
===========

core_clk and axi_clk enter on the west edge. The core_clk tree drives the
flops, the 37 clock gates and the clock pins of all nine macros. The
registers on port paths must receive the clock within 30 ps of the tree's
mean arrival, because the port budgets count from that mean. The axi_clk
tree is small and is matched to the core_clk tree's insertion delay, because
every crossing between the two is timed as synchronous.

The tree builder groups up to 24 registers within 30 um into a leaf behind a
BUFx4, builds the levels above from BUFx8 and BUFx12, and inserts no dummy
loads. A leaf of 24 SDFHx1 clock pins and its wire is about 20 fF, which a
BUFx4 drives within the 60 ps clock slew limit at TT; the slowest leaf of
run r15 reached 56.9 ps. Left to size its own leaves, the builder made 879
leaves of 8.3 registers behind BUFx8 and balanced them with 739 dummy
loads, and the clock network drew 9.3 mW of the block's 52.7 mW
(runs/r12). The dummy loads did not change the skew. In release 1.1 the
network draws 4.4 mW with 634 cells (runs/r15).

The builder takes no latency target for a single clock pin, and it balances
macro clock pins in a tree of their own. The SRAM lead, the port register
window and the late result register are therefore set by steps after the
tree is built. Five parts of the tree are placed on purpose away from the
mean, the first three to remove hold buffers at their cause, the last two
for setup and skew:

- The SRAM clock pins are taken off the tree before it is built and hung on
  the register tree afterwards, 100 ps before the register mean at SS (about
  57 ps at FF). Their inputs need 50 ps of hold and had more than 300 ps of
  setup slack, so the early clock takes the place of about three hold buffers on
  each of the 1,286 SRAM inputs. The read paths gain the same time.
- The clock gates whose registers are input port registers are moved up
  the tree, one level at a time, while their registers stay within 20 ps of
  the mean, 10 ps inside the 30 ps window. An input's minimum delay of 0
  counts from the mean, so every picosecond that these registers are
  clocked after the mean is hold delay at the port. Other gates whose
  latest register is over 20 ps after the mean move up the same way, and a
  gate whose earliest register is over 20 ps before it gets a delay buffer,
  both to narrow the skew. In run r09 this moved 12 gates up and delayed
  the key-map gate; the texel gate, whose registers are 80% port registers,
  was left in place.
- The scan chains are stitched by placement and then ordered again after the
  tree is built, so that neighbours in a chain share a leaf of the tree. A
  shift path has no logic, and its hold slack is the clock-to-output less
  the skew between the two clock pins. Each chain visits its leaves, and
  each leaf's flops, nearest first from its head, which keeps about 15 mm
  of links in all (runs/r13).
- The result output register (``res_data`` and ``res_border``, 276
  registers behind one gate) is clocked after the mean. Its D inputs hold
  their value while ``core_rst_n`` is low or ``res_ready`` stalls, so both
  ports reach all 276 registers through the hold select's buffer tree, with
  the 445 ps that the port budget leaves. In run r09 these registers sat
  12.8 ps before the mean and the reset paths missed setup by 12.3 ps at SS,
  while their output paths to ``res_data`` had 125 ps to spare. The gate
  gets delay cells until its mean is 5 ps after the register mean, as long
  as its latest register stays within 20 ps of it.
- A leaf net with a register more than 15 ps before the mean gets a delay
  cell ahead of all its registers, as long as they stay within 20 ps after
  the mean. The tree builder hangs a few registers straight on a branch
  above the leaves, and with larger leaves whole subtrees behind some gates
  come out early. A delay cell ahead of only the early registers of a leaf
  speeds up the registers left on it, because the leaf buffer then drives
  less (runs/r13).

Setup repair after the tree and at global route keeps a margin of 30 ps. In
run r09 global route's estimate read +0.7 ps on the reset paths into the
result output register and the extracted routed design -24.5 ps, on the
89-load net of the hold select's last buffer. No other endpoint had less than
17 ps on the extracted design at SS, so the margin costs little repair.

Skew target
-----------

Hold sets the skew target. A register that feeds another with no logic
between (a shift path, or a register copied as it is) launches with the
SDFHx1 clock-to-output of about 29 ps at FF, 27.5 ps with the 5% early
derate. The hold requirement of D and SI is about -4 ps, and the hold
uncertainty is 8 ps, which leaves 23.5 ps. Skew beyond that between two such
registers costs a hold buffer. The tree's delays at FF are 0.57 times those
at SS, so the target for the core_clk tree is 23 ps at FF and 40 ps at SS,
between any two registers. Run r09 reached 38.2 ps at FF and 53.0 ps at
SS, and run r11, with the early registers delayed, 30.4 ps at FF and 41.2 ps
at SS, so the target is not met. The tree of release 1.1, built for power,
reached 30.3 ps at FF and 52.5 ps at SS in run r15. Its tree already read
53.9 ps at SS at the end of the tree stage, and from there to the routed
wires each register moved by 6.2 ps (standard deviation), up to 26 ps
(runs/r17). What is left is the window that the moves
keep: a gate moves a whole tree level, 25 to 40 ps, so a gate whose latest
register is up to 20 ps after the mean stays, and early registers are lifted
only to within 15 ps before it. At FF the tree's delays came out 0.74 times
those at SS in run r11, not 0.57. Hold is met at every corner all the same
(+2.9 ps at FF in run r11), with hold buffers where the skew asks for them.

Setup allows more. A stage keeps about 700 ps for logic and wire (see Stage
depths), and the deepest stage needs about 350 ps, so 40 ps of skew costs
setup nothing that repair cannot recover.

Sizes and margins
=================

The counts are at four lanes. They rest on the structure above and will be
replaced by the first synthesis.

Flops
-----

====================================  ======  ================================================
Group                                 Flops   Derivation
====================================  ======  ================================================
Request input register                259     192 request, 64 border, 2 POLICY, valid
Head buffer                           768     3 entries x 256
Texel input register                  1,026   1,024 data, valid, beat
Keys                                  1,152   32 positions x 36
Gathered taps                         1,152   4 pixels x 8 taps x 36
Reduction levels                      1,008   4 pixels x (4 + 2 + 1) x 36
Quad control in flight                840     2 x 244 at cycles 0, 1 and 4 x 85 at 2 to 5
Result assembly                       276     272 result, 4 empty bits between beats
Skid entries and output register      816     3 x 272
FIFO pointers and backlog count       80      estimate
AXI registers                         300     borders 128, shadows 64, POLICY, bus about 100
Counters                              195     6 x 32, clear
Total                                 7,870   about 7,900
====================================  ======  ================================================

Cells
-----

=========================================  ======================  ================
Group                                      Basis                   Cells
=========================================  ======================  ================
Gather selects                             1,152 x 16:1 x 8 to 11  9,200 to 12,700
Compare-and-select                         28 x about 275          7,700
Key map, result assembly, request intake   per position and pixel  2,800
FIFO, skid and head buffer selects         about 1,600 bits        2,000
AXI decode, read select, counters                                  1,500
Select and key fanout buffers                                      2,000 to 3,000
Logic at synthesis                                                 25,200 to 29,700
Flops and clock gates                                              8,200
Hold buffers on SRAM inputs                651 x 4                 2,600
Port buffers                               1,635 ports             1,640
Clock tree buffers                                                 400
Repair buffers                                                     3,000 to 5,000
Placed                                                             41,000 to 47,500
=========================================  ======================  ================

Compare-and-select units are 4 + 2 + 1 per pixel, 28 in all. The SRAM inputs
driven by logic are 309 on the latency FIFO (245 data bits and 16 address and
enable bits on each of four macros) and 342 on the output FIFO (272 data bits
and 14 on each of five), 651 in all. About four buffers each cover the 50 ps
hold of the typical-only view, so that count is an estimate. The placed
range stays below the estimate of 48,000 cells.

The routed design of the run record r06 held more than this estimate:
58,768 placed cells, of which 11,525 were hold buffers and 1,169 clock
buffers. The hold buffers also covered every input port, whose minimum delay
is 0 from the mean clock arrival, and the scan paths, which the estimate
above leaves out. Hold margins below give the counts since.

Hold margins
------------

Hold is repaired at FF after the clock tree and again at global route,
each with a margin of 10 ps over the estimated wires. Between the estimate
after the tree and the extracted design of record r06, register endpoints
within 40 ps of a miss lost 1 to 3 ps of hold slack at the 90th percentile
and 3 to 6 ps at the 95th, so 10 ps covers nearly all of them, and run r09
ended at +3.3 ps at FF. In run r15 one scan link, a QN driving the next
flop's SI with no cell between, lost over 10 ps and ended 0.6 ps short at
FF. The ECO stage on the routed design swaps cell flavours only: LVT to
SLVT for setup, and for a path under 1 ps of hold the RVT twins of its
buffers, or of the launching leaf's clock buffer, which are slower and keep
every wire. A margin of 20 ps, tried in
record r07, nearly doubled the hold buffers.

Each large class of hold buffers is removed at its cause rather than by
buffers (see Clock trees): the SRAMs are clocked early, the scan chains
follow the tree's leaves, and the gates of the input port registers are
moved up the tree. The rest are repaired with the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, about 10 to 34 ps each at FF) as well as
buffers.

==========================  ========================  ========================
Class                       Record r07, after tree    Record r08, after tree
==========================  ========================  ========================
Input port to register      7,276                     1,197
SRAM input pin              1,966                     0
Scan-in pin (shift)         7,278                     389
Register to register        1,125                     517
Between the two clocks      575                       132
Total                       18,220                    2,235
==========================  ========================  ========================

The counts are those of ``scripts/hold_buffers.tcl`` on each run's database
after the tree. Record r07 used a 20 ps margin and none of the causes above,
record r08 a 10 ps margin and all of them. Run r09, with the same causes
removed, ended routed with 50,020 placed cells, 2,506 of them hold cells
(every one an ``HB4xp67``) and 1,154 clock buffers, against the estimate of
48,000.

Area and outline
----------------

===================================  ============================================  ==========
Part                                 Basis                                         Area (um2)
===================================  ============================================  ==========
Scan flops                           7,900 x 1.35 x 0.27 (SDFHx1)                  2,880
Logic and buffers                    about 36,000 cells x 0.082 on average         3,000
Macros                               4 x 8.36 x 33.60 + 5 x 8.36 x 28.00           2,294
Total                                                                              8,170
===================================  ============================================  ==========

The flops are counted at the scan flop's size, because the swap happens after
placement and must find room where the flops stand. At 46% the core needs
8,170 / 0.46 = 17,760 um2. A 2:1 rectangle of that area is
sqrt(2 x 17,760) = 188 um by 94 um, so about 190 x 95 um.

The outline was fixed at RTL freeze (commit 47a1276) from that commit's
synthesis: 6,153.8 um2 of cells, 555.4 um2 more once every flop is a scan
flop, and 2,294.0 um2 of macros, 9,003.2 um2 in all. At 46% that needs
19,572 um2, and a 2:1 rectangle of it is 197.85 x 98.93 um. Rounded up to
whole row pairs (0.54 um) and sites (0.054 um), the core is
198.774 x 99.360 um (19,750 um2, 45.6% at the freeze). The die adds a margin
of 2.16 um on each side, a common multiple of the row height and the M4
pitch, so it is 203.094 x 103.680 um (21,057 um2). The flow holds these
figures fixed and reports the utilization that each synthesis gives in
them against 46%.

Pins
----

The north edge carries 194 request pins, 1,026 texel pins and 274 result
pins, 1,494 in all. Spread over 190 um that is 127 nm a pin on average. The
pins alternate between two layers, so each layer has a pin about every
254 nm, which is five M5 tracks (48 nm) or four M7 tracks (64 nm). The groups
then span about 25 um (request), 33 um per texel bank, and 35 um (result).
The exact pitch follows the cache's pin file with the outline.

The west edge carries 106 AXI4-Lite pins, two clocks, two resets and 33 scan
pins, 143 in all.

North band routing
------------------

The gather's two transposes carry 576 bits per mip level from the texel
positions to the bit slices, and 576 bits back from the slices to the taps.
At an average run of a third of a level's 65 um width, that is about
4 x 576 x 22 um = 51 mm, plus about 8 mm of index fanout, so about 60 mm of
horizontal wire (an estimate). M4 and M6 give 20.8 + 15.6 = 36.4 tracks per
um. Over the 35 x 190 um band that is 242 mm, of which about two thirds,
160 mm, is usable after straps and vias.

Stage depths
------------

At SS a stage has 889 ps less 27 ps of uncertainty, about 80 ps of
clock-to-output and 40 ps of setup, and 5% OCV on the rest, which leaves
about 700 ps for logic and wire. A port path has the part of the period that
its budget leaves inside the block.

========================================  ==============  ==============================
Path                                      Available       Expected need (estimate)
========================================  ==============  ==============================
Gather select, with wire                  700 ps          350 ps
Compare-and-select, 32-bit segmented      700 ps          350 ps
SRAM read to a register                   700 ps          240 ps read, select and wire
Register to SRAM input                    700 ps          four hold buffers, 95 um wire
Request port to input register            889 - 356 ps    port buffer, short wire
Texel port to input register              889 - 400 ps    port buffer, short wire
Output register to result port            889 - 444 ps    clock-to-output, port buffer
========================================  ==============  ==============================

The SRAM read takes 218 ps in the typical-only view, 240 ps with its 10%
derate, and its inputs need 55 ps of setup and hold with the derate. These
figures are estimates.

Latency
-------

The pipeline takes 9 cycles from the edge that accepts the last texel word to
the result on the port: the texel input register, key map, gather, three
reduction levels, result assembly, FIFO write and FIFO read, and the output
register. The bound is 12, which leaves three cycles for a split gather.

Power and IR drop
-----------------

The macros count as the specification's assumption of 1.5 mW per 128x64 and
1.0 mW per 64x64 macro, 4 x 1.5 + 5 x 1.0 = 11 mW, which stands for each
macro's whole power. The kit's Liberty view charges 1.345 pJ on both edges
of both macro clocks, which is 4 x 1.345 pJ / 0.889 ns = 6 mW a macro, and
128.9 uW of leakage, and sign-off adds the assumed macro power on top of
Liberty. The flow therefore gives sign-off a run-time copy of each macro's
Liberty without internal power and without leakage, outside the
repository. The logic was estimated at about 19 mW at TT, so the block was
to draw about 30 mW, or 43 mA at 0.7 V. These power figures are estimates.

The cells drew 41.7 mW in release 1.0 (runs/r12), more than twice the
estimate. The clock network took 9.3 mW and the flops 15.1 mW, 12.2 mW of
it internal power on the clock pins. Release 1.1 cuts the clock network by
building its leaves for their loads (see Clock trees) and makes the scan
flops RVT, whose clock energy is about 5% lower. The crossbar's key and
select nets, which carry most of the repair buffers, are set by the RTL
and stay as they are.

The static IR drop limit is 3% of 0.7 V, 21 mV on each of VDD and VSS, from
the M9 supply pins inward. The grid over both macro rows is sized and checked
for the assumed macro power. In the chip, the drop of the upper grid adds to
this share.

Cell thresholds
---------------

LVT is the default. The scan flops are RVT, and repair swaps a flop on a
critical path to a faster flavour. SLVT is used only where repair needs it,
and stays at most 28% of cells, because the GPU's leakage budget is set per
texture unit.

Verification
============

A Python reference model writes the testbench's stimulus and expected results.
The testbench compares every result bit for bit. Its twelve runs cover a
sustained workload, random stalls, output drops and release, every format's
edge values, POLICY, single-level mode, reserved formats, register writes in
mid-traffic and each reset alone. The workload run gives the sustained
throughput (1,000 quads per kilocycle for 32-bit formats and 500 for RGBA16
FP16 at four lanes) and the largest latency, and provides the activity for
the power check. The Design review lists which run covers each finding.

Mutants
-------

Sign-off draws 30 mutants from the whole RTL and 20 from the control logic,
the same ones each run. The bench catches 27 of the 30 and all 20. No run of
the bench can catch the three survivors, since none of them changes what the
ports show within a bounded run:

===  ======================================================  ==========================================================
No.  Change                                                  Why no test sees it
===  ======================================================  ==========================================================
19   bit 9 of the high-half identity key at texel position   The bit is 1 only in the minimum key 0xFFFF, which becomes
     6 stuck at 0, in the NaN substitution                   0xFDFF. No FP16 value has a key above 0xFC00 (+infinity),
                                                             and a channel with no usable value returns the border
                                                             value, so 0xFDFF never reaches the result.
21   the low-half clock-gate enable of result group 0 held   The low half then also loads in idle cycles. Every quad
     on whenever the beat is 0                               loads its own beat 0 before the result is written to the
                                                             output FIFO, so ``res_data`` cannot change.
29   bit 19 of the upper part of the FLAG_PIXELS counter     The change shows only once the counter passes 2^27, about
     stuck at 0                                              33.5 million cycles of four flagged pixels a cycle, and no
                                                             register write presets a counter in release 1.1. Release
                                                             1.2's counter writes reach it (see Release 1.2).
===  ======================================================  ==========================================================

Trial cases for 19 and 21 (NaN taps at positions 6 and 22 beside +infinity
and the largest finite values in every format, and 37 stall and reset
sequences with gaps between the two RGBA16 beats) passed under each mutant,
as the table predicts. The reasons are argued from the specification and
those trials; no formal proof was run.

Release 1.2: writable counters
==============================

Release 1.2 lets a write load any of the six counters, byte by byte under
the strobes, on the first core_clk edge after the write edge, as the
Interface specification, Counters, describes. It is a functional ECO on
release 1.1's routed database. The RTL, testbench, cases, constraints and
flow of release 1.1 stay as they are, and ``make`` still builds release 1.1.

Function
--------

The AXI slave decodes the six counter words and answers a counter write
OKAY. It raises the same one-axi_clk-cycle request to the counters that a
COUNTER_CLEAR write raises (``clear_request``, whose name is kept), and
passes the held write address, data and strobes along with it. The counters
act on the request's first core_clk edge, found as in release 1.1 by
comparing it with its value one core_clk edge earlier (``clear_seen``, which
has no reset). On that load edge the counter takes the written bytes over
its count with the pending event (so an event of the write edge counts and
is then overwritten), and its two clock gates open. The event of the load
edge is dropped on the edge after it, when it would be counted, because
masking it on the load edge itself would split the register that release
1.1's synthesis shares between the three result events. The patch adds no
register and no clock gate: the patched synthesis has the same 7,619 flops
and 37 clock gates.

The load crosses from axi_clk to core_clk as COUNTER_CLEAR does: the two
clocks are related with a fixed phase, so ``clear_request`` and the held
address, data and strobe registers reach the counters as synchronous paths
timed within one core period, and the sign-off's crossings check takes them
as such. The data and strobe registers hold their values for the whole
request, since the slave accepts no new write until the response is taken.

The ECO
-------

``make eco-layout`` runs the ECO from release 1.1's final database
(``build/tfu/final.odb``) to a GDS, in these stages:

#. ``eco-src`` copies the RTL, testbench, model and cases to
   ``build/eco/src`` and applies ``eco/patches/*.patch``.
#. ``eco-synth`` synthesizes the patched RTL with release 1.1's synthesis
   settings (``build/eco/synth.v``, the sign-off's ``files.synth``).
#. ``eco-patch`` (``eco/delta_patch.py``) builds the patch logic on release
   1.1's netlist. ``eco/delta.v`` describes it in RTL terms, as functions of
   release 1.1's register outputs, ports and the nets that already reach the
   rewired pins (a counter register's old next value, a clock gate's old
   enable, the old read data). It is mapped with release 1.1's synthesis
   cells, and its outputs take over 192 counter register inputs, the 12
   counter clock-gate enables, the 32 read-data register inputs, the write
   response and the request register's input. The old next values and
   enables each pass through one more gate, so their paths keep almost all
   of their slack. One release 1.1 net changes its fanout: the request
   register's inverted output no longer feeds the clear logic, which now
   sees only requests for COUNTER_CLEAR. The stage applies the same edits to
   release 1.1's synthesized netlist and compares the result with the
   patched RTL's synthesis (``build/eco/synth.v``, the sign-off's
   ``files.synth``): both are simulated with the same 4,096 random values on
   their ports and register outputs at every register input, clock-gate
   enable and output port, and every such endpoint of the patched modules
   whose logic cone is mapped differently is proved equal by Yosys
   (``miter -equiv`` and ``sat``), one small file each, because random
   values miss a change that needs many conditions at once. Any difference
   stops the stage. ``make eco-patch-faults`` runs it on three faulty copies
   of ``eco/delta.v`` (``tests/cases/eco_delta_fault_*.patch``), each of
   which must be refused, one of them only by the prover.
   ``make eco-diff`` (``eco/netlist_patch.py``) lists the endpoints whose
   function the patched RTL changes.
#. ``eco-netlist`` (``eco/eco_netlist.tcl``) applies the edit list to the
   database. Each new cell goes to the mean of its nets' centres. A release
   1.1 net whose new loads lie more than 15 um from its driver gets a buffer
   beside the driver that takes them, so that release 1.1's own paths on it
   do not slow down. The new cells are legalized with a free site on either
   side and every start cell locked. The stage removes the wires of the
   changed nets, routes them globally and repairs slew, setup and hold on
   placement parasitics, with every start cell and start net held, so that
   only new cells are sized and buffered. The rewired registers and clock
   gates may change only in flavour. The stage stops if any start cell
   moved.
#. ``eco-route`` routes the changed nets and nothing else. The installed
   detailed router loads no regular wire of a net that it does not route,
   so it would reroute every net (run r18). The stage therefore writes the
   full DEF (``eco/eco_route_def.tcl``) and routes in a scratch session
   from it (``eco/eco_route_nets.tcl``), in which every net that keeps its
   wires is made special, with each segment, via and patch copied as a
   fixed box. For the global route those nets are also typed as supplies,
   because the global router counts no capacity for a special signal net.
   The detailed route uses the flow's own settings and must end with no
   violation. A new cell stands in a site that was fill in release 1.1,
   under held M2 wires, so the nets whose M1 or M2 wires or vias pass over
   a new cell lose their wires and are routed too; without that the route
   stalled near 300 violations on pins that it could not reach (run r19). ``eco/route_splice.py`` splices the routed nets into the full
   DEF, ``eco/eco_route_db.tcl`` builds the database from it, fills the rows
   and connects the supplies, and the stage fails unless every held net's
   DEF entry, every special net, pin, row, track and non-default rule, and
   the object counts equal the input's. The held clock nets lose their
   non-default spacing rule in the scratch session, so a new wire can pass a
   clock wire at the normal spacing: ``eco/ndr_spacing.py``
   (``make eco-ndr-spacing``) counted 870 such places in release 1.2's run
   r20, against 34 in release 1.1. With ``ECO_NDR_GUARD=1`` the stage puts
   an obstruction over every held wire of a net with a non-default rule
   from M3 up, grown by the rule's extra spacing and cut back 2 um round
   every signal port's pin, so new wires keep the rule's spacing (run r21).
   Release 1.2 was built and released with ``ECO_NDR_GUARD=0``, which stays
   the default until a release run is made with the guard.
#. ``eco-final`` runs release 1.1's own timing ECO stage (``flow/eco.tcl``
   and ``flow/eco_apply.tcl``: flavour swaps on the extracted wires), the
   flow's final report and GDS, and the final and typical reports.

``signoff/tfu_eco.toml`` signs the result off with the same locked limits,
the patched RTL and bench, and a ``[frozen]`` table against release 1.1's
final database, whose goals on added, removed and moved cells and rerouted
nets were set from the edit list before the first ECO run.
