===========================================
First run of the project's own checks
===========================================

The scripts in checks/ ran on the routed lane (second route) and the routed
top (third route) of runs/first_route.rst, at SS and FF. Flat timing and the
core_clk skew across the hierarchy miss. Everything else passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Four-state X check, RTL and both netlists
     - pass
     - no unknown control output in 2,192 samples over 1,000 core cycles
   * - Scan shift, lane
     - pass
     - 4 chains: 813 (inverting), 130, 4,540, 4,540 flops
   * - Scan shift, top
     - pass
     - 34 chains: 12,703 (inverting), 296, and each lane's four
   * - Gray buses, 16 of them
     - pass
     - spread 3.8 ps (SS), 2.2 ps (FF); launch to first flop 87.7 ps (SS),
       44.0 ps (FF); limits 100 and 500 ps
   * - Flat timing, func
     - fail
     - setup -20.9 ps at SS, ``m_axis_tready`` into the clock gate of
       ``u_axis_out``; hold +28.6 ps (SS), +8.4 ps (FF)
   * - Flat timing, shift
     - fail
     - hold -140.9 ps (SS), -89.7 ps (FF), at the ``m_axis_tlast`` and
       ``m_axis_tvalid`` outputs and at ``desk_tick`` and ``desk_pop`` into
       ``u_lane7``
   * - ``core_clk`` tree, top pin to every register
     - fail
     - insertion 591.5 ps (limit 650) passes; skew 162.2 ps at SS (limit
       120), 99.5 ps at FF
   * - ``lane_rclk`` tree
     - pass
     - insertion 364 to 365 ps (limit 380), skew 59.1 to 59.9 ps (limit 60),
       without derates
   * - SLVT share
     - pass
     - lane 5.98%, top 2.44% (limit 25%)
   * - M6 bands
     - pass
     - lane abstract 57 M6 shapes, none in a band; routed top 29,293 M6
       wires and vias, none in a band; 12 trial nets routed straight
       through the bands with no router violation

The paths behind the misses are not traced yet. The setup miss ends at the
clock gate of the output register, whose enable comes straight from
``m_axis_tready``, and the top alone met it in the flow. The shift-mode hold
misses lie on paths that neither level sees alone: the top's outputs in
shift, and the deskew controls into the far lane. The top's tree brings
core_clk to the lanes' pins in 118 to 148 ps, so the skew across the
hierarchy depends on how the top balances its own registers against the
lanes' own insertion. These are the next work on the clock tree and the
top's shift constraints. Each check also failed on its own bad input under
tests/cases/checks (make test-checks).
