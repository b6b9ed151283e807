=======================
Lane clock stop repairs
=======================

Two faults of the RTL at commit 9821fc7 were seen in simulation at the ports
of ``tofd_top``, both when a lane clock stops for a while and comes back with
no reset. Both came from the deskew and merge repairs of the run *Deskew and
merge repairs*. This pass mended each at its cause, added a bench case for
each that fails before the mend, and laid both levels out once more. ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3f27ad2 gave
SIGNOFF PASS at both levels (the lane 27 checks, the top 29), and every
project check passed in the same run. The top's figures rest on the SRAMs'
typical-only views and are estimates.

Faults and repairs
==================

A lane that loses a few words to a clock stop still pops in step with the
others, so its head is those words ahead. It showed each MARK that many
ticks before the other lanes, ``desk_ctrl`` reported two pops of every MARK,
and the merge ended a frame on each. Results of the other lanes whose CLOSE
came late in a frame then left after that frame's ``m_axis_tlast``, at every
frame until some later hunt. Nothing in ``desk_ctrl`` checked that the
running lanes' heads agree. Now, on a tick where some running lanes show a
MARK and others hold a word without one, the side with fewer lanes is taken
as in error. If fewer show the MARK, they are held and the others are
popped alone up to theirs, and then every up lane hunts. The frame in
progress thus reaches the lanes that lost nothing in full, no lane pops a
MARK alone, and the next MARK is in no buffer when the hunt starts. If fewer
lanes lack the MARK, as after a corrupted MARK, all hunt at once. The hunt
also clears whatever latency a short stall left in the running lanes, so
the known weakness of a stop shorter than 5 ticks is gone.

A longer stop drained the lane's elastic buffer as well. Its read side went
on as soon as one word was back, so the lane then ran a buffer's fill, about
8 words, ahead of its skew until SKP adds refilled it at one word per 512.
The hunt that the stall rule started meanwhile paired MARKs more than W
apart, and a lane that had never stopped missed twice and was excluded. The
read side now restarts when the synchronized write pointer stands still
over three ticks or the read fill falls below 4. It stops reading, sets the
underflow bit and starts again at a fill of 8, as after reset. Three ticks
span at least two lane edges even at 300 ppm slow, and at most one of them
can be a dropped SKP or a move that the synchronizer shows a cycle late.

A randomized probe of 100 cases (random skews, ppm, one or two stops of 1
to 80 cycles, back-pressure, corrupted MARKs; a generator kept outside the
repository, whose runs cannot be rebuilt from it) then showed a third
effect of the same stops. A hunt that running lanes begin empties buffers
of which only some may hold the next MARK yet, because the lanes of least
skew have taken it in and the latest have not. The latest lanes then show
it alone, the hunt fails, and lanes that never stopped are charged a miss.
One more fault on such a lane in the next hunt excludes it. The first
failed hunt after a hunt that running lanes began now counts nothing and
charges no lane. MARKs come more than 2W apart, so the hunt after it finds
the next MARK in no buffer.

.. list-table::
   :header-rows: 1

   * - Probe, 100 cases
     - 9821fc7
     - first draft (hunt at once)
     - hold, no split rule
     - 2f31ae6
   * - pass, ``DESK_ERRORS`` unchecked
     - 34
     - 99 (a lane excluded in one)
     - 100
     - 100
   * - pass, ``DESK_ERRORS`` exactly 0
     - not run
     - 37
     - 80
     - 100

Bench cases
===========

The cases run by ``make fault-runs``, since the sign-off bench list holds
its twelve runs. Before the repairs is commit 9821fc7:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``short_stop``
     - 175 errors: ``m_axis_tlast`` on beat 1 of 8, results alone after
       their frame's end, the same at every later frame
     - pass
   * - ``drained_stop``
     - 16 errors: ``DESK_ERRORS`` 2, up set bf with lane 6 excluded, lane 6
       ``LANE_STATUS`` 05
     - pass
   * - ``split_stall``
     - 1 error: ``DESK_ERRORS`` 1 (also on the RTL just before the
       split-MARK rule, where lanes 0 and 1 are charged a miss)
     - pass
   * - ``r7_window``
     - ``SKP_ADDS`` 1 after lane 2's eight-word stop
     - ``SKP_ADDS`` 0, the buffer restarts instead

``short_stop`` and ``drained_stop`` pass with bench seeds 1 to 4.
``split_stall`` passes with its stop moved anywhere from 8 words before to
22 words after its place, and fails without the split-MARK rule from 8
words before to 30 words after.

All ten fault cases pass on the RTL and on both routed netlists of this run
(``make check-faults``), and so do the twelve runs of the sign-off bench on
the RTL and the netlists of both levels.

Layouts
=======

