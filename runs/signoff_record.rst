=====================================
Sign-off record, both levels
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
01224a8. It rebuilt both levels from synthesis to GDS, the top with its hold
ECO, then ran a whole ``signoff run`` on the lane and on the top, in both
modes at every corner, and wrote runs/signoff.csv. The RTL is the frozen one
of 7208c45. The SRAMs have typical-only views, so the top's figures that
include them are estimates.

Lane
====

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tofd_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
   * - Setup slack, worst mode and corner
     - +15.6 ps
   * - Hold slack, worst mode and corner
     - +8.4 ps
   * - Cell area, die, core
     - 7,522 um2; 11,142 um2; 10,664 um2
   * - Power, bench ``workload`` at TT
     - 3.72 mW
   * - Static IR drop
     - 0.65% on VDD, 0.75% on VSS (limit 1%)
   * - Mutants caught
     - 29 of 30; 17 of 20 in control logic
   * - Coverage
     - 98.97% of lines, 98.37% of branches
   * - Port skew at SS
     - 6.1 ps on ``core_clk`` (limit 33.4 ps), 5.9 ps on ``lane_rclk``

The lane's mutant survivors (build/signoff/tofd_lane/mutants/mutants.csv):

* 17: the lane clock mux's scan input stuck at 0. No run toggles
  ``scan_clk``, so none reaches it.
* 90: a pop while empty never sets the deskew buffer's error. The top's
  deskew control pops a lane only when its level is above 0.
* 104: CORDIC step 10's valid stuck at 1. By reasoning it changes no output,
  since the later steps recompute the result they already hold, but the
  proof did not settle it.
* 110: bit 7 of the SKP-add counter, which needs 128 adds.

Top
===

The top's figures rest on the SRAMs' typical-only views and are estimates.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        25 of 25 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        12 of 12 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          30 of 30 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tofd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Setup slack, worst mode and corner
     - +8.6 ps
   * - Hold slack, worst mode and corner
     - +2.9 ps
   * - Power, bench ``workload`` at TT
     - 88.5 mW
   * - Static IR drop
     - 1.83% on VDD, 1.73% on VSS (limit 2%), worst at calibration SRAM 2
   * - Mutants caught
     - 28 of 30; 19 of 20 in control logic
   * - Coverage
     - 98.41% of lines, 96.96% of branches

The routing check took longest (8,375 s into the run). It found router
markers, mostly end-of-line keep-out and spacing on M2 and M3, in passes
over the strip of tile 17 (x from about 311 to 393 um, over the tracker),
and passed in the end with 6 of 6 items. We have not looked into how it
settles such markers.

The top's survivors: the receive FIFO's ``entry_valid`` without its reset
(by reasoning no output changes, since the lane's ``res_valid`` is in reset
in the same cycles), bit 15 of a lane's result-drop counter, and
``packet_parser``'s ``packet_bad`` reset to 1 (read only inside a packet,
and every SOP clears it).

Own checks
==========

``make signoff`` then runs ``make -k checks`` in the clone, with the checks
of commit 01224a8, whose flat timing still took clock figures from both
edges. That step was still running when this record was written. The same
checks of commit b8f6b25 ran in the working tree on the same layouts
(runs/second_pass.rst): everything passes except flat timing, which misses
func setup by 41.0 ps at SS and shift hold by 12.0 ps at FF. So the design
is not signed off.
