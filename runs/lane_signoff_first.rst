==============================
First whole sign-off, the lane
==============================

We ran ``signoff run`` on the second routed lane (runs/first_route.rst), in
both modes at every corner. The layout and netlist were those of the flow in
commit 2de9c00. The RTL was the one before 6614a85. It ended in SIGNOFF FAIL
with 23 checks passed and four failed.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    9 of 10 items passed
   PASS  equiv        5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 22 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  mutants      1 of 2 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL (not signed off): 23 passed; failed: mutants, gatesim, crossings, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / FF
     - +15.6 / +196.9 ps
   * - Hold slack, worst (func and shift, FF)
     - +8.4 ps
   * - ``core_clk`` latency and skew
     - 350 ps, 27 ps
   * - Placed cells, utilization
     - 48,602, 71%
   * - Power (bench workload, typical corner)
     - 3.7 mW
   * - Static IR drop
     - 0.75% (5.3 mV), limit 1%
   * - ``bench_lane_accept_pct``, ``bench_hist_free_cycles``
     - 100, 13

Causes and what followed:

* gatesim: every gate-level run, on the synthesized and the routed netlist,
  stopped on an assertion in the top's reciprocal (the lane is tested where
  it stands, inside the top's bench). It had no reset qualification and fired
  in the first core cycles from a random start. Commit 6614a85 removed it
  and its twin. Bench runs from three random starts then passed
  ``min_resets`` and ``backpressure``. Gate-level runs were not repeated.
* crossings: the raw resets clear the lane-ready flag and its arming flop,
  and the reset scheme wants a first stage that feeds one flop only. These
  are status flops whose output is read through synchronizers, so the lane's
  configuration now lists them with the scheme "other" and that reason, and
  the crossings check passed (11 of 11) on the same layout.
* mutants: 20 of 30 caught over all modules (bar 85%). The survivors (deskew
  pointer compare, bin saturation, the CRC check's MARK decode, and others)
  stand in signoff/pending until the bench gets directed tests.
* record: there is no runs/signoff.csv yet. A run with ``--record`` must be
  made outside CI.