Both levels were laid out from synthesis in the clean run of 3f27ad2.
Figures before (the run *Deskew and merge repairs*) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - Synthesized cells and registers, lane
     - 36,426, 9,233
     - 36,563, 9,239
   * - Synthesized cells and registers, top's own
     - 37,701, 13,408
     - 38,000, 13,415
   * - Routed cells, taps and fillers aside: top's own, lane, all
     - 45,867, 39,433, 361,331
     - 46,385, 40,072, 366,961
   * - Hold buffers, top and lane (``make hold-buffers-LEVEL``)
     - 2,405, 1,026
     - 2,179, 1,100
   * - Hold buffers needed in neither mode, top and lane
     - 940, 749
     - 1,283, 764
   * - Lane setup and hold slack, sign-off
     - +45.3 ps, +11.2 ps
     - +56.9 ps, +10.7 ps
   * - Top setup and hold slack, sign-off (estimates)
     - +2.0 ps, +4.9 ps
     - +20.5 ps, +3.0 ps
   * - Power, bench ``workload`` at TT, lane
     - 3.76 mW
     - 3.66 mW (clock 1.93 mW)
   * - Power, bench ``workload`` at TT, top with lanes and SRAMs (estimate)
     - 89.7 mW
     - 88.9 mW
   * - Static IR drop, lane and top
     - 0.38%, 1.67%
     - 0.68%, 1.68%
   * - Flat timing: func setup at SS, func hold at FF
     - +3.9 ps, +3.6 ps
     - +17.5 ps, +3.3 ps
   * - Flat timing: shift hold at SS and FF
     - +28.0 ps, +6.8 ps
     - +20.4 ps, +4.2 ps
   * - ``core_clk`` insertion and skew over both levels, SS
     - 582.7 ps, 116.1 ps
     - 560.0 ps, 91.1 ps
   * - ``lane_rclk`` insertion and skew, SS
     - 297.7 ps, 33.4 ps
     - 328.0 ps, 36.9 ps
   * - Gray buses, worst spread and launch to first flop, SS
     - 66.2 ps, 195.3 ps
     - 23.6 ps, 168.8 ps
   * - SLVT share, lane and top
     - 6.62%, 4.59%
     - 7.64%, 4.74%
   * - Mutants, all and control logic: lane, top
     - 29 and 19, 27 and 18
     - 29 and 18, 26 and 18
   * - Coverage, lines and branches: lane, top
     - 99.57% and 99.37%, 98.36% and 96.96%
     - 99.58% and 99.38%, 96.94% and 95.70%

The repairs add 6 registers in the lane and 7 at the top. The worst setup end at sign-off is again behind
``m_axis_tready`` (``u_axis_out.m_axis_tlast``, +20.5 ps at SS), and the
worst hold end is inside a receive FIFO (+3.0 ps at FF). The lane's outline
is 71.658 um wide (71.604 um before), and the top is wider by eight times
the difference.

Sign-off's mutant draw left two new survivors, and each got a bench case
that the draw cannot run:

* Lane, the elastic buffer still reading on the tick on which it restarts.
  Only the head word of that tick moves, so it shows only when that word is
  a MARK that a hunt window then finds early. ``restart_mark`` sets that up
  and fails with the mutant (``DESK_ERRORS`` 0, expected 1), but only with
  the stop at one word.
* Top, lane 2's elastic buffer repeating every SKP of a group while its
  fill is below 6. ``r7_window`` caught it before the restart rule made its
  count 0. ``skp_add_once`` fails with it (``SKP_ADDS`` 2, expected 1).

The other survivors are those of the run *Deskew and merge repairs*
(specification, Verification).

What failed or was not checked
==============================

* The first clean run, of db73eb4, stopped in the top's clock tree stage.
  After the RTL change, placement repair put a buffer on the top's scan
  clock net and the tree builder gave one of the core mux's two scan clock
  pins a clone of it. The step that puts such pins back on one net knew only
  the builder's leaf buffers, so the delay buffers in front of the mux's scan
  pins could not be inserted. The step now takes the clones too (74aaeb2).
* The second clean run, of 74aaeb2, gave SIGNOFF PASS at both levels, but
  flat timing missed hold in the shift mode at SS by 0.6 ps, from lane 3's
  ``lane_up``, ``desk_level`` and ``desk_mark`` registers into
  ``desk_ctrl``'s status registers (-0.6, +0.2 and +0.8 ps). With the new
  buffer on the scan clock the top's registers took ``scan_clk`` about
  113 ps after the lanes' at SS. The paths the other way kept 25.1 ps at FF
  and 138.8 ps at SS, so the top now puts four delay buffers in front of
  the muxes' scan pins instead of five (3f27ad2), and the third run, from
  synthesis on a clean clone of 3f27ad2, is the one recorded here.
* A MARK corrupted on a running lane is seen only in the probe's 25 runs
  with one; no bench case has it.
* The eight fault cases are not in the sign-off bench list, so sign-off's
  coverage, mutants and netlist simulation don't see them.
* The locked bench cannot accept a result that may or may not come, so the
  frames that a hunt may lose carry no spots in these cases, and which
  frames a hunt loses is not checked. ``short_stop`` masks lane 0's
  underflow bit, since a stop of three cycles may or may not restart its
  read side.
* The probe's generator and runs are outside the repository.
* The top's coverage fell from 98.36% and 96.96% to 96.94% and 95.70% of
  lines and branches, since the out-of-step hold, the split-MARK rule and
  the restart act only in fault cases, which sign-off's bench list has no
  room for. Its mutant score, 26 of 30, is at the limit.
* Hold buffers needed in neither mode on the final wires: 1,283 at the top
  and 764 in the lane.
* The delay in front of the clock muxes' scan pins is a fixed count of
  buffers, while placement repair may buffer the scan clock ahead of them,
  so the shift-mode hold across the lane boundary moves with the layout.
* Sign-off's lane IR figure went from 0.38% to 0.68% with no change to the
  lane's grid. Sign-off's voltage files of both runs put the worst point
  on VSS inside one of the three reserved M6 bands, where no M6 strap feeds
  the rails and the current comes in over M5 from the band's edges. In this
  run the clock tree builder put 30 clock buffers into the 10 um square
  around that point (0.30 mW, 9.6% of the lane's power); in the run of
  "Deskew and merge repairs" that square held 9 (0.05 mW). So the figure
  follows where the tree builder gathers leaf buffers inside a band, and
  nothing in the flow keeps them out of the bands.
