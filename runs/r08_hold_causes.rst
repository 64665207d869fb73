Hold buffers removed at their causes
====================================

``make signoff`` ran from a clean clone of commit ebdfde5 in an empty build
folder on 8 threads. Before the clock-tree stage the clone was brought to
commit a6e3ddc, which changes only ``flow/post_cts.tcl`` (a clock buffer
without an output net stopped the gate pass), and before the ECO stage to
cc97a2c, which changes only the ECO. The inputs of synthesis, floorplan and
placement are the same files in all three commits. The run was stopped in
the ECO's detailed routing, because record r09 needed the memory.

Changes against record r07, each at the cause that record r07 found:

- The SRAM clock pins hang on the register tree 100 ps before the register
  mean at SS.
- The scan chains are ordered again after the tree, by clock leaf.
- Hold repair may use the LVT delay cells ``HB1xp67`` to ``HB4xp67``.
- Clock gates of input port registers, and late gates, move up the tree
  within 25 ps of the mean.
- The hold margin is 10 ps, and every ``repair_design`` keeps a 20% slew and
  capacitance margin, once more after hold repair.
- The ECO stage runs on the routed database.

After the tree::

    post_cts: req_intake.request_gate.gate, 251 registers (249 on input ports), up 1 levels, -24.6 to -12.9 ps from the mean
    post_cts: fakeregfile_128x64 macros -106.2 ps from the core_clk mean at the slow corner, 2 delay buffers from delaynet_23_core_clk
    post_cts: fakeregfile_64x64 macros -104.5 ps from the core_clk mean at the slow corner, 0 delay buffers from delaynet_8_core_clk
    [INFO RSZ-0046] Found 2082 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2235 hold buffers.

Hold buffers by class after the tree (``scripts/hold_buffers.tcl``,
estimated wires):

.. list-table::
   :header-rows: 1

   * - Class
     - Record r07
     - Record r08
   * - Input port to register
     - 7,276
     - 1,197
   * - SRAM input pin
     - 1,966
     - 0
   * - Scan-in pin (shift)
     - 7,278
     - 389
   * - Register to register, one clock
     - 1,125
     - 517
   * - Between core_clk and axi_clk
     - 575
     - 132
   * - Total
     - 18,220
     - 2,235

Two side effects showed at global route. The core_clk skew at SS rose from
61.8 ps (record r07) to 78.8 ps, because the key-map gate's 1,333
registers, the earliest of the tree, were not touched while late gates
moved up. The request gate, moved to 24.6 ps before the mean at the tree,
stood 32.2 ps before it at global route, outside the 30 ps window of the
Interface specification though inside sign-off's 44.5 ps. Record r09 delays
early gates and keeps every move 20 ps from the mean.

Routed and extracted
--------------------

Detailed routing ended with 0 violations after 57 minutes (peak 20.9 GB).
The first ECO stopped at once on a crash of OpenSTA's fanout check::

    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, ...)

No Liberty file or SDC of the block sets a fanout limit, so the ECO's
trigger now counts slew and capacitance only. Run again from the routed
database, it read::

    eco: before the ECO: slow setup -27.9 ps hold 17.6 ps, fast setup 105.2 ps hold 4.4 ps, 0 slew or capacitance misses

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (estimated)
     - Routed (extracted)
   * - Setup WNS at SS
     - +2.4 ps
     - -27.9 ps (TNS -1,233.7 ps)
   * - Hold WNS at FF
     - +8.3 ps
     - +4.4 ps
   * - Placed cells, hold buffers
     - 49,847, 2,333
     - 49,847, 2,333
   * - core_clk skew at SS
     - 78.8 ps
     - 67.8 ps
   * - Port registers from the mean at SS
     - -32.2 ps
     - -33.7 ps
   * - Slew and capacitance misses
     - not counted
     - 0

The setup misses are all on ``core_rst_n`` to the output register
``out_fifo.res_data``::

    444.0  834.1 v input external delay
     49.5 1050.3 v place8616/Y (BUFx24_ASAP7_75t_L)     89 loads, 67.8 fF
    145.7 1195.9 v _74051_/Y (OA211x2_ASAP7_75t_L)
                    -27.9   slack (VIOLATED)

The reset has 445 ps inside the block, and the 89-load net of its last
buffer took 30 ps more on the extracted wires than on the estimates. This is
what the ECO stage is for. The ECO of this run repaired setup after hold;
record r09's repairs setup first, with a 5 ps margin, and then hold.
