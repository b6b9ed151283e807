================================================
Final pass: reset-pin checks and the hold margin
================================================

This pass looked into the last row of signoff/pending, cut the top's hold
buffers by a third, and ran ``make signoff SIGNOFF_FLAGS=--record`` on
clean clones for both levels. The top's figures rest on the SRAMs'
typical-only views and are estimates.

Reset pins of the lanes
=======================

The flow listed the lanes' 24 reset pins as unconstrained endpoints at the
top. The pending row said this was the shift mode's doing, but the list
comes from the functional mode: with the mode set explicitly, ``check_setup
-unconstrained_endpoints`` on the routed top gave the 24 pins in ``func`` and
1,153 endpoints in ``shift``. In ``func`` the pins were timed all along: the
top's bound on its raw resets reached ``u_lane3/core_rst_n`` with 782.0 ps of
slack at SS. The timer's help gives the cause: the check skips pins with only
recovery or removal checks, and the lane's view wrote its checks on the reset
pins as setup checks, so the pins read as data pins with an unclocked
arrival. A clocked input delay on the top's reset ports emptied the list in
a scratch session, but sign-off wants asynchronous inputs bounded by
``set_max_delay`` alone, so that was not taken.

In the lane, each reset pin reaches only ``RESETN`` pins of
``DFFASRHQNx1`` flops (four for ``core_rst_n`` and ``lane_rst_n``, two for
``ring_rst_n``): the reset synchronizers' first stages and the lane-ready
flag. Commit 0aec5df had the view session confirm that and wrote the pins'
checks as recovery checks (a script with a test on a hand-written view; the
session's own check stopped on a bad input, ``desk_tick`` named as a reset
pin). The top's layout came out byte-identical and the flow's list was
empty.

Sign-off's top run on a clean clone of 20d577d then failed one check::

   FAIL  constrained  18 of 19 items passed, 4320 s
           fail input_delay/shift: 8 inputs have no set_input_delay: lane_rst_n[0], lane_rst_n[1], lane_rst_n[2], lane_rst_n[3], lane_rst_n[4] and 3 more

``lane_rst_n[i]`` reaches nothing at the top but lane i's reset pin. In the
shift mode the lanes' synchronizers run on ``scan_clk``, but the view has
checks against the functional clocks only, which that mode holds low. With
setup checks there, sign-off counted the ports as timed by their
``set_max_delay`` up to the pins; with recovery checks it did not. Every
other check of that run passed (top setup +26.8 ps, hold +10.6 ps). Commit
66ece12 took 0aec5df back, and the pending row returned with its reason
corrected.

What would close it: the view's reset pins would need recovery checks
against ``scan_clk`` as well, from a session in the shift mode, joined into
the one view that both modes read. Two ways were tried in scratch sessions
and not taken:

