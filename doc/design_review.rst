=============
Design review
=============

The plan was reviewed before any design work by independent reviewers who
had no part in it and were given only the requirements and the plan. Each
hunted one kind of fault (ordinary operation, limits with errors and mode
changes, and the budgets) by working concrete cases through the plan and
recomputing its figures. No flow was run. Findings R1 to R12 come from that
review, and cases C1 to C3 were found after it. The plan was fixed for each
of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 32-bit quads at one a cycle with ``res_ready`` low for 20 cycles left
       about 20 results in the output FIFO. Reads and writes then ran at one a
       cycle, so the backlog never drained and every later quad took about 29
       cycles.
     - Serious
     - ``tex_ready`` also waits until the quads ahead of a new one are few
       enough for it to reach the port within 12 cycles (the backlog rule).
     - ``test=release``
   * - R2
     - With SRAM reads decided from registers alone, a two-entry head buffer
       ran empty every third cycle and gave 667 quads per 1,000 cycles. The
       output side had the same shape under a one-cycle ``res_ready`` drop.
     - Serious
     - Three head buffer entries and skid entries after the output FIFO, with
       every read decided from registers. No port input reaches an SRAM pin
       in the cycle it arrives.
     - ``test=workload``, ``test=drops``
   * - R3
     - The kit's macro Liberty charges 1.345 pJ on both edges of both macro
       clocks, about 6 mW a macro, and sign-off adds the assumed macro power
       on top. The macros would count about 66 mW instead of 11 mW.
     - Serious
     - The assumed 1.5 and 1.0 mW stand for each macro's whole power. Sign-off
       reads a run-time copy of the macro Liberty without internal power, and
       the documents mark macro power as an assumption.
     - Sign-off power and IR checks, with the run record in runs/
   * - R4
     - A single-level quad with usable level-0 taps, level-1 valid bits set
       and level 1 not resident returned the border on every pixel under
       STRICT.
     - Serious
     - Only effective taps (valid, and on level 0 or outside single-level
       mode) count for POLICY and the usable masks. The flag and counters are
       given for all four POLICY values.
     - ``test=single``, ``test=policy``
   * - R5
     - An R32 FP32 border pixel with a nonzero BORDER_MIN_HI had two readings
       of its upper 32 bits.
     - Minor
     - A 32-bit format uses border bits 31:0 and leaves result bits 63:32
       zero.
     - ``test=policy``
   * - R6
     - An R32 FP32 pixel whose four resident taps were all NaN returned the
       border without its flag, because the flag was fixed at intake.
     - Minor
     - The flag is decided at result assembly from the channels that ended
       empty and from POLICY, and the counters follow it.
     - ``test=formats``
   * - R7
     - A request offered between the edge that sampled ``core_rst_n`` low and
       the edge that cleared the block was accepted and lost. The AXI readies
       had the same window.
     - Minor
     - The ready and valid output registers are also cleared by the reset
       port, so they fall with the first edge that samples it low and rise
       only after the logic leaves reset.
     - ``test=core_reset``, ``test=axi_reset``
   * - R8
     - A BORDER_MAX update written LO then HI let maximum quads accepted
       between the two writes capture new R and G with old B and A.
     - Minor
     - A LO write is held in a shadow register and takes effect with the HI
       write.
     - ``test=axi``
   * - R9
     - The number of texel words for a quad of reserved format or with no
       usable tap was not agreed with the cache. One word too few or too many
       shifts every later quad.
     - Minor
     - The Interface specification, Texel words, states one word for every
       quad and two for RGBA16 FP16, including such quads.
     - ``test=reserved``
   * - R10
     - Three lanes were excluded without a reason. With the per-quad pass
       sequencer they would give half a quad a cycle, not three quarters.
     - Minor
     - None in the design. LANES is 2 or 4, and the Specification and plan,
       Data flow, gives the reason (a second texel register and a cross-quad
       scheduler). The plan is
       reopened if synthesis asks for three.
     - Synthesis record in runs/
   * - R11
     - The 274 result pins span about 35 um of the north edge, while five
       output FIFO macros with pin channels need about 67 um.
     - Minor
     - The floorplan gives the real spans. The output row runs from the east
       corner under bank 3 as well, and the level-1 trees and the result
       assembly stay north of it.
     - ``scripts/check_floorplan.py`` in CI, and the first global route
   * - R12
     - 1,152 sixteen-to-one selects, 28 compare-and-select units and about
       2,600 hold buffers on SRAM inputs give more than the 40,000 placed
       cells planned.
     - Minor
     - The plan derives 41,000 to 47,500 placed cells against the estimate
       of 48,000, and the outline is fixed at RTL freeze from the synthesized
       netlist with scan flops.
     - Synthesis record in runs/
   * - C1
     - The plan gave no figure for the skew between the ``core_clk`` and
       ``axi_aclk`` pins, although every path between the two clocks is timed
       as synchronous within one core period.
     - Serious
     - The integration requirements limit the pin-to-pin skew to +/-30 ps,
       and the SDC adds 30 ps to the uncertainty between the two clocks.
     - The SDC's clock section and the sign-off timing check
   * - C2
     - The output FIFO's read-ahead lands a read two edges after its
       decision, so it needs three registers after the SRAM (two skid entries
       and the output register), and the head buffer three entries, not two.
     - Serious
     - Fixed in the Specification and plan, Flow control.
     - ``test=workload``, ``test=drops``
   * - C3
     - The edge from which a border or POLICY write applies to requests was
       undefined, so a request accepted near the write had no defined
       outcome.
     - Minor
     - A write takes effect on its write edge, and ``axi_bvalid`` rises right
       after it. The request intake samples on the edge that accepts the
       request, so a request on the write edge sees the old value.
     - ``test=axi``

