Hold buffers removed at their causes
====================================

``make signoff`` ran from a clean clone of commit ebdfde5 in an empty build
folder on 8 threads. Before the clock-tree stage the clone was brought to
commit a6e3ddc, which changes only ``flow/post_cts.tcl`` (a clock buffer
without an output net stopped the gate pass), and before the ECO stage to
d66dbea, which changes only the ECO's trigger and where its settings live.
The inputs of synthesis, floorplan and placement are the same files in all
three commits.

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
