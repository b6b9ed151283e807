=================
Integration notes
=================

tofd is delivered as one hardened top, ``tofd_top``, that contains eight copies
of the hardened lane partition ``tofd_lane`` and eight SRAM macros. The SoC
places the top as a block next to the sensor PHYs, with the lanes' south edge
facing them. This page gives what the SoC needs at the boundary: pins, the M6
reservation, power, clocks, resets, port budgets and test. The function is in
:doc:`plan` and the ports and registers in :doc:`interface`.

Figures name the run that made them, by the title of its record in runs/.
Figures that include the SRAMs rest on their typical-only views and are
estimates.

Outline and pins
================

The die is 667.332 x 275.130 um. The eight lanes stand in a row along the
south edge, ``u_lane0`` in the west, each 71.604 x 141.210 um, with 8.1 um
channels and 18.9 um side margins. Lane i starts about 18.9 + 79.70 i um from
the west edge (the flow rounds it to a 0.432 um grid). The top routes signals
on M2 to M7, and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Layers
     - Pins
   * - South, under lane i
     - the middle 88% of the lane's width, about 4.5 to 70.7 um from its west
       side
     - M5
     - ``phy_data[32i+31:32i]``, ``phy_type[3i+2:3i]``, ``lane_rclk[i]``,
       ``lane_rst_n[i]``
   * - North, west
     - 10% to 38% of the die width (69.6 to 264.4 um)
     - M5 and M3
     - ``ring_clk``, ``ring_rst_n``, ``ring_req_*``, ``ring_rsp_*``
   * - North, middle
     - 40% to 60% (278.3 to 417.5 um)
     - M5 and M3
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[36:0]``, ``scan_out[36:0]``
   * - North, east
     - 62% to 90% (431.4 to 626.3 um)
     - M5 and M3
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``

The pin positions inside each span are chosen by the flow, and the top's LEF
gives them. Every input drives one port buffer placed next to its pin.

M6 reservation
==============

A third of the M6 tracks across the lane row belongs to the SoC, for its
sensor-control and PHY sideband wiring. The reservation is three horizontal
bands, each a ninth of the lane height (16.47 um, about 257 tracks at the
0.064 um M6 pitch). They run the whole width of the die, side margins and
channels included, at these heights above the die's south edge:

.. list-table::
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
   * - South
     - 29.43
     - 45.90
   * - Middle
     - 78.84
     - 95.31
   * - North
     - 128.25
     - 144.72

Inside a band tofd has no M6 shape at all: no wire, via, strap or pin. The
lane's abstract obstructs M1 to M5 over the whole lane and M6 only outside
the bands. The SoC routes its wires straight across on M6 inside a band and
leaves by the east or west edge. It must not drop vias into tofd, because
M5 and M7 below and above belong to the block.

In the run *First run of the project's own checks* the routed top had 29,293
M6 wires and vias, none in a band, and a trial route of four dummy nets per
band ran straight from the west edge to the east edge with no router
violation. The check passed again on the layouts of *Second pass: sign-off of
both levels, hold ECO, freeze*.

Power
=====

VDD and VSS reach tofd through bumps on its M9 mesh. The M8 and M9 straps
are 1.6 um wide at a 21.6 um pitch, and M7 takes the supply down to the
lanes' M6 power pins and to the SRAMs' M4 pins. The bumps are staggered so
that each rail's bumps are about 40 um apart:

.. list-table::
   :header-rows: 1

   * - Rail
     - Rows (y, um)
     - Columns (x, um)
     - Bumps
   * - VDD
     - 20 to 260, every 40
     - 9.36, 52.56, 95.76, 138.96, 182.16, 225.36, 268.56, 290.16, 333.36,
       376.56, 419.76, 462.96, 506.16, 549.36, 570.96, 614.16, 657.36
     - 119
   * - VSS
     - 40 to 240, every 40
     - 49.36, 70.96, 114.16, 157.36, 200.56, 243.76, 286.96, 330.16, 351.76,
       394.96, 438.16, 481.36, 524.56, 567.76, 589.36, 632.56
     - 96

