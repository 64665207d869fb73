========================
Interface specification
========================

Fanon-TFU takes quads (four pixels each) from the texture address unit and
texel words from the L1 texture cache, and returns for each quad one result
that holds the componentwise minimum or maximum of each pixel's footprint
taps. An AXI4-Lite slave holds the border values, the residency policy and
the event counters. This document gives everything that you can see at the
ports and registers of the top module ``tfu``, and is the reference for the
testbench.

Conventions
===========

An edge is a rising edge of core_clk unless it is called an axi_clk edge. Every
axi_clk edge is also a core_clk edge. A transfer takes place on an edge at
which its valid and ready are both high, and that edge accepts it. The usual
valid/ready rules apply to every interface: a valid, once raised, stays high
with its data unchanged until the transfer. A cycle is the time between two
core_clk edges. "The value just before an edge" is the value held in the cycle
that the edge ends.

Ports
=====

The parameter ``LANES`` is 4 by default and may be set to 2.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low
   * - ``axi_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, core_clk divided by two, 1,778 ps
   * - ``axi_aresetn``
     - in
     - 1
     - axi_clk
     - synchronous reset of the AXI domain, active low
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - request valid
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - request ready
   * - ``req_data``
     - in
     - 192
     - core_clk
     - request word
   * - ``tex_valid``
     - in
     - 1
     - core_clk
     - texel word valid
   * - ``tex_ready``
     - out
     - 1
     - core_clk
     - texel word ready
   * - ``tex_data``
     - in
     - 1024
     - core_clk
     - texel word, bank b in bits 256b+255 to 256b
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - result valid
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - result ready
   * - ``res_data``
     - out
     - 272
     - core_clk
     - result word
   * - ``axi_awvalid``
     - in
     - 1
     - axi_clk
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - axi_clk
     - write address ready
   * - ``axi_awaddr``
     - in
     - 12
     - axi_clk
     - write address
   * - ``axi_wvalid``
     - in
     - 1
     - axi_clk
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - axi_clk
     - write data ready
   * - ``axi_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - axi_clk
     - write byte strobes
   * - ``axi_bvalid``
     - out
     - 1
     - axi_clk
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - axi_clk
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - axi_clk
     - write response
   * - ``axi_arvalid``
     - in
     - 1
     - axi_clk
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - axi_clk
     - read address ready
   * - ``axi_araddr``
     - in
     - 12
     - axi_clk
     - read address
   * - ``axi_rvalid``
     - out
     - 1
     - axi_clk
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - axi_clk
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - axi_clk
     - read response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

The AXI4-Lite slave has no protection ports. Every ready, valid and data
output comes straight from a flop. ``scan_out`` is low in the RTL. After scan
insertion it carries the last flop of each chain, so its value in functional
mode has no meaning and must not be checked.

Requests
========

A quad is four pixels, p = 0 to 3. Each pixel has four taps on each of two
mip levels, l = 0 and 1, and tap k = 8p + 4l + t with t = 0 to 3 is tap t of
pixel p on level l.

==============  ===========  =================================================
Bits            Field        Content
==============  ===========  =================================================
127:0           index        tap k's position within its level in bits 4k+3:4k
159:128         valid        bit 128+k set when tap k is valid
167:160         resident     bit 160+2p+l set when level l of pixel p is resident
170:168         format       format code, see Formats and keys
171             mode         0 minimum, 1 maximum
172             single       1 for single-level mode, level-1 taps ignored
179:173         reserved     ignored
191:180         tag          returned with the result
==============  ===========  =================================================

``req_ready`` is high while the block can take another request. It takes at
least 128 requests ahead of their texel words. On the edge that accepts a
request the block also samples the border value of the request's mode and
POLICY (see When a write takes effect).

Texel words
===========

A texel word holds 32 positions of 32 bits. Position n is
``tex_data[32n+31:32n]``. Positions 0 to 15 belong to level 0 (banks 0 and
1) and positions 16 to 31 to level 1 (banks 2 and 3). A tap on level l with
index i reads position 16l + i.

