=================
Integration notes
=================

tofd is delivered as one hardened top, ``tofd_top``, that contains eight copies
of the hardened lane partition ``tofd_lane`` and eight SRAM macros. The SoC
places the top as a block next to the sensor PHYs. This page gives what the
SoC needs at the boundary. The function is in :doc:`plan` and the ports and
registers in :doc:`interface`.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the top with all eight lane instances and the SRAMs
   * - LEF
     - the top's abstract, and the lane's abstract with M6 obstructed only
       outside the reserved bands
   * - Liberty
     - timing views of the lane and of the top at the SS and FF corners
   * - Netlist and SPEF
     - the routed netlists and extracted parasitics of both levels
   * - SDC
     - one file per level and mode, ``func`` and ``shift``
   * - Gray-bus table
     - skew and delay of each of the 16 Gray-coded pointer buses, from
       extracted timing

Placement and routing
=====================

The die is 695.8 x 282.2 um. The PHY pins are on the south edge, each lane's
pins under that lane, and every other pin is on the north edge. The top routes
on M1 to M7, and M8 and M9 carry power.

A third of the M6 tracks across the lane row is left to the SoC for its
sensor-control and PHY sideband wiring. The tracks form three horizontal
bands at the heights given under Floorplan in the specification, each running
the whole width of the die, and the SoC's wires leave them by the east and
west edges. Nothing of tofd enters them on M6.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 1.5 GHz
     - main clock; insertion from the pin at most 650 ps
   * - ``lane_rclk[7:0]``
     - 250 MHz +/- 300 ppm
     - from the PHYs' CDRs; frequency-locked to each other, since the sensor
       sends all lanes from one transmit clock, and asynchronous in phase to
       each other and to ``core_clk``
   * - ``ring_clk``
     - 100 MHz
     - always-on domain, asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - scan shift only

A lane clock may stop while its CDR is unlocked, also during a reset; the lane
is then taken out of service until its clock runs again. The resets
``core_rst_n``, ``ring_rst_n`` and ``lane_rst_n[7:0]`` are active low and may
be asserted and released at any time. Each must be held low for at least
64 ns, and a lane clock must run for at least 8 cycles after its reset rises
before the lane is ready.

Port timing
===========

The budgets below count from the clock's mean arrival at the port registers.
Every input is driven through a ``BUFx4_ASAP7_75t_R`` and every output loads
5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``phy_data``, ``phy_type``
     - ``lane_rclk[i]``
     - 1.4 ns
     -
   * - ``m_axis_*``
     - ``core_clk``
     - 333 ps
     - 333 ps
   * - ``ring_req_*``, ``ring_rsp_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_*``
     - ``scan_clk``, shift
     - 5 ns
     - 5 ns

Power
=====

The top's M8 and M9 meshes are fed from a staggered array of VDD and VSS bumps,
each rail's bumps about 40 um apart. tofd keeps its static drop within 2% of
the supply from the bumps; the SoC's package and bump drop is not included.
The expected power at the workload's activity is about 110 mW, an estimate
until the first power run.

Test
====

``scan_mode`` = 1 selects ``scan_clk`` on every clock and holds every reset
synchronizer released. ``scan_en`` = 1 shifts. There are 34 chains:
``scan_in[0]`` and ``scan_in[1]`` are the top's own, and chain 2 + 4i + k is
chain k of lane i (0 the lane domain, 1 the ring domain, 2 and 3 the core
domain). Every flop is on a chain, and clock gates pass the clock while
``scan_en`` is 1.