``make bump-sources`` writes these positions from the routed top's M9
straps into the top's sign-off configuration, which feeds the IR analysis
from them. The SoC's bump map must put a bump of the right rail at each of
these points.

The 3% static drop per rail is shared between the levels, because their
drops add. 1% (7 mV at 0.7 V) belongs to the lane, from its M6 pins to its
cells, and 2% (14 mV) to the top, from the bumps to every cell, SRAM pin and
lane pin. The drop of the package and bumps is the SoC's and is not included.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``tofd_lane``
     - 1%
     - 0.32%
     - 0.38%
     - *Deskew and merge repairs*
   * - ``tofd_top``
     - 2%
     - 1.67%, estimate
     - 1.51%, estimate
     - *Deskew and merge repairs*

The top's worst point is at calibration SRAM 0. The SRAMs count 3 mW
(256x128) and 2 mW (256x64) each. At the bench workload's activity at TT,
sign-off reports 89.7 mW for the top, an estimate since it includes the
SRAMs, and 3.76 mW for the lane alone, in the same run.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.5 GHz
     - SoC PLL
   * - ``lane_rclk[7:0]``
     - 250 MHz +/- 300 ppm
     - the PHYs' CDRs, frequency-locked to each other because the sensor sends
       every lane from one transmit clock, asynchronous in phase to each other
       and to ``core_clk``
   * - ``ring_clk``
     - 100 MHz
     - SoC always-on domain, asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - test pins, shift only

Each clock path has one clock mux, which selects ``scan_clk`` while
``scan_mode`` is 1. There are no generated clocks.

The insertion delays below are from the flat timing of both routed levels in
the run *Deskew and merge repairs*.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Limits
   * - ``core_clk``, top pin to every register of both levels
     - at most 582.7 ps at SS, 358.5 ps at FF
     - 116.1 ps at SS, 72.2 ps at FF
     - 650 ps, 120 ps
   * - ``lane_rclk[i]``, lane port to its registers
     - at most 297.7 ps at SS
     - 33.4 ps
     - 380 ps, 60 ps

The SoC must match two figures. The AXI and ring budgets below count from
the top's register nearest the mean ``core_clk`` arrival of the top's own
registers, about 553 ps after the pin at SS with late derates on the
layouts of 66ece12 (on those of the run *Deskew and merge repairs*,
``core_clk`` reaches the registers of both levels between 466.6 and
582.7 ps). A buffer behind the core clock mux holds the top's registers at
the lanes' mean arrival, and flat timing of both levels meets the AXI
budgets with 3.9 ps of setup slack at SS in that run. The SoC's registers on
the AXI link must therefore be clocked close to that arrival, or the
difference comes out of the 333 ps. The PHY budget counts from the edge of
``lane_rclk[i]`` at the top's pin, on which the PHY launches: its word must
change no earlier than that edge and settle within 1.4 ns of it. The
recovered clock must be high for 40% to 60% of its period, since the lanes
capture the word on its falling edge.

A lane clock may stop while its CDR is unlocked, also through a reset. The
lane is then out of service, and the others go on. A stop without a reset
costs the lane the words sent meanwhile, and every lane hunts afterwards. So
the frame in progress and the next one can lose results on every lane, and
the stopped lane rejoins with the others at a later MARK. ``ring_clk`` must
run whenever a register access is expected to complete.

Resets
======