The cache returns texel words in request order. It returns exactly one word
for every quad and two words for format 6 (beat 0, then beat 1, as
consecutive texel transfers). This holds for every quad, including quads with
a reserved format and quads with no usable tap. The block matches words to
requests by count alone, so a missing or extra word puts every later quad on
the wrong texels and cannot be detected.

For format 6, beat 0 carries R in bits 15:0 and G in bits 31:16 of each
position, and beat 1 carries B and A in the same places.

``tex_ready`` is low until the quad's request has been accepted and its
control is ready inside the block, for both beats of format 6. A quad's first
texel word is accepted on the fourth edge after the edge that accepts its
request at the earliest. ``tex_ready`` is also held low by the backlog rule
(see Flow control, latency and throughput), and at two lanes in every second
cycle of a word.

Formats and keys
================

Channel c of width w occupies bits wc+w-1:wc of a 32-bit texel, and the same
bits of the 32-bit half of the result that its beat fills.

======  =============  =================================  =======================
Code    Format         Channels in a texel                Result bits per pixel
======  =============  =================================  =======================
0       RGBA8 UNORM    R 7:0, G 15:8, B 23:16, A 31:24    31:0
1       RGBA8 SNORM    as format 0                        31:0
2       RG16 UNORM     R 15:0, G 31:16                    31:0
3       RG16 FP16      R 15:0, G 31:16                    31:0
4       R32 FP32       R 31:0                             31:0
5       R32 UINT       R 31:0                             31:0
6       RGBA16 FP16    beat 0 R, G, beat 1 B, A           63:0
7       reserved       as format 5                        31:0
======  =============  =================================  =======================

For every format except 6, result bits 63:32 of each pixel are zero. For
format 6, beat 0 fills bits 31:0 (R in 15:0, G in 31:16) and beat 1 fills
bits 63:32 (B in 47:32, A in 63:48). Format 7 is processed exactly as
format 5 and counted in ERRORS.

Each channel value v is mapped to a key, and the minimum or maximum is taken
over the keys as unsigned numbers, per channel. The result channel is the
inverse key of the winner. Nothing is rounded.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Formats
     - Key of v
     - Value of key k
   * - 0, 2, 5, 7
     - v
     - k
   * - 1
     - v with bit 7 inverted
     - k with bit 7 inverted
   * - 3, 4, 6 (float)
     - v with its sign bit set when that bit is 0, and every bit of v
       inverted when it is 1
     - k with its sign bit cleared when that bit is 1, and every bit of k
       inverted when it is 0

So -0 orders below +0, infinities order at the ends, and denormals are
compared by their bits. A float channel is NaN when its exponent is all ones
and its mantissa is not zero. Formats 0, 1, 2, 5 and 7 have no NaN.

Taps
====

A tap is effective when it is valid and is on level 0 or its quad is not in
single-level mode. POLICY and every rule below look at effective taps only,
so in single-level mode the level-1 taps are ignored whatever their valid and
residency bits say.

Pixel p has a non-resident tap when one of its effective taps is on a level
that is not resident for p. A tap is usable when it is effective, its level is
resident for its pixel, and POLICY.STRICT is 0 or its pixel has no
non-resident tap.

A channel of a usable tap whose value is NaN is unusable for that channel
alone. Unusable taps and channels do not take part in the reduction (the
block gives them the identity key, all ones for a minimum and all zeros for a
maximum). A channel of a pixel is empty when none of the pixel's taps is
usable in that channel.

Results
=======

Results leave in request order, one per quad.

============  =======  ============================================
Bits          Field    Content
============  =======  ============================================
64p+63:64p    pixel p  result pixel p, see Formats and keys
259:256       flag     bit 256+p set when pixel p is flagged
271:260       tag      the request's tag
============  =======  ============================================

