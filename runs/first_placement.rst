==========================================
First synthesis and placement, both levels
==========================================

This run took the RTL with six histogram engines a lane through synthesis,
floorplan, pins, power grid, global placement with the scan chains and
placement with timing repair, first the lane and then the top on the lane's
placed abstract and timing views. Timing is at the slow corner with ideal
clocks, scan flops, clock gates, 5% derates and the specification's
uncertainty. Hold, the clock trees and routing were not run. The SRAMs have
a typical view only and the top sees the lane through a view of the placed
lane, so the top's figures are estimates.

Cell counts
===========

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Synthesized area (um2)
     - SLVT share
     - Placed cells
     - Placed area (um2)
     - Utilization
   * - ``tofd_lane``
     - 40,618
     - 10,031
     - 6,045
     - 5.3%
     - 44,072
     - 6,971
     - 65%
   * - ``tofd_top`` (own logic)
     - 34,933
     - 13,003
     - 5,935
     - 3.3%
     - 50,291
     - 105,080 with macros
     - 55% with macros

The lane's core is 73.0 by 146.1 um inside a 75.2 by 148.2 um outline, a
little more than the plan's 66 by 132 um, which assumed four engines. Its
placed cells, taps and repair buffers fill 65% of the rows. Scan flops add
731 um2 to the synthesized area of the lane, and the repair another 3%,
which the floorplan's growth allowance of 1.03 took in. Eight lanes and the
top come to about 403,000 placed cells, against the requirements' estimate
of 334,000 for four engines a lane.

Timing
======

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Limit (ps)
   * - ``tofd_lane``
     - +23.3
     - 0
     - -33
   * - ``tofd_top``
     - +28.5
     - 0
     - -33

Both levels meet the limit of 5% of the core period, so no RTL stage is too
long at this point. The tightest stages, which the clock tree's skew will
eat into first:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - +23.3
     - ``u_phase_unit.g_step[4].u_step.out_z``
     - ``u_phase_unit.g_step[5].u_step.out_z`` (one CORDIC step)
   * - +24.5
     - ``u_phase_unit.g_step[1].u_step.out_y``
     - ``u_phase_unit.g_step[2].u_step.out_x``
   * - +30.3
     - ``u_event_decode.hits``
     - ``g_engine[3].u_hist_engine.g_bin[36].u_bin.count`` (bin add)
   * - +28.5
     - ``u_tracker.u_update.u_reciprocal.start_divisor_q``
     - ``u_tracker.u_update.u_reciprocal.g_step[0].g_carry.remainder_q``
   * - +29.3
     - ``u_top_regs.result_count[2]``
     - ``u_top_regs.result_count[31]`` (32-bit counter)

The clock muxes come out of synthesis as RVT logic cells (OA222x2), and
the floorplan now swaps each for its LVT twin. The figures above are from
the run with that swap. The run before it gave +26.6 and +41.0 ps; we have
not separated the swap's share from the change that any new lane view
brings to the top's placement.

Two earlier constraint sets failed here. With the scan inputs timed in the
functional mode, the paths from the top's scan inputs to each lane's first
scan flop missed by up to 129 ps at the top, and the test clock at the clock
muxes got clock-gating checks against the functional clocks. Both are now
held low by case analysis in the functional mode. A run of the same inputs
twice gave the same databases, byte for byte.

Sign-off's early checks (constraints, exceptions, taps) passed on the lane.
The top passed them but for the scan outputs' budget in the functional mode,
which its configuration gives as 300 ps where the constraints leave 100.