``core_rst_n``, ``ring_rst_n`` and ``lane_rst_n[7:0]`` are active low and
asynchronous. Each may be asserted and released at any time, alone or with
the others. Each is synchronized inside every level that it reaches, so a
domain enters reset 2 to 3 of its clock cycles after the pin falls and leaves
it 4 to 5 cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it does
   * - ``core_rst_n``
     - 64 ns
     - resets all core logic of both levels and empties every elastic
       buffer; then the tracker writes zero to all 256 words of each track
       SRAM, and ``m_axis_tvalid`` stays 0 until that sweep is done; a ring
       access to a core register meanwhile gets an error response
   * - ``lane_rst_n[i]``
     - 64 ns
     - resets lane i's input, CRC and buffer write side and flushes its
       buffers and open spots; lane i leaves the alignment and rejoins at a
       MARK that falls within the window of the running lanes; the other
       lanes go on; words that arrive meanwhile are lost and counted nowhere
   * - ``ring_rst_n``
     - 64 ns
     - resets the ring master and the ring transport; ``ring_req_ready`` is 0
       during reset, and an access in flight is lost; the datapath keeps
       running with its configuration

After ``lane_rst_n[i]`` rises, ``lane_rclk[i]`` must run for at least 8
cycles before lane i counts as ready. A lane whose clock is stopped stays
down. An answer to a ring access that was outstanding when the SoC
asserted ``ring_rst_n`` can still come on ``ring_rsp_valid`` in the 3 ring
cycles after the pin falls, and never later, so the SoC must drop any access
still unanswered after that. The specification derives the 64 ns under
Minimum reset lengths.

Port timing
===========

Each budget counts from the clock's mean arrival at the port registers.
Every input is driven through a ``BUFx4_ASAP7_75t_R`` and every output loads
5 fF. The delays are given as minimum to maximum. In ``shift`` the tester
changes the functional inputs 2.5 ns after the rising edge of ``scan_clk`` at
its pin and strobes the outputs at the falling edge. Counted from the mean
arrival at the registers, with up to 1 ns of clock insertion, the inputs then
change 1.5 to 2.5 ns after the edge, and the capture cycle takes them at D.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``func``
     - ``phy_data``, ``phy_type``
     - ``lane_rclk[i]``
     - 0 to 1.4 ns
     -
   * - ``func``
     - ``m_axis_*``
     - ``core_clk``
     - 0 to 333 ps
     - 0 to 333 ps
   * - ``func``
     - ``ring_req_*``, ``ring_rsp_*``
     - ``ring_clk``
     - 0 to 4.5 ns
     - 0 to 4.5 ns
   * - ``func``
     - ``scan_out[*]``
     - the clock of the chain's domain
     -
     - 0 to 100 ps
   * - ``shift``
     - ``scan_in[*]``, ``scan_out[*]``
     - ``scan_clk``
     - 0 to 5 ns
     - 0 to 5 ns
   * - ``shift``
     - ``phy_data``, ``phy_type``, ``m_axis_tready``, ``ring_req_*``
     - ``scan_clk``
     - 1.5 to 2.5 ns
     -
   * - ``shift``
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata``,
       ``ring_req_ready``, ``ring_rsp_*``
     - ``scan_clk``
     -
     - 0 to 5 ns

In ``func`` the scan outputs carry the last flop of each chain and the SoC
ignores them. ``func`` holds ``scan_mode`` and ``scan_en`` at 0, ``shift``
holds both at 1. The resets are not timed against a clock. The top bounds the
wire from each reset pin to the lanes' reset pins. The lane's timing view
carries a recovery check on each of its reset pins against the clock of
each synchronizer that the pin clears: ``core_clk``, ``lane_rclk`` or
``ring_clk`` in ``func``, and ``scan_clk`` in ``shift``, so that the top's
bound ends on a timed check in both modes.

Scan
====