A channel of a pixel is the inverse key of the reduced key or, when the
channel is empty, the border value's channel. The border value is BORDER_MIN
for mode 0 and BORDER_MAX for mode 1, as sampled when the request was
accepted. It is 64 bits, {HI, LO}, and its channels sit at the same bits as
the result pixel's. A 32-bit format uses border bits 31:0 only, and its result
bits 63:32 stay zero, border pixels included.

A pixel is flagged when every one of its channels is empty (over both beats
for format 6), or when it has a non-resident tap and POLICY.STRICT or
POLICY.FLAG_ANY is set. A pixel whose taps are all NaN is therefore flagged
and returns the border value.

POLICY changes only pixels that have a non-resident tap.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 30 16 15 15

   * - POLICY
     - STRICT
     - FLAG_ANY
     - Value of a pixel with a non-resident tap
     - Flag
     - BORDER_PIXELS
     - FLAG_PIXELS
   * - 0
     - 0
     - 0
     - the non-resident taps are dropped, the value comes from the rest
     - set only if every channel is empty
     - +1 if a channel is empty
     - +1 if flagged
   * - 1
     - 1
     - 0
     - border value in every channel
     - set
     - +1
     - +1
   * - 2
     - 0
     - 1
     - the non-resident taps are dropped, the value comes from the rest
     - set
     - +1 if a channel is empty
     - +1
   * - 3
     - 1
     - 1
     - border value in every channel
     - set
     - +1
     - +1

A pixel without a non-resident tap is reduced over its usable taps under
every POLICY value. It is flagged only when every channel is empty, and
counts in BORDER_PIXELS when a channel is empty.

Flow control, latency and throughput
====================================

From the texel port to the result port the block never stalls. It holds a
backlog rule instead: ``tex_ready`` stays low unless a new quad would reach
the result port within 12 cycles of its last texel word if ``res_ready`` stays
high. After a stall of ``res_ready`` the block therefore takes no texel word
until the results waiting ahead have drained far enough.

The latency of a quad is the count of cycles from the edge that accepts its
last texel word to the first cycle in which its result is on the port.

===============================================  ==========  ==========
Figure                                           LANES = 4   LANES = 2
===============================================  ==========  ==========
Latency with no result waiting ahead             9           10
Latency bound                                    12          12
32-bit formats, quads per 1,000 cycles           1,000       500
Format 6, quads per 1,000 cycles                 500         250
===============================================  ==========  ==========

The latency bound holds for every quad for which ``res_ready`` is high in
every cycle from the edge that accepts its last texel word until its result
is accepted. The latency with no result waiting ahead holds for every quad
for which ``res_ready`` has been high in every cycle since the last edge after
which every quad with all its texel words accepted had its result accepted.
The throughput holds with requests and texel words offered in every cycle and
``res_ready`` held high. A stream that mixes formats takes one texel word a
cycle at four lanes and one every two cycles at two lanes. The workload run
measures the throughput as 1,000 x (results - 1) / (cycles from the first
result to the last).

Registers
=========

Address bits 1:0 are ignored, and bits 11:2 select the register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 22 36

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x54465500 + LANES
     - 0x54465504 at four lanes
   * - 0x010
     - BORDER_MIN_LO
     - RW
     - 0, AXI reset
     - border value for mode 0, bits 31:0
   * - 0x014
     - BORDER_MIN_HI
     - RW
     - 0, AXI reset
     - border value for mode 0, bits 63:32
   * - 0x018
     - BORDER_MAX_LO
     - RW
     - 0, AXI reset
     - border value for mode 1, bits 31:0
   * - 0x01C
     - BORDER_MAX_HI
     - RW
     - 0, AXI reset
     - border value for mode 1, bits 63:32
   * - 0x020
     - POLICY
     - RW
     - 0, AXI reset
     - bit 0 STRICT, bit 1 FLAG_ANY, bits 31:2 read 0
   * - 0x030
     - QUADS_IN
     - RW
     - 0, core reset
     - accepted requests
   * - 0x034
     - QUADS_OUT
     - RW
     - 0, core reset
     - accepted results
   * - 0x038
     - BORDER_PIXELS
     - RW
     - 0, core reset
     - pixels of accepted results with a channel from the border
   * - 0x03C
     - FLAG_PIXELS
     - RW
     - 0, core reset
     - flagged pixels of accepted results
   * - 0x040
     - STALL_CYCLES
     - RW
     - 0, core reset
     - cycles with ``res_valid`` high and ``res_ready`` low
   * - 0x044
     - ERRORS
     - RW
     - 0, core reset
     - accepted requests of format 7
   * - 0x04C
     - COUNTER_CLEAR
     - WO
     -
     - writing 1 to bit 0 clears every counter, reads 0

