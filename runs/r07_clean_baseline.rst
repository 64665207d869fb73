Clean baseline of the committed flow
====================================

``make signoff`` ran from a clean clone of commit 850d6fb (the flow of
record r06 with the 20 ps hold margin, the net renaming step and the full
fill list, and the outline held as fixed figures) in an empty build folder,
on 8 threads. It was stopped in the third iteration of detailed routing, 66
minutes in, to free the memory for record r08. Its figures up to global
routing are the baseline from which the hold classes below start.

Synthesis and the floorplan repeated the freeze exactly::

    core_size: standard cells 6153.8 um2, scan flops add 555.4 um2 (7619 flops)
    core_size: macros 2294.0 um2, total 9003.2 um2
    core_size: frozen core 198.774 x 99.360 um (19750.2 um2), die margin 2.16 um
    core_size: utilization 45.6% against the target of 46%

The 20 ps hold margin nearly doubled the hold buffers of record r06 (11,242
after the tree at 10 ps)::

    [INFO RSZ-0046] Found 7958 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18220 hold buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - After the tree and repair, estimated wires
     - 65,462 placed cells, 18,220 hold buffers; setup +0.8 ps at SS, hold
       +9.8 ps at FF; core_clk skew 61.8 ps at SS
   * - Global route
     - 65,836 placed cells, 18,593 hold buffers, 54.5% utilization; 0
       overflow, 28.5% of the tracks (M2 40.6%, M3 45.9%), 585 mm of wire;
       setup +0.5 ps at SS, hold +18.9 ps at FF
   * - Detailed route
     - iteration 0 in 19 minutes, iteration 1 in 24 minutes with 6,451
       violations left, iteration 2 with 5,625; stopped in iteration 3

Hold buffers by class
---------------------

``scripts/hold_buffers.tcl`` on the database after the tree, with the
flow's constraints and estimated wires:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Area (um2)
   * - Input port to register
     - 1,432
     - 7,276
     - 530.4
   * - SRAM input pin
     - 542
     - 1,966
     - 143.3
   * - Scan-in pin (shift)
     - 5,244
     - 7,278
     - 530.6
   * - Register to register, one clock
     - 1,352
     - 1,125
     - 82.0
   * - Between core_clk and axi_clk
     - 289
     - 575
     - 41.9
   * - Total
     - 8,859
     - 18,220
     - 1,328.2

Diagnosis
---------

Each class has its own cause:

- Input ports. An input's minimum delay of 0 counts from the mean clock
  arrival, the texel and request registers were clocked up to 25 ps after
  the mean, and a BUFx2 adds only 11 to 16 ps at FF, so each port took
  about five buffers.
- SRAM inputs need 50 ps of hold in their typical-only view, and the SRAMs
  were clocked at the register mean.
- Scan-in pins. A shift path has no logic, and its hold slack is the
  clock-to-output (about 28 ps at FF) less the skew between the two clock
  pins. Chains stitched by placement before the tree cross between leaves of
  the tree at most links.
- The 20 ps margin adds about one buffer to every repaired endpoint. Between
  the estimate after the tree and the extracted routed design of record r06,
  register endpoints lost 1 to 3 ps of hold slack at the 90th percentile
  and 3 to 6 ps at the 95th; the SRAM inputs lost up to 35 ps, which is why
  record r06 missed there.

The fixes are in record r08. The sign-off run and the own checks were not
reached in this run.
