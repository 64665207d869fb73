Skew, port window and the ECO stage
===================================

``make signoff`` ran from a clean clone of commit c52c126 in an empty build
folder on 8 threads. The ECO stage was changed four times while the run
stood at the routed database, and ``make signoff`` was started again from
there each time; the last start was at commit 7f1a4b5. Commits after
c52c126 change only the ECO stage, its settings and the documents, so every
stage before the ECO had the same inputs.

Changes against record r08:

- A clock gate whose earliest register is over 20 ps before the core_clk
  mean gets a delay buffer ahead of it, while its latest stays within 20 ps
  after the mean. Gate moves stop 20 ps from the mean, 10 ps inside the
  30 ps port window.
- The ECO counts slew and capacitance misses only (OpenSTA's fanout check
  crashed in record r08), repairs setup before hold, each to 5 ps, and runs
  one round.

After the tree::

    post_cts: req_intake.request_gate.gate, 251 registers (249 on input ports), up 0 levels, 0 delay buffers, -1.7 to +9.9 ps from the mean
    post_cts: tex_intake.key_gate.gate, 1333 registers (1 on input ports), up 0 levels, 1 delay buffers, -21.0 to +18.1 ps from the mean
    [INFO RSZ-0046] Found 2314 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2455 hold buffers.

Detailed routing ended with 0 violations after 62 minutes (peak 20.7 GB).
The extracted routed design missed setup as record r08's had::

    eco: before the ECO: slow setup -24.5 ps hold 15.6 ps, fast setup 106.0 ps hold 3.3 ps, 0 slew or capacitance misses

ECO attempts
------------

#. Repair with every move, the changed nets unrouted, incremental global
   route and detailed route (commit c1a2045). Setup and hold repair reached
   +5.2 and +5.1 ps with 37 resized cells, 26 pin swaps and 4 buffers, and
   130 nets were unrouted. The detailed router then routed every net again
   over the old wires::

       Completing 100% with 2373248 violations.

   It was stopped after its first iteration.
#. Threshold-voltage swaps only, inside a started and ended incremental
   global route (commit 42470be). 52 LVT cells became SLVT, setup reached
   -15.9 ps::

       [INFO RSZ-0051] Resized 52 instances: 0 up, 0 up match, 0 down, 52 VT
       [WARNING RSZ-0062] Unable to repair all setup violations.
       eco: after the swaps: slow setup -15.9 ps hold 15.6 ps, fast setup 107.2 ps hold 3.3 ps, 0 slew or capacitance misses

   Ending the global route ripped up the detailed wires of the swapped
   cells' nets, and sign-off found them open::

       fail opens: 157 of 51164 nets open: net2198 (output2199/A on M1 at 172.189 87.822 um does not reach _40565_/Y), ...
       fail SS: 157 of 51091 loaded nets have no or partial parasitics (unrouted or open?)

   The flow's final report, timed on the same open nets, read +8.6 ps.
#. The same swaps with the global route started and never ended (commit
   7f1a4b5), and a stop on any net without wires. ``repair_timing`` itself
   updates the touched nets through the global router, and the stop fired::

       Error: eco.tcl, 109 eco: 157 nets have no wires after the swaps

#. The swaps chosen by ``repair_timing`` in one session and written to a
   list, then made by ``swapMaster`` on the routed database in another
   (commit 3390f26)::

       eco: wrote 52 swaps to .../eco_swaps.txt
       eco_apply: 52 cells swapped, every net keeps its wires

   This is the database that was signed off.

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
     - +0.4 ps
     - +1.0 ps
     - 49,934 (2,455)
     - 53.4 ps, 36.0 ps
   * - Global route, estimated
     - +0.7 ps
     - +10.0 ps
     - 50,020 (2,506)
     - 55.1 ps, 34.5 ps
   * - Routed, extracted, before the ECO
     - -24.5 ps
     - +3.3 ps
     - 50,020 (2,506)
     - 53.0 ps, 38.2 ps
   * - After the ECO, extracted (flow)
     - -15.9 ps
     - +3.3 ps
     - 50,020 (2,506)
     - 53.0 ps, 38.2 ps
   * - Sign-off
     - -12.3 ps
     - +3.3 ps
     - 50,020
     - 53.0 ps, 38.2 ps (own check)

Global route used 26.6% of the tracks with no overflow.

Sign-off
--------

``signoff run signoff/tfu.toml --record`` on the final database::

    FAIL  electrical   13 of 14 items passed, 198 s
            fail pending/slew/*: nothing fails under the pending row tfu:electrical:slew/*: remove the row
    FAIL  slack        35 of 37 items passed, 200 s
            fail setup/func/SS: -0.012313 ns (at least 0), core_rst_n to out_fifo.res_data[126]$_SDFFE_PP0N_/D; 50 of 15929 endpoints miss, by 0.2598 ns in all
            fail pending/hold/*/FF: nothing fails under the pending row tfu:slack:hold/*/FF: remove the row
    figures: ... cell_area_um2=7316.1 wire_length_um=4.4201e+05 power_mw=52.522 period_ns=0.889 setup_slack_ns=-0.012313 hold_slack_ns=0.003293 ...
    SIGNOFF FAIL tfu (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two rows of record r06 that no longer fail were removed from
``signoff/pending``, and the setup miss took their place. The other 25
checks passed, among them bench and gatesim (the workload at 1,000 and 500
quads per kilocycle on the final netlist), coverage, mutants, equiv, rtl,
crossings, clocks, placement, routing, lvs, drc (47 of 231 windows), power
(52.5 mW at TT) and ir (VDD 2.30%, VSS 1.84%). The lock was not compared in
the clone, which has no locked limits beside it.

Worst setup paths, SS, from the sign-off reports: ``func`` -12.3 ps from
``core_rst_n`` to ``out_fifo.res_data[126]``, then paths from the
performance counters to ``axi_rdata`` at +33.3 ps; ``shift`` +4,236.9 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check_floorplan.py`` (placed)
     - pass, 16 chains traced, 1,494 north pins in order
   * - ``check_utilization.py``
     - pass, 46.2% at the floorplan
   * - ``check_vt_share.py``
     - pass, SLVT 0.48% of 50,020 placed cells
   * - ``check_clock_tree.tcl``
     - pass; core_clk 371.3 ps at SS (skew 53.0), 212.3 ps at FF (skew
       38.2); axi_clk 388.3 and 221.4 ps (skew 20.2 and 13.0), +17.0 and
       +9.1 ps from core_clk's mean
   * - ``scan_shift_sim.py`` (final netlist)
     - pass, 16 chains, 7,619 flops
   * - ``four_state_sim.py`` (final netlist)
     - pass, no unknown control output in 1,026 samples
   * - ``check_views.py`` (``make views``)
     - pass, 25 of 25

The skew target of the plan (40 ps at SS, 23 ps at FF) is missed.

Release run
-----------

With ``signoff/pending`` of commit 6843a3c (the setup row only),
``signoff run signoff/tfu.toml --release`` on the same database::

    FAIL  slack        35 of 36 items passed, 180 s
            fail setup/func/SS: -0.012313 ns (at least 0), core_rst_n to out_fifo.res_data[126]$_SDFFE_PP0N_/D; 50 of 15929 endpoints miss, by 0.2598 ns in all [open: ...]
    SIGNOFF FAIL tfu (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The views of ``make views`` were built from this database, and
``make check-views`` passed 25 of 25 checks.
