===========================================
First clock trees and routes, lane and top
===========================================

These runs took both levels from placement through the clock tree, global
and detailed route, fill and GDS. From the clock tree on, each stage times
the slow and fast corners in the functional and the shift mode. The top ran
on the routed lane's abstract and on timing views written from it, one
corner a session.

Lane, first route
=================

The first routed lane met setup at both corners and had no router
violation, but it missed hold in two places.

The flow's own final report read a hold miss of 36 ps at the slow corner
from ``phy_type[*]`` into ``u_phy_rx.rx_type[*]``. The port budgets count
from the register nearest the mean clock arrival, chosen when the
constraints are read. The stages before routing read them on estimated
wires, and their hold repair saw the inputs as met. We now extract after
detailed routing, read the constraints again and repair hold with an
incremental route. Sign-off picks its reference register on its own
extraction, so its hold at these ports differed from the flow's, and it
did not flag them.

Sign-off flagged the shift mode instead: 44 endpoints missed hold by up to
104 ps, mostly the handshake toggles into the ring node's synchronizers,
and 22 pins on repair buffers had 325 ps of slew against 320. The flow had
timed the functional mode alone, where ``scan_en`` is held at 0. The clock
tree and later stages now load the shift constraints as a second mode, and
repair slew with a 10% margin. Hold repair then padded the synchronizers'
D pins in the shift mode as well, and could not close them. In the shift
mode every flop takes SI, so those D pins capture nothing, and the shift
constraints now exclude their hold. Four inputs that the functional mode
holds at a constant (``scan_clk``, ``scan_in[1]`` to ``scan_in[3]``) had no
port buffer, and now get one.

.. list-table::
   :header-rows: 1

   * - Lane
     - First route
     - Second route
   * - Setup slack, slow (ps)
     - +27.3
     - +42.0
   * - Hold slack, worst mode and corner (ps)
     - -103.8 (shift)
     - -5.2 (flow), met at sign-off
   * - Hold buffers
     - 584
     - 5,376
   * - Cell area (um2)
     - 7,413
     - 7,570
   * - Utilization
     - 70%
     - 71%
   * - Global route overflow, last round (tracks)
     - 5
     - 5
   * - Router violations
     - 0
     - 0
   * - Sign-off slack and electrical
     - fail
     - pass

The second route is what the top now uses. Its clock tree gives
``core_clk`` 56 to 330 ps from the lane pin, with the registers within 77
ps of each other by the timer, derates included. ``lane_rclk`` reaches its
registers 133 to 380 ps after the port, 72 ps apart with derates, about 60
without. The hold buffers of the shift mode cost 2% of utilization.

Top, first route
================

Two faults stopped the first top run.

Two calibration SRAMs were hung on a leaf of the ``ring_clk`` tree, the
nearest register leaf to their clock pins, and the read paths missed setup
by 515 ps. The clock tree stage now accepts only a leaf that grew from the
SRAM's own clock net through buffers and inverters.

Detailed route stopped on 2,106 block pins that had no access
point. The lanes stood at the plan's x positions and the SRAMs on the row
grid, so their M3, M5 and M4 pins fell between the top's tracks. Lanes now
start on a 0.432 um grid (the M3 and M5 pitches and the site) and SRAMs on
a 2.16 um grid (the M4 pitch and the row height).

The top's tree balances its own registers to the lanes' registers, taking
the insertion delay from the lane view: the top's flops see ``core_clk``
about 330 ps after the lanes' pins. Hold repair then inserted over 8,000
buffers at the top, most of them at the receive registers behind the
lanes' outputs and at the PHY inputs into the lanes.

Top, second route
=================

With both faults mended the top routed with no router violation, after a
global route that ended with one track of overflow.

.. list-table::
   :header-rows: 1

   * - Top
     - Clock tree
     - Global route
     - Final
   * - Setup slack, slow (ps)
     - +5.8
     - +8.6
     - +32.9
   * - Hold slack, worst (ps)
     - -12.0
     - -379
     - -35.0 (fast)
   * - Design area with macros (um2)
     - 105,954
     - 106,823
     - 106,898
   * - Utilization
     - 55%
     - 56%
     - 56%

The global route's hold figure came from a scene that neither the slow
functional nor the slow shift timing showed, and we did not trace it
further; the repair after detailed routing cleared it. In the flow's final
timing, 196 endpoints missed hold at the fast corner,
all of them write data and addresses into the SRAMs, which ask for 50 ps.
The repair after detailed routing works on estimated wires once the
incremental route has begun, and the extracted wires were up to 35 ps
faster. The top now keeps a hold margin of 25 ps. The 24 reset pins of
the lanes were unconstrained endpoints, since the lane's view has no check
there; the top's constraints now bound the wire up to them, as they do
from the reset ports.

Top, third route
================

With the wider margin the top's worst hold at the fast corner rose from
-35.0 to -21.9 ps, for about 26,700 hold buffers in all and 0.6% more area
(107,575 um2 with macros, 56%). Setup was +33.2 ps at the slow corner, and
the router again left no violation. The misses that remain are 134
endpoints, all of them data and address pins of the SRAMs, in both modes.
Their 50 ps of hold is that of a typical view, and the repair does not
close it in the 10.8 um channel in front of the pins. The lanes' reset
pins still count as unconstrained endpoints: a maximum delay to a pin of a
block without a check there does not make that pin an endpoint.

Checks of the flow
==================

The final stage writes lists for the flow's own checks
(``make flow-checks-LEVEL``): endpoints without constraints, constraints
that match nothing, macros off the core or the grid, supply pins without a
net, nets without wire, router violations, and endpoints with negative
slack that ``signoff/pending`` does not list. On the placed lane with a
constraint file that named a missing port and pin, and with faults written
into its lists, each check failed; on the routed lane all pass but the
slack check, which lists the few picoseconds of fast-corner hold that the
flow's own timing still reads on scan inputs.

The routed lane's netlist is equivalent to its RTL (``make
equivalence-tofd_lane``), with ``scan_en`` held at 0 and the scan outputs left
out.
