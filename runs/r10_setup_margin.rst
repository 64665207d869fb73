Setup at its cause, and the early leaves
========================================

``make signoff`` ran once, uninterrupted, from a clean clone of commit
f8d878f in an empty build folder on 8 threads (started 04:09, sign-off
ended 06:00). ``make own-checks`` ran afterwards on the same build, since
``make signoff`` stops at a failed sign-off.

Changes against record r09, all made before routing:

- The gate of the result output register (``out_fifo.output_gate``, 276
  registers) gets delay cells until its mean is 5 ps after the core_clk
  mean, within the 20 ps late bound. In r09 these registers sat 12.8 ps
  before the mean, the reset paths into them missed setup by 12.3 ps, and
  their own output paths had 125 ps to spare.
- Setup repair after the tree and at global route keeps 30 ps
  (``SETUP_SLACK_MARGIN``), for the 25 ps that the extracted reset paths of
  r09 lost against global route's estimate.
- Registers more than 15 ps before the core_clk mean get a delay cell ahead
  of their clock pins, one per leaf net (``TFU_LEAF_EARLY_PS``).

After the tree::

    post_cts: out_fifo.output_gate.gate, 276 registers, clocked late by 1 delay cells, +10.4 to +18.0 ps from the mean (+14.8 mean)
    post_cts: 1 registers on clknet_4_14_0_gather.tap_clock -39.5 to -39.5 ps from the mean, delayed by BUFx4_ASAP7_75t_L, now -12.2 to -12.2 ps
    post_cts: delayed 261 of the registers more than 15 ps before the core_clk mean, 31 delay cells
    [INFO RSZ-0046] Found 2341 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2485 hold buffers.

Hold buffers after the tree by class (``scripts/hold_buffers.tcl`` on
``4_cts.odb``): input port to register 1,260, SRAM input pins 0, scan-in
398, register to register 668, between the two clocks 159; 2,485 in all
(r08 after the tree: 2,235).

Detailed routing ended with 0 violations. The ECO stage found nothing to
swap::

    eco: before the ECO: slow setup 19.2 ps hold 19.8 ps, fast setup 127.1 ps hold 2.0 ps, 25 slew or capacitance misses
    eco: setup met, no swaps
    eco: 25 slew or capacitance misses, which swaps cannot mend

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Placed cells (hold buffers)
     - core_clk skew at SS, FF
   * - After the tree, estimated
     - +30.1 ps
     - +0.9 ps
     - 50,000 (2,485)
     - 37.3 ps, 26.6 ps
   * - Global route, estimated
     - +30.0 ps
     - +10.0 ps
     - 50,068 (2,517)
     - 40.2 ps, 28.9 ps
   * - Routed, extracted (flow)
     - +19.2 ps
     - +2.0 ps
     - 50,068 (2,517)
     -
   * - Sign-off, and ``check_clock_tree.tcl``
     - +24.1 ps
     - +2.0 ps
     - 50,068
     - 40.6 ps, 30.5 ps

Global route used 26.58% of the tracks with no overflow.

Sign-off
--------

``make signoff`` (``signoff run signoff/tfu.toml``)::

    FAIL  electrical   11 of 13 items passed, 198 s
            fail slew/func/FF: 25 pins over; worst _69680_/A1 0.3311 ns (at most 0.32), _69687_/A1 0.3311 ns (at most 0.32)
            fail slew/shift/FF: 25 pins over; worst _69680_/A1 0.3311 ns (at most 0.32), _69687_/A1 0.3311 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 202 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.024101, recorded as -0.012313 (within 0.0178)
    figures: ... cell_area_um2=7321.6 wire_length_um=4.4204e+05 power_mw=52.609 period_ns=0.889 setup_slack_ns=0.024101 hold_slack_ns=0.001999 ...
    SIGNOFF FAIL tfu (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is met at every corner in both modes. The worst ``func`` path at SS
is still ``core_rst_n`` to ``out_fifo.res_data[172]``, now at +24.1 ps
(r09: -12.3 ps); hold is +2.0 ps at FF, from ``reduce.pair_carry[70]`` to
``tex_intake.carry[11]``. The record check compares with the r09 figures of
``runs/signoff.csv`` and fails on the changed setup figure, as it must
until the next ``--record``.

The slew miss is one net. All 25 pins are loads of ``net7442``, the
80-load net of ``place7443`` (BUFx10) on ``tex_intake.texel_single``'s
fanout, spread over 38 um. Its driver's output slew is 11.8 ps; at the far
loads it is 322 to 331 ps after 107 ps of wire delay at FF. Global route's
estimate, read on the same global-route database (``estimate_parasitics
-global_routing``), put those pins at 245.6 ps, inside the 256 ps that the
20% slew margin allows, so the repair left the net alone. The extracted
wire is 1.35 times the estimate. The ECO can only swap flavours, which
cannot split a net.

Own checks
----------

``make own-checks`` passed: floorplan, utilization, SLVT share 0.46% of
50,068 cells, scan shift (16 chains, 7,619 flops), four-state (no unknown in
1,026 samples), and ``check_clock_tree.tcl``::

      clock    corner   pins      min     mean      max     skew
      core_clk slow     7336    352.1    372.5    392.7     40.6
      core_clk fast     7336    198.2    212.7    228.7     30.5
      axi_clk  slow      283    374.8    388.0    395.3     20.5
      axi_clk  fast      283    213.0    221.2    226.2     13.2
    PASS  slow corner: axi_clk mean less core_clk mean 15.5 ps (limit +/-30 ps)
    PASS  fast corner: axi_clk mean less core_clk mean 8.6 ps (limit +/-30 ps)

The core_clk skew fell from 53.0 to 40.6 ps at SS and from 38.2 to 30.5 ps
at FF, against the plan's 40 and 23 ps. Port registers lay within -16.1 to
+16.5 ps of the mean.

Next
----

The repair at global route, the last one that can add buffers, keeps a 40%
slew margin (``TFU_GRT_SLEW_MARGIN``, ``flow/pre_grt.tcl``). On this run's
global-route database (4 threads) that repair found 351 slew violations and
put 559 buffers on 301 nets, and the estimate after it gave +30.6 ps of setup
and +10.0 ps of hold. Record r11 is the
clean run with it.