* A view written in the shift mode, linked only by the shift scenes: the
  timer links the cell from the first library read and takes only delays
  from a scene's own library, passing by every arc that the first lacks
  ("scan_clk to core_rst_n: the linked cell has no such group, so it is
  passed by").
* A view joining all of the shift view's arcs into the functional one: each
  mode's checks then stand on a clock that the other holds low, and the
  timer listed 472 lane pins as unconstrained in each mode.

Joining only the reset pins' ``scan_clk`` checks, as recovery checks, would
avoid both, since the timer skips pins with only recovery checks. It was not
tried in the time left. Until then two limits stand, both in
doc/integration.rst:

* The view's checks count from the lane's clock pin, so the lane's own
  insertion (about 250 ps at SS) stands in them, and the top's bound reads
  that much looser at the pins than over the whole path. Flat timing of both
  levels times the whole path to the synchronizers: 129.3 ps of slack at SS
  on ``core_rst_n`` into ``u_lane0/u_lane_ready.armed`` in the run *Sign-off
  pass: clock mux pins and timing ECO*, 155.2 ps in the shift mode on the
  layouts of 20d577d.
* In the shift mode the top has no arc across the lanes' pins. Flat timing
  covers that mode across the hierarchy.

Hold margin of the top
======================

The top repaired hold at a 25 ps margin everywhere, because the SRAMs' 50 ps
of hold needs it after extraction. ``make hold-buffers-tofd_top`` follows each
hold buffer's chain to the pin it ends on, then takes all of them out and
counts, on placement estimates, the ends under each margin at FF. On the
layouts of 0aec5df (same as e881dfb):

.. list-table::
   :header-rows: 1

   * - Margin at FF, ``func``
     - Ends under it
     - Of them scan inputs (SI)
     - Data pins
     - Lane pins
     - SRAM pins
   * - 5 ps
     - 1,367
     - 28
     - 1,043
     - 280
     - 16
   * - 10 ps
     - 2,191
     - 180
     - 1,707
     - 280
     - 24
   * - 15 ps
     - 9,322
     - 5,810
     - 3,200
     - 280
     - 32
   * - 25 ps
     - 17,682
     - 11,948
     - 5,341
     - 280
     - 113

Nearly every scan hop of the top sits between 15 and 25 ps of hold slack
without padding, so the wide margin padded almost all of them. Hold repair
now runs through ``repair_hold`` (flow/open.tcl), which gives the SRAMs'
clock pins 25 ps of hold uncertainty, in place of the constraints' 10 ps,
while the repair runs at a 10 ps margin: the SRAM inputs keep their 25 ps
and the rest keeps 10 ps. The lane is unchanged (same DEF). The top's flow
results, before (0aec5df) and after (20d577d):

.. list-table::
   :header-rows: 1

   * - Top
     - 25 ps everywhere
     - 10 ps, SRAM inputs 25 ps
   * - Hold buffers
     - 23,478
     - 16,013
   * - ending on scan inputs
     - 7,991
     - 4,929
   * - ending on other logic
     - 9,372
     - 3,605
   * - ending on register data pins
     - 3,800
     - 5,178
   * - ending on lane PHY pins
     - 1,999
     - 1,806
   * - ending on SRAM pins
     - 305
     - 480
   * - Timing repair buffers (all kinds)
     - 28,356
     - 20,978
   * - Cell area with macros
     - 98,912 um2, 55%
     - 98,238 um2, 55%
   * - Flow setup slack (SS)
     - +7.2 ps
     - +19.2 ps
   * - Flow hold slack (FF)
     - +4.7 ps
     - +10.5 ps
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +7.6 ps, +9.4 ps
     - +19.3 ps, +9.4 ps
   * - Flat timing, ``shift``: setup and hold at SS; hold at FF
     - +129.3 ps, +15.8 ps; +9.4 ps
     - +155.2 ps, +12.2 ps; +9.4 ps

Fewer pads on the shared stretches in front of the AXI registers left their
late paths shorter: the AXI registers are no longer the top's worst setup
ends (the worst is in the tracker's reciprocal at +19.2 ps). The "before"
flat figures are those of the run *Sign-off pass: clock mux pins and timing
ECO*; the "after" ones come from ``make check-flat-timing`` on the
working-tree build of 20d577d.

ppm runs
========

``make ppm-runs`` ran again on the netlists of 20d577d (and before that on
those of 0aec5df). The tables came out the same as in runs/ppm_runs.rst:
five of six runs pass, and ``ppm_minus`` fails on the netlists with the same
three errors (lanes 0 to 2 make no SKP add before the bench reads them). It
stays as a listed miss.

Sign-off runs
=============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 20d577d, with the
reset pins' recovery checks, passed the lane (27 checks) and failed the top
on ``constrained`` alone, as described above. Its top layout, and that of the
working tree's build of 20d577d, are byte-identical to the next run's.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 66ece12, in a
folder beside the project's own, so that the lock was compared too::

   SIGNOFF PASS tofd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 2316 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  constrained  19 of 19 items passed, 3694 s
   PASS  ir           2 of 2 items passed, 4312 s
           note: static, with ideal supplies: VDD at the 119 points of power.sources; VSS at the 96 points of power.sources
   PASS  routing      6 of 6 items passed, 4579 s
   SIGNOFF PASS tofd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels passed in one run, and the project's own checks that the run
then made (``make -k checks``) passed too: the X check, the scan shift through the lane's 4 and the top's
34 chains, the 16 Gray buses (4.7 ps spread and 87.1 ps at most at SS),
flat timing (func setup +19.3 ps at SS and hold +9.4 ps at FF, shift hold
+12.2 ps at SS and +9.4 ps at FF), ``core_clk`` across the hierarchy
(569.8 ps and 86.6 ps of skew at SS, 345.3 ps and 51.5 ps at FF), the SLVT
share (5.02% and 3.75%), the floorplan, the M6 bands with the trial route,
and the read-back of the hand-off views. runs/signoff.csv holds
the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, clean clone of 66ece12)
     - Lane
     - Top
   * - Setup slack, worst
     - +37.7 ps (func, SS)
     - +26.8 ps (func, SS), estimate
   * - Hold slack, worst
     - +9.3 ps (func, FF)
     - +10.6 ps (func, FF), estimate
   * - Static IR drop, VDD / VSS
     - 0.74% / 0.69%
     - 1.56% / 1.47%, estimate
   * - Power, bench ``workload`` at TT
     - 3.49 mW
     - 86.7 mW, estimate
   * - Mutants caught, all / control logic
     - 30 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.56% / 99.35%
     - 98.41% / 96.96%
   * - Cell area (sign-off's count, macros and lanes aside)
     - 6,524.5 um2
     - 8,857.2 um2 (9,531.2 before)
   * - Wire length
     - 189,760 um
     - 453,576 um (465,590 before)
   * - Placed cells, taps aside (placement is unchanged)
     - 38,953
     - 38,015 with its 16 macros, 349,639 with eight lanes

The survivors are those of earlier runs, each with its reason in
runs/signoff_record.rst and runs/closure_pass.rst: CORDIC step 10's valid
stuck at 1 in the lane; the receive FIFO's ``entry_valid`` without its
reset, bit 15 of a lane's result-drop counter and ``packet_bad`` reset to 1
at the top.