``scan_mode`` = 1 selects ``scan_clk`` on every clock mux and holds the output
of every reset synchronizer released, and ``scan_en`` = 1 shifts. Every flop
is on a chain except the 68 listed below, no chain crosses a clock-mux branch,
and the clock gates pass the clock while ``scan_en`` is 1. There are 37
chains, all shifted by ``scan_clk``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain in function
     - Flops
   * - 0, 34, 35, 36
     - top, ``core_clk``
     - 3,322, 3,241 (inverting), 3,289 (inverting) and 3,256
   * - 1
     - top, ``ring_clk``
     - 296
   * - 2 + 4i
     - lane i, ``lane_rclk[i]``
     - 848 in 847 shift cycles
   * - 3 + 4i
     - lane i, ``ring_clk``
     - 130
   * - 4 + 4i, 5 + 4i
     - lane i, ``core_clk``
     - 4,132 and 4,115 (inverting)

An inverting chain delivers the complement of what was shifted in. The
longest chain takes 4,132 cycles, 41 us at 100 MHz. The lengths are those of
the scan shift check (``make check-scan``) on the routed layouts of the run
*Deskew and merge repairs* (runs/deskew_merge_repairs.rst), which shifted
every chain with its length and polarity. The top's core domain is split
into x strips of about equal flop counts, and the lane's into two, each
ending between clock groups, so the lengths differ a little. The flow
stitches the chains after global placement and again, leaf by leaf, once the
clock tree stands, and no chain ends on a synchronizer's first stage. The
lane's chain 2 + 4i holds the PHY registers, which capture on the falling
edge, so it shifts in one cycle less than its flop count. Every other chain
shifts in as many cycles as it has flops.

Flops on no chain
-----------------

The kit has no scan flop with an asynchronous clear, so the flops that need
one stay ``DFFASRHQNx1`` and are on no chain: eight in each lane and four at
the top, 68 in all. A lane holds 9,233 registers, of which 9,225 are on its
chains, and the top 13,408, of which 13,404 are. Each of these flops runs on
its domain's muxed clock, so ``scan_clk`` clocks it in test.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock in function
     - Cleared while low
     - Function
   * - ``u_lane*/u_lane_reset_sync.clear_stage[1:0]``
     - 2 a lane
     - ``lane_rclk[i]``
     - ``lane_rst_n[i]``
     - cleared pair of the lane domain's reset synchronizer
   * - ``u_lane*/u_core_reset_sync.clear_stage[1:0]``
     - 2 a lane
     - ``core_clk``
     - ``core_rst_n``
     - cleared pair of the lane's core reset synchronizer
   * - ``u_lane*/u_ring_reset_sync.clear_stage[1:0]``
     - 2 a lane
     - ``ring_clk``
     - ``ring_rst_n``
     - cleared pair of the lane's ring reset synchronizer
   * - ``u_lane*/u_lane_ready.armed``
     - 1 a lane
     - ``lane_rclk[i]``
     - ``lane_rst_n[i]`` or ``core_rst_n``
     - arming flop, set once the elastic buffer's write side has been seen
       in reset
   * - ``u_lane*/u_lane_ready.flag``
     - 1 a lane
     - ``lane_rclk[i]``
     - ``lane_rst_n[i]`` or ``core_rst_n``
     - lane-ready flag
   * - ``u_core_reset.clear_stage[1:0]``
     - 2
     - ``core_clk``
     - ``core_rst_n``
     - cleared pair of the top's core reset synchronizer
   * - ``u_ring_reset.clear_stage[1:0]``
     - 2
     - ``ring_clk``
     - ``ring_rst_n``
     - cleared pair of the top's ring reset synchronizer

The test program must hold every reset pin high through shift and capture.
With ``scan_mode`` at 1 the domain resets stay released whatever the pins do,
so a reset pin disturbs no flop on a chain, but a low pin clears the flops
above and changes what the flops behind them capture. Once the first load
has passed with the pins high, all 68 read 1 and keep it until a reset pin
falls: the cleared pairs after two edges of ``scan_clk``, the arming flop
one edge after a 0 has reached ``u_lane_ready.u_sync_lane.stable``, and the
flag one edge after that. The pattern generator can therefore take them as
non-scan cells that hold 1.