Border values
   A write to a LO register goes to that border's shadow register, with the
   strobes applied to the shadow. A write to a HI register writes the HI half
   (with its strobes) and copies the shadow into the LO half, so both halves
   take effect together. Each border has its own shadow. Reading a LO
   register returns the LO half in force, and the shadow cannot be read. The
   shadows reset to zero with the AXI domain, so a HI write always commits the
   last LO value written (zero if none). A HI write with all strobes low
   commits the shadow alone.

POLICY
   Strobe 0 writes bits 1:0. Bits 31:2 are ignored on write.

Counters
   The six counters are 32 bits wide, wrap, and run on core_clk. An event
   counts on the edge of its transfer. STALL_CYCLES counts on the edge that
   ends the stalled cycle. BORDER_PIXELS and FLAG_PIXELS add 0 to 4 for one
   result. A read returns the counter's value just before the edge that
   accepts the read address, so events on that edge are not included.

   A write loads the counter with the write data, byte by byte under the
   strobes, on the first core_clk edge after the write edge (the load edge).
   A byte whose strobe is low keeps the value that the counter has just
   after the write edge, events on the write edge included. A write with
   every strobe low answers OKAY and has no effect. In release 1.1 the
   counters were read-only, and a write to one answered SLVERR.

COUNTER_CLEAR
   A write clears the counters when ``axi_wstrb[0]`` and ``axi_wdata[0]`` are
   both 1. Any other write to it answers OKAY and does nothing.

AXI4-Lite behaviour
===================

The slave takes one outstanding write and one outstanding read, and the read
and write channels run independently.

Write
   ``axi_awready`` is high while the slave holds no write address and no
   write response is pending, and ``axi_wready`` likewise for write data. The
   address and data may arrive in either order or together. The write is
   performed on the axi_clk edge on which the slave has both, which is the
   edge that accepts the later of the two (the write edge). ``axi_bvalid``
   rises right after the write edge with ``axi_bresp``. ``axi_awready`` and
   ``axi_wready`` stay low from the write edge until the response is accepted
   and rise right after it, so one write takes at least two axi_clk cycles.

Read
   ``axi_arready`` is high while no read response is pending.
   ``axi_rdata`` and ``axi_rresp`` are loaded on the edge that accepts the
   read address, from the register values just before that edge.
   ``axi_rvalid`` rises right after that edge and stays high until the
   response is accepted. ``axi_arready`` is low from the address edge until
   right after the response is accepted.

