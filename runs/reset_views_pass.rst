=====================================================
Reset views pass: recovery checks in both modes
=====================================================

This pass closed the last row of signoff/pending, the lanes' 24 reset pins
that the top's flow listed as unconstrained endpoints, and ran ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of fbd7081 with the
project's own checks to the end. The top's figures rest on the SRAMs'
typical-only views and are estimates.

Change
======

Each corner's lane timing view is now written in two sessions, one a mode,
each with one corner loaded:

* the functional session, as before, gives the reset pins' checks against
  ``core_clk``, ``lane_rclk`` and ``ring_clk``;
* the shift session gives their checks against ``scan_clk``, on which the
  reset synchronizers run in that mode. The lane's shift constraints give
  the three reset pins an input delay of 0 on ``scan_clk`` in this session
  only (``TOFD_TIMING_VIEW``), so that the view session sees the pins as
  clocked inputs and writes their checks.

``flow/recovery_arcs.py`` joins the shift session's checks on the three
reset pins into the functional view, with their table templates renamed,
marks ``scan_clk`` a clock pin and writes every check on those pins as a
recovery check. Both sessions confirm that each reset pin reaches only the
clear pins (``RESETN`` or ``SETN``) of flops. The functional parts of the
views are identical to the views that they replace. ``make
test-recovery-arcs`` (10 tests on hand-written views, a CI step) covers an
output pin named as a reset pin, a pin without a check, a missing pin or
view, a reset pin without a shift check, a missing or non-clock join pin and
a view joined twice; the join stops on each.

Probe on the old layout
=======================

In a session on the routed top of 66ece12 with the new views, the flow's
unconstrained list was empty in both modes, and the top's bound on
``lane_rst_n[*]`` was timed in the shift mode as well: recovery against
``scan_clk``, 709.7 ps of slack at SS on ``u_lane0/lane_rst_n``. In the
earlier try (runs/final_pass.rst), with recovery checks against the
functional clocks only, sign-off's ``constrained`` check found those ports
untimed in the shift mode.

Top layout
==========

The lane came out byte-identical (same DEF as 66ece12). The top did not.
The top's global placement is timing-driven, and its timing graph now holds
the lanes' ``scan_clk`` arcs: the timer now warns that ``u_laneN/scan_clk``
is held constant in the functional mode, and the first
``repair_design`` ends 0.2 um2 apart (271.742 against 271.523 um2 added).
From there placement and everything after it diverge. A scratch run
without the ``clock : true`` attribute on ``scan_clk`` diverged the same
way, so the arcs themselves, not the attribute, move the layout. Nothing
else in the top's inputs changed.

The top's tightest paths moved with it. Figures before (66ece12, the run
*Final pass: reset-pin checks and the hold margin*) and after (fbd7081,
this run):

.. list-table::
   :header-rows: 1

   * - Top
     - 66ece12
     - fbd7081
   * - Flow setup slack at SS, after routing
     - +19.2 ps
     - +5.6 ps
   * - Flow hold slack at FF, after routing
     - +10.5 ps
     - +5.1 ps (``shift``, ``m_axis_tready`` into ``u_axis_out``)
   * - Cell area with macros, after routing
     - 98,238 um2, 55%
     - 98,291 um2, 55%
   * - Hold buffers (``make hold-buffers-tofd_top``)
     - 16,013
     - 15,953
   * - Sign-off setup slack, worst
     - +26.8 ps
     - +6.7 ps (func, SS, ``m_axis_tready`` into
       ``u_axis_out.m_axis_tdata[7]``)
   * - Sign-off hold slack, worst
     - +10.6 ps
     - +4.9 ps (shift, FF, ``m_axis_tready`` into
       ``u_axis_out.spare_valid``)
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +19.3 ps, +9.4 ps
     - +8.9 ps, +9.4 ps
   * - Flat timing, ``shift``: setup and hold at SS; hold at FF
     - +155.2 ps, +12.2 ps; +9.4 ps
     - +119.5 ps, +14.7 ps; +9.4 ps
   * - ``core_clk`` insertion and skew, SS; FF
     - 569.8 ps, 86.6 ps; 345.3 ps, 51.5 ps
     - 574.8 ps, 96.8 ps; 345.7 ps, 49.9 ps
   * - SLVT share of the top's own cells
     - 3.75%
     - 3.62%
   * - Top's own placed cells with its 16 macros (eight lanes, eight SRAMs), taps aside
     - 38,015
     - 38,282 (349,906 with eight lanes of 38,953, against
       334,000 planned)

The AXI registers behind ``m_axis_tready`` are again the top's worst setup
ends, as in the run *Sign-off pass: clock mux pins and timing ECO* (+7.2 ps
in the flow there). Their margin moves between +6.7 and +26.8 ps from one
layout to the next with no change to their logic or constraints; it is
listed as a weakness in doc/design_review.rst. Both layouts pass every
check.

