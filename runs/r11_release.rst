Slew margin at global route, and the release run
================================================

``make signoff`` ran once, uninterrupted, from a clean clone of commit
669bd27 in an empty build folder on 8 threads. Later commits change only
documents, run records and ``runs/signoff.csv``. Afterwards, on the same
build: ``make own-checks``, ``signoff run signoff/tfu.toml --record``,
``make views`` with ``make check-views``, and, with the recorded
``runs/signoff.csv`` committed, ``signoff run signoff/tfu.toml --release``.

Change against record r10: the repair at global route keeps a 40% slew
margin (``TFU_GRT_SLEW_MARGIN``, ``flow/pre_grt.tcl``) in place of 20%, for
the 80-load net whose extracted slew at FF was 1.35 times global route's
estimate in r10. Every stage before global route had the same inputs as in
r10 and gave the same figures (50,068 cells after the tree's repair, setup
+30.1 ps, hold +0.9 ps, estimated).

At global route::

    pre_grt: slew margin of 40% for the repair at global route
    [INFO RSZ-0034] Found 351 slew violations.
    [INFO RSZ-0039] Resized 70 instances.
    [INFO RSZ-0038] Inserted 559 buffers in 301 nets.
    [INFO RSZ-0094] Found 75 endpoints with setup violations.
    [INFO RSZ-0046] Found 36 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.

Global route used 26.58% of the tracks with no overflow. Detailed routing
ended with 0 violations. The ECO stage found nothing to do::

    eco: before the ECO: slow setup 29.1 ps hold 19.6 ps, fast setup 160.5 ps hold 2.9 ps, 0 slew or capacitance misses
    eco: setup met, no swaps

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
     - +30.6 ps
     - +10.0 ps
     - 50,604 (2,524)
     - 40.2 ps, 28.9 ps
   * - Routed, extracted (flow)
     - +29.1 ps
     - +2.9 ps
     - 50,604 (2,524)
     -
   * - Sign-off, and ``check_clock_tree.tcl``
     - +34.5 ps
     - +2.9 ps
     - 50,604
     - 41.2 ps, 30.4 ps

Hold buffers on the final database by class (``scripts/hold_buffers.tcl``
with the flow's extracted SPEF): input port to register 1,260, SRAM input
pins 0, scan-in 408, register to register 696, between the two clocks 160;
2,524 in all, every one an HB4xp67.

Sign-off
--------

``make signoff`` (``signoff run signoff/tfu.toml``)::

    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        36 of 36 items passed, 194 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.034464, recorded as -0.012313 (within 0.0178)
    figures: ... cell_area_um2=7365.8 wire_length_um=4.4236e+05 power_mw=52.719 period_ns=0.889 setup_slack_ns=0.034464 hold_slack_ns=0.002893 ...
    SIGNOFF FAIL tfu (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed. ``record`` compared the run with the
figures of record r09, which ``runs/signoff.csv`` still held, and setup had
moved from -12.3 to +34.5 ps.

``signoff run signoff/tfu.toml --record`` on the same database::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7365.8 wire_length_um=4.4236e+05 power_mw=52.719 period_ns=0.889 setup_slack_ns=0.034464 hold_slack_ns=0.002893 ...
    SIGNOFF PASS tfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tfu.toml --release``, with the recorded
``runs/signoff.csv`` committed (commit 58bba94)::

    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7365.8 wire_length_um=4.4236e+05 power_mw=52.719 period_ns=0.889 setup_slack_ns=0.034464 hold_slack_ns=0.002893 ...
    SIGNOFF PASS tfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the sign-off run: setup +34.5 ps at SS, +118.9 ps at TT,
+161.1 ps at FF in ``func``, +4,229.0 ps at SS in ``shift``; hold +16.2 ps
at SS, +13.0 ps at TT, +2.9 ps at FF in both modes; worst slew 255.0 ps
against 320 ps; clock slew 37.5 ps at TT; port registers within 16.3 ps of
the core_clk mean and 13.5 ps of the axi_clk mean at SS; power 52.7 mW at TT
on the workload (12.8 mW macros, 1.2 mW leakage); IR drop VDD 2.31%
(16.2 mV), VSS 1.84% (12.8 mV); DRC (the deck on 47 of the die's 231 windows, as the command chooses),
LVS and routing clean; coverage 100% of
318 lines and 160 branches; mutants 27 of 30 and 20 of 20; bench and
gate-level runs (the workload at 1,000 and 500 quads per kilocycle on the
final netlist) all passed. The worst ``func`` setup path is still
``core_rst_n`` to ``out_fifo.res_data[122]``; the worst hold path is
``reduce.pair_carry[70]`` to ``tex_intake.carry[11]`` (SI) at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_floorplan.py`` (placed)
     - pass, 16 chains traced
   * - ``check_utilization.py``
     - pass, 46.2% at the floorplan
   * - ``check_vt_share.py``
     - pass, SLVT 0.45% of 50,604 placed cells
   * - ``check_clock_tree.tcl``
     - pass; core_clk 373.8 ps at SS (skew 41.2), 213.6 ps at FF (skew
       30.4); axi_clk 387.9 and 221.1 ps (skew 20.3 and 13.1), +14.1 and
       +7.6 ps from core_clk's mean
   * - ``scan_shift_sim.py`` (final netlist)
     - pass, 16 chains, 7,619 flops
   * - ``four_state_sim.py`` (final netlist)
     - pass, no unknown control output in 1,026 samples
   * - ``check_views.py`` (``make views``)
     - pass, 25 of 25

The skew target of the plan (40 ps at SS, 23 ps at FF) is missed.