Responses
   ==============================================  ============  ===========
   Access                                          Response      Read data
   ==============================================  ============  ===========
   read or write of a mapped register              OKAY (2'b00)  value
   read of COUNTER_CLEAR                           OKAY          0
   write to ID                                     SLVERR        no effect
   read or write of any other offset               SLVERR        0
   ==============================================  ============  ===========

   A write that answers SLVERR has no effect. Strobes apply byte by byte on
   the RW registers.

When a write takes effect
=========================

A register holds its new value from the write edge on. The request intake
samples the border value and POLICY on the edge that accepts a request, from
the values just before that edge.

- A request accepted on the write edge uses the old value.
- A request accepted on any later edge uses the new value.
- ``axi_bvalid`` rises right after the write edge, so every request accepted
  after the master sees ``axi_bvalid`` uses the new value.
- A quad uses the values it sampled until its result leaves. No write changes
  a quad already accepted.

For COUNTER_CLEAR the counters read zero from the first core_clk edge after
the write edge (the clear edge) on. Events on the write edge are counted and
then cleared. Events on the clear edge are lost, because the clear wins over
an increment. Events on later edges count.

A counter write works the same way on its own counter. The counter holds the
loaded value from the load edge on. An event of that counter on the write edge
is counted and then overwritten in the written bytes, an event on the load
edge is lost, and events on later edges count from the loaded value. The
other counters are not affected. A read accepted on the write edge returns the
value before the load, and a read accepted on any later axi_clk edge returns
the loaded value and the events after the load edge.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Border or POLICY write edge is the edge that accepts a request
     - The request uses the old value.
   * - Request accepted between the LO and the HI write of one border
     - The request uses the old 64-bit value. It never sees half of the new
       one.
   * - LO writes of BORDER_MIN and BORDER_MAX interleaved before their HI
       writes
     - Each border commits its own shadow.
   * - Read of a LO register between its LO and HI writes
     - Returns the LO half in force (the old one).
   * - Read and write of one register, the read address accepted on the
       write edge
     - The read returns the old value.
   * - Read address accepted on an axi_clk edge after the write edge
     - The read returns the new value.
   * - COUNTER_CLEAR against an increment on the write edge
     - The event counts and is then cleared.
   * - COUNTER_CLEAR against an increment on the clear edge
     - The event is lost.
   * - Read of a counter accepted on the write edge of COUNTER_CLEAR
     - Returns the value before the clear.
   * - Read of a counter accepted on the next axi_clk edge after the write
       edge of COUNTER_CLEAR
     - Returns 0.
   * - Counter write against an event of that counter on the write edge
     - The event counts. On the load edge the written bytes take the write
       data, and the other bytes keep the value with the event.
   * - Counter write against an event of that counter on the load edge
     - The event is lost.
   * - Counter write against events of other counters on the write or load
       edge
     - They count as usual.
   * - Read of a counter accepted on the write edge of a write to it
     - Returns the value before the load.
   * - Read of a counter accepted on the next axi_clk edge after the write
       edge of a write to it
     - Returns the loaded value. An event on the load edge is not in it.
   * - Counter write with some strobes low on a running counter
     - The written bytes take the write data. The others keep the value just
       after the write edge, so a carry out of a written byte into them on the
       write edge stays, and none follows on the load edge. Events after the
       load edge count from the merged value.
   * - Counter write with every strobe low
     - Answers OKAY and has no effect. Events on the load edge count.
   * - Counter write whose load edge is E0 of a core reset
     - The counter is loaded on E0 and cleared from E1.
   * - Counter write whose load edge is E1 to R0 of a core reset
     - Answers OKAY. The load is lost and the counter reads zero.
   * - Counter write whose load edge is R1 or later
     - The counter is loaded as usual.
   * - Counter write whose write edge is E0 of an AXI reset
     - Discarded, as every write on E0. No load follows.
   * - Counter write whose write edge is the last axi_clk edge before E0 of
       an AXI reset
     - The counter is loaded on the load edge, which comes before E0. The
       response completes on E0 if the master accepts it there, and is
       dropped otherwise.
   * - Counter event on the edge that accepts a read of that counter
     - Not in this read. The next read includes it.
   * - Events of several counters on one edge
     - Each counter counts its own event.
   * - Texel word offered before its request is accepted
     - ``tex_ready`` stays low and the cache holds the word.
   * - Write and read both outstanding
     - They proceed independently, and each response follows its own
       accepting edge as given under AXI4-Lite behaviour.
   * - Transfer on the edge that first samples a reset low, or in the first
       cycle after a reset ends
     - See Resets.

Resets
======

Both resets are synchronous and active low. ``core_rst_n`` is sampled on
core_clk edges and ``axi_aresetn`` on axi_clk edges. A reset must stay low
for at least two cycles of its clock. For one domain, name E0 the first edge
of its clock that samples its reset port low, E1 the next edge, and R0 the
first edge that samples the port high again, then R1 and R2 the edges after
R0.

=================  ============================================================
Edge               What happens in the domain
=================  ============================================================
E0                 The ready and valid outputs of the domain fall right after
                   E0. The logic still runs on this edge.
E1 to R0           The logic is cleared on every edge, and the data outputs
                   are zero right after E1.
R1                 The logic runs again. ``req_ready`` (core) or
                   ``axi_awready``, ``axi_wready`` and ``axi_arready`` (AXI)
                   are high right after R1, unless R1 is E0 of a new reset.
                   No ready or valid output rises earlier.
R2                 The earliest edge that can accept a transfer.
=================  ============================================================

No port accepts a transfer while the logic behind it is in reset. A transfer
accepted on E0 is completed on the bus. A request or texel word accepted on
E0 is discarded, as is an AXI4-Lite address or data transfer, and a result
accepted on E0 counts as delivered. A master
that raises its valid in the first cycle after the reset port rises keeps it
high until the ready rises, and the transfer is accepted on R2 or later and
handled normally.

Core reset alone
   ``req_ready``, ``tex_ready`` and ``res_valid`` fall right after E0. Both
   FIFOs and the pipeline are emptied, every quad not yet delivered is
   dropped, and the counters clear. ``res_data`` is zero from right after E1
   until the first result after the reset. The AXI registers keep their
   values and the AXI slave keeps working. Border and POLICY writes take
   effect as usual, a counter read accepted after E1 returns zero until an
   event counts again or a write loads the counter, and counter and
   COUNTER_CLEAR writes answer OKAY. A counter write whose load edge falls on
   E1 to R0 is lost. The address unit and the L1 cache must be
   reset together with the core domain.

AXI reset alone
   ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
   ``axi_rvalid`` fall right after E0, and an outstanding transaction is
   dropped without a response. An address or data transfer accepted on E0 is
   discarded, so a write whose write edge is E0 has no effect. The border values, their shadows and
   POLICY are zero from right after E1. ``axi_rdata``, ``axi_rresp`` and
   ``axi_bresp`` are zero from right after E1 until the next response. A request accepted on a core_clk
   edge up to and including E1 samples the values just before its edge as
   usual. A request accepted after E1 uses zero until a new write takes
   effect. The counters are not affected and quads keep flowing.

Both resets
   Each domain behaves as above on its own edges. The order in which the two
   resets are released is free.

Data outputs between transfers
==============================

``res_data``, ``axi_rdata``, ``axi_rresp`` and ``axi_bresp`` are loaded only
when a new transfer is presented, that is when the valid rises or a new item
follows a transfer on the same edge. While their valid is low they hold the
last value, which is zero after a reset. You can therefore check them in
every cycle.

Modes
=====

In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1, both
clocks run at a period of 10 ns or longer, and both resets are held high.
There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on
core_clk and chain 15 is on axi_clk.

Timing at the ports
===================

Budgets count from the mean arrival of the clock at the block's registers,
with a minimum of 0 ps, and the registers on port paths receive the clock
within 30 ps of that mean. Each interface has the same budget in both
directions.

=====================================  =========  ============================
Ports                                  Clock      Input and output delay, max
=====================================  =========  ============================
``req_*``                              core_clk   356 ps
``tex_*``                              core_clk   400 ps
``res_*``                              core_clk   444 ps
``core_rst_n``                         core_clk   444 ps
``axi_*``, ``axi_aresetn`` included    axi_clk    889 ps
``scan_*``, and every port in shift                half the period
=====================================  =========  ============================

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Integration requirements
========================

- Bring ``axi_aclk`` in as core_clk divided by two, rising on every other
  rising edge of core_clk, with the two pins aligned within +/-30 ps.
- Drive ``core_rst_n`` from the core_clk domain and ``axi_aresetn`` from the
  axi_clk domain, each low for at least two cycles of its clock.
- Reset the texture address unit and the L1 texture cache together with the
  core domain.
- Return texel words in request order, one per quad and two for format 6, as
  given under Texel words.