Of the 15,953 hold buffers, the chains end on scan inputs (5,225), other
logic (3,965), register data pins (4,530), the lanes' PHY pins (1,878), the
SRAMs (327) and ports (28). At FF in ``func``, 2,020 ends would be under a
10 ps margin without them (1,292 under 5 ps).

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of fbd7081, in a
folder beside the project's own, so that the lock was compared too::

   SIGNOFF PASS tofd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 2807 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: tofd_lane
   PASS  constrained  19 of 19 items passed, 4119 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, lane_rst_n[0], lane_rst_n[1], lane_rst_n[2], lane_rst_n[3] and 5 more
   PASS  ir           2 of 2 items passed, 4375 s
   PASS  routing      6 of 6 items passed, 4419 s
   SIGNOFF PASS tofd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's slack check now times the reset pins' recovery checks in both
modes (worst ends, from its report)::

   recovery/func/SS   0.27362 ns (at least 0), ring_rst_n to u_lane7/ring_rst_n
   recovery/shift/SS  0.40751 ns (at least 0), ring_rst_n to u_lane7/ring_rst_n
   recovery/shift/FF  0.53122 ns (at least 0), ring_rst_n to u_lane7/ring_rst_n

The project's own checks that the run then made (``make -k checks``) all
passed: the X check on the RTL and on the routed netlists, the scan shift
through the lane's 4 and the top's 34 chains, the 16 Gray buses (4.7 ps of
spread and 87.1 ps at most from launch to flop at SS), flat timing and
``core_clk`` across the hierarchy (table above), ``lane_rclk`` (328.4 ps
and 36.1 ps at SS, 210.2 ps and 21.6 ps at FF), the SLVT share (5.02% and
3.62%), the floorplan, the M6 bands with the trial route, and the read-back
of the hand-off views. runs/signoff.csv holds the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, clean clone of fbd7081)
     - Lane
     - Top
   * - Setup slack, worst
     - +37.7 ps (func, SS)
     - +6.7 ps (func, SS), estimate
   * - Hold slack, worst
     - +9.3 ps (func, FF)
     - +4.9 ps (shift, FF), estimate
   * - Static IR drop, VDD / VSS
     - 0.74% / 0.69%
     - 1.56% / 1.48%, estimate
   * - Power, bench ``workload`` at TT
     - 3.49 mW
     - 86.8 mW, estimate
   * - Mutants caught, all / control logic
     - 30 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.56% / 99.35%
     - 98.41% / 96.96%
   * - Cell area (sign-off's count, macros and lanes aside)
     - 6,524.5 um2
     - 8,910.2 um2
   * - Wire length
     - 189,760 um
     - 458,960 um

The survivors are those of earlier runs, each with its reason in
runs/signoff_record.rst and runs/closure_pass.rst.

``.ci/run`` on a clean clone of fbd7081 with an empty home folder, beside
the sign-off run, passed 15 of 15 steps in about 22 minutes.

The ppm runs were not run again on this layout; ``ppm_minus`` on the
netlists stays a listed miss (runs/ppm_runs.rst).

Tool options out of the layout scripts
======================================

After this run, commit 72b92c0 moved the options that only the
place-and-route tool takes out of the layout scripts: the stage scripts now
take them from ``tool_options`` (flow/open.tcl), which the tool's hook
fills (tools/README.rst). ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of 72b92c0 rebuilt both levels from nothing. The lane's final DEF and
the top's final DEF, SPEF and netlist came out byte-identical to those of
fbd7081 above (the GDS files differ in their time stamps), and the run gave
the same verdicts and figures::

   SIGNOFF PASS tofd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tofd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv came out unchanged. ``.ci/run`` on a clean clone of 72b92c0
with an empty home folder passed 15 of 15 steps in 33 minutes, beside two
sign-off runs.

Release runs
============

``signoff run --release`` applies the release bars, under which the
figures must also match runs/signoff.csv. On the layouts of fbd7081, in the
clone of that commit, the lane gave SIGNOFF PASS (28 checks, ``record``
included). The top passed every check but ``record``: that clone still held
the figures of 66ece12 in runs/signoff.csv (setup slack 0.026755 ns and 222
excepted endpoints against 0.006734 ns and 270; the 48 more are as many as
the lanes' 24 reset pins in two modes)::

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 270, recorded as 222 (within 0.02)
           fail setup_slack_ns: 0.006734, recorded as 0.026755 (within 0.0133)
   SIGNOFF FAIL tofd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

On the layouts of 72b92c0, in its clean clone, whose runs/signoff.csv holds
this run's figures, both release runs passed, each with its own output
folder beside the ``make signoff`` run's::

   SIGNOFF PASS tofd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tofd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