Ordinary patterns then miss the D and clear logic of these flops and a
stuck-at-1 fault at their outputs. What they drive is tested, because every
path out of them ends on a scan flop: each cleared pair feeds the plain pair
of its synchronizer, and the flag reaches the elastic buffer's write reset,
the flush, ``lane_up`` and the ring node only through its three
synchronizers. A pattern that pulses a reset pin low with ``scan_mode`` at 1
and then captures tests that pin's clear path. Because the synchronized
resets stay released in test, the reset branch of every register with a
synchronous reset is tested only released, and the resets are left to
functional tests with ``scan_mode`` at 0. signoff/pending carries the row
``full_scan`` for these flops.

Hand-off views
==============

``make views`` writes the hand-off views of both levels into
``build/views/tofd_lane/`` and ``build/views/tofd_top/``. Every view comes from
the level's routed database (``build/LEVEL/final.odb``, its DEF and its GDS).
Make first redoes any flow stage whose inputs differ from the checkout, so the
views always belong to the commit that ``build/views/manifest.txt`` names. The
manifest also holds a SHA-256 digest of each file, and it ends in ``-dirty``
when the checkout had uncommitted changes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - The flow's GDS merge of the final DEF with the kit's cell layouts. The
       top's file holds the eight lane instances, as placements of the routed
       ``tofd_lane`` cell, and the eight SRAM cells. The SRAM cells are empty,
       because the kit has only abstracts and timing views for
       ``fakeram_256x128`` and ``fakeram_256x64``. Their layout must come
       with the memories themselves.
   * - LEF
     - ``LEVEL.lef``
     - Our own abstract writer, not the stock one, which would close all of
       M6. The lane's abstract blocks M1 to M5 (with notches at the edge
       pins) and M6 outside the three reserved bands. The top's abstract
       blocks M1 to M8, except M6 inside the bands, which stay open across the
       whole die width as the top's routing blockages give them. M9 is blocked
       between the supply straps, which are the power pins.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - The timing-model writer on the routed database, one session per corner
       (SS, TT and FF), because a session with several corners gives the fast
       view the slow corner's delays. Inputs carry no driving cell in these
       sessions, so that the SoC's own drivers count once. The top's views
       are timed with the lane's view of the same corner. The lane's view
       is written in the functional mode, and a second session a corner in
       the shift mode gives the reset pins' checks against ``scan_clk``,
       which ``flow/recovery_arcs.py`` joins into it; every check on the
       three reset pins is written as a recovery check (Port timing).
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_logic.v``
     - Written from the routed database. ``LEVEL.v`` holds every cell.
       ``LEVEL_logic.v`` leaves out the cells without a signal pin (taps,
       fillers and decaps), for simulation and timing.
   * - SPEF
     - ``LEVEL.spef``
     - Extracted from the routed database. The kit's extraction rules hold a
       single corner, and the same file serves both timing corners.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as the timer holds them after reading
       ``constraints/``, written back by the timer. Queries are resolved to
       the names of the routed netlist.

The Gray-bus table is written by ``make doc-gray`` and is not part of this
target.

Read-back check
---------------

``make check-views`` reads the views of each level back and compares them
with the level's own netlist. A fresh session reads the abstract with the
kit's LEFs, the three timing views, the logic netlist and the constraints of
both modes. The script ``checks/views.py`` then fails on any of these:

.. list-table::
   :header-rows: 1

   * - View
     - Fault
   * - LEF, Liberty
     - a signal pin that the netlist lacks, a port without a pin, a
       direction that differs, or no supply pin in the LEF
   * - Netlist
     - a tap, filler or decap in ``LEVEL_logic.v``, or any other difference
       from ``LEVEL.v`` than those cells
   * - SPEF
     - another design name, or a net or instance that the netlist lacks
   * - SDC
     - clocks read back that differ from the clocks the file creates
   * - GDS
     - another top cell, a cell larger than the abstract, or a count of lane
       and SRAM placements other than 8, 4 and 4 at the top