Review of the writable counters (release 1.2)
=============================================

Before the RTL patch of release 1.2 was written, one further reviewer, who
had no part in the design, was given the requirements, the plan and the
change (counter writes that load the counter under the strobes on the first
core_clk edge after the write edge), and worked concrete cases across the
load's crossing from axi_clk, the counters' clock-gate enables, reset, the
read path and the response. No flow was run. The reviewer's answers on
the open points of the change (the load edge, the merge of a pending event
with the written bytes, the all-strobes-low write, the outcome of every
meeting) were taken over into the Interface specification, Counters and
Requests that meet. Its findings, with their fixes and tests:

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - No.
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The load acts on the first core_clk edge of the two-cycle request
       from axi_clk, found by comparing the request with its value one
       core_clk edge earlier (``clear_seen``). If that register were reset
       by the core reset, a write whose load edge fell on R0 would load
       again on R1.
     - Serious
     - None needed: ``clear_seen`` has no reset in release 1.1 already, and
       the patch keeps it so, with a comment giving the reason.
     - ``test=core_reset +then=counter_reset``, reset 3 (load edge on R0).
       A copy of the patched RTL with a reset on ``clear_seen`` failed it
       (read A5A50003 where 0 was expected).
   * - E2
     - A counter write whose load edge falls on E1 to R0 of a core reset
       answers OKAY but is lost. The reviewer proposed SLVERR for it.
     - Minor
     - Declined. The AXI slave is not in reset, and no response of the
       slave depends on the core domain, so the response stays OKAY. The
       Interface specification states that the load is lost, as a
       COUNTER_CLEAR write's clear is lost in the same window.
     - ``test=core_reset +then=counter_reset``, resets 2 and 3
   * - E3
     - The load adds paths from the write data, strobe and address
       registers of the AXI slave to every counter register and to the
       counters' clock-gate enables. These are new hold paths between the
       two clocks, which the ECO has to repair without moving release 1.1's
       cells.
     - Minor
     - The ECO repairs hold on the changed nets on global-route parasitics,
       with 10 ps of margin as release 1.1's flow keeps, and its timing stage
       on the extracted wires then swaps flavours as in release 1.1. The
       added delay cells are counted in the ECO's ``cells_added`` goal.
     - Sign-off timing of the ECO's database (hold at FF, SS and TT in
       both modes)
