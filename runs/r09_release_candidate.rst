Skew, port window and the ECO stage
===================================

``make signoff`` ran from a clean clone of commit c52c126 in an empty build
folder on 8 threads. Before the ECO stage the clone was brought to commit
c1a2045 and ``make signoff`` was started again from there, so that the ECO
ran with the committed Makefile and settings. Commits after c52c126 change
only the ECO stage and the documents, so every stage before it had the same
inputs.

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
The ECO stage found the same setup miss as record r08 on the extracted
design and repaired it::

    eco: before the ECO: slow setup -24.5 ps hold 15.6 ps, fast setup 106.0 ps hold 3.3 ps, 0 slew or capacitance misses
    [INFO RSZ-0094] Found 73 endpoints with setup violations.
    [INFO RSZ-0051] Resized 37 instances: 1 up, 0 up match, 0 down, 36 VT
    [INFO RSZ-0043] Swapped pins on 26 instances.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: round 1 placed 41 new or resized cells
    eco: round 1 unrouted 130 changed nets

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
   * - After the ECO, extracted
     - @@ECO@@
     - @@ECO@@
     - @@ECO@@
     - @@ECO@@

Global route used 26.6% of the tracks with no overflow.