``make test-check-views`` runs the check on the lane's views with the pin
``res_valid`` taken out of the abstract, and passes only when the check fails
with ``tofd_lane.lef lacks res_valid``. The check does not judge layout rules
or connectivity: the top's GDS is judged by the sign-off DRC and LVS, and the
lane's abstract and timing views by the top's sign-off, which reads them.

For the views read back on the layouts of commit fbd7081 (the run *Reset
views pass: recovery checks in both modes*), the check reported:

.. code-block:: text

   views: tofd_top.v 2266685 instances, tofd_top_logic.v 56942, 523 ports
   views: tofd_top.lef 523 signal pins and VDD, VSS; tofd_top_fast.lib 523 pins, ...
   views: tofd_top.spef 61127 nets and 56942 instances
   views: GDS tofd_top 666.468 x 274.860 um, 8 tofd_lane, 4 fakeram_256x128, 4 fakeram_256x64
   views: tofd_top views read back

Estimates and limits
--------------------

The SRAMs have a typical view only, and every timing session reads it at
each corner. Their clock pins load the top's clock tree, so the clock
latencies in ``tofd_top_slow.lib`` and ``tofd_top_fast.lib`` are estimates.
No timing path joins a port of the top to an SRAM pin, so no arc of these
views passes through an SRAM. The lane's views, the netlists, the SPEF and the
SDC do not depend on the SRAMs' timing.

No SoC-level route has been tried through the top's abstract. Its writer
takes the bands from the routed top, and stops when it does not find exactly
three full-width M6 blockages there.

The Gray-bus table, *Gray-coded pointer buses*, is part of this
documentation. It gives the arrival spread and the launch-to-synchronizer
delay of each of the 16 Gray-coded pointer buses at SS and FF, from extracted
timing of the routed layouts.

Known weaknesses
================

These stand open in :doc:`design_review` or in the list of pending sign-off
items, and matter at the boundary:

.. list-table::
   :header-rows: 1

   * - Case
     - Effect at the boundary
     - Status
   * - After a core reset during which a lane clock was stopped
     - ``EB_STATUS`` of that lane can show one stale fill value.
     - open
   * - A lane reset while a register read crosses into that lane's domain
     - not tested
     - open
   * - The lane's timing view is written in the functional mode
     - In the shift mode the top's timing, in the flow and in sign-off's top
       run, has no arc across the lanes' data and scan pins: paths into and
       out of the lanes are timed there only by flat timing of both levels.
       Only the reset pins' checks against ``scan_clk`` are joined from a
       shift-mode session. A view per mode can't be linked per timing scene,
       and a view joining all of both modes' arcs leaves each mode's checks
       unclocked in the other (runs/final_pass.rst).
     - open; flat timing passes in the shift mode
   * - The view's recovery checks on the lanes' reset pins count from the
       lane's clock pin
     - The lane's own clock insertion (about 250 ps at SS) stands in them, so
       the top's bound on its raw resets reads that much looser at the pins
       than over the whole path. Flat timing times the whole path to the
       synchronizers.
     - open; flat timing passes

What was not checked
====================

* In the shift mode the top's timing has no arc across the lanes' data and
  scan pins (above); flat timing covers them.
* The SRAMs have typical-only views, so every timing, power and IR figure of
  the top that includes them is an estimate.
* The drop in the package and bumps, crosstalk from the SoC's wires in the
  M6 bands, and any effect of the SoC's own M8 and M9 over the block were not
  analysed.
* The M6 bands were tried with dummy nets in a scratch session, not with the
  SoC's wiring.
* The netlist simulations ran without delays. The bench runs at -300, 0 and
  +300 ppm on both netlists started from unknown states, not from the random
  starts that sign-off uses for its own gate-level runs.
* The routing check of the top reported router markers over the tracker
  during its passes and passed in the end. We have not looked into how it
  settles them.
* Every figure above comes from the build with five histogram engines a
  lane. A build with another count changes them.
