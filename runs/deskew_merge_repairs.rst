========================
Deskew and merge repairs
========================

Four faults of the RTL were seen in simulation at the ports of ``tofd_top``.
Three lost or misplaced data, the fourth was a status register. This pass
mended each at its cause, added a bench case for each that fails before the
mend, restored the capture-cycle hold into the synchronizers' first stages,
and laid both levels out once more. ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 107e5c2 gave SIGNOFF PASS at both levels. The
top's figures rest on the SRAMs' typical-only views and are estimates.

Faults and repairs
==================

A push into a full deskew buffer lost its word but kept the words held before
it. The hunt that followed stopped at a MARK among them, ahead of the loss,
so the lane realigned on a frame that reached its parser a word short, and
then ran one word ahead of the others. A push error now empties the buffer.

While a running lane's clock was stopped its buffer ran empty, the running
lanes were no longer popped and each gained a word a tick. Those words stayed
as latency for good, also through a hunt that found its MARK already in the
buffers. A lane reset after such a stop then came up with its MARK more than
W ticks ahead of the running lanes', and the earliest running lane already
stood at the hold limit, so it missed twice and was excluded. ``desk_hunt``
now empties the buffer, so every hunt aligns at a MARK that arrives after
it. Wherever the running lanes are held back without a join, every up lane
hunts: after 5 ticks held back by an empty running lane (``DESK_STALL``; a
SKP group holds them up to 3, 4 with the tick's phase, and the bench runs
showed at most 3), and when a rejoin hold ends without its lane.

The merge waited at each frame end for the lanes that ``desk_ctrl`` ran at
that moment. A lane that joined while the merge lagged behind back-pressure
had its first token paired with an older frame, and its results left frames
early. ``desk_ctrl`` now reports, five cycles after each tick, which lanes'
MARK pops reached their deskew buffers while they were up. The merge numbers
the MARKs and keeps for each lane up to two stints of consecutive MARKs, and
ends frame n on the tokens of exactly the lanes that popped MARK n. For that
count to be exact, a MARK popped just before a flush still reaches the result
builder, whose flush now cancels only results. A lane with two stints still
in the merge waits outside the up set.

``EB_STATUS`` recorded ``wr_ptr - 0`` in the lane cycle in which
``ready_write`` had fallen but ``armed`` was still set, since the
synchronized read pointer could already show the core's reset. Fills are
now recorded only with the write side out of reset, and ``SKP_ADDS`` and the
underflow bit only with the read side out of reset.

The cases run by ``make fault-runs``, since the sign-off bench list holds its
twelve runs. Before the repairs is commit 36d7bd3:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``desk_stall``
     - 2 errors: spot 772 with ``no_phase`` set and amplitude 0, and the
       spot that should have come
     - pass
   * - ``stop_rejoin``
     - 28 errors: lanes 1, 3 and 5 excluded after their rejoin,
       ``TOP_STATUS`` up set d5
     - pass
   * - ``rejoin_backpressure``
     - 57 errors: a result of lane 3 alone with ``m_axis_tlast``, ahead of
       its frame
     - pass
   * - ``core_reset_eb``
     - 6 errors: fill ranges such as 9 to 27 on six lanes
     - pass
   * - ``deep_rejoin`` (for a mutant, below)
     - not run
     - pass

The first four also pass with bench seeds 2 to 5, and failed before the
repairs for every lane-phase seed tried. ``deep_rejoin`` passes with bench
seeds 1 to 3. All five pass on the routed
netlists of this run (``make check-faults``). ``rejoin_hold`` keeps its
stimulus and now expects its failed hold to end in a hunt of every lane.

Checks restored
===============

Hold into the synchronizers' first stages was waived in the ``shift`` mode,
which stands for the capture cycle too. The waiver is gone from both shift
SDCs and both levels meet it: hold in ``shift`` is +11.2 ps in the lane and
+4.9 ps at the top at sign-off (both at FF), and flat timing of both levels,
which now times these pins in every lane instance, reads +6.8 ps at FF. Nine
of the 147 first stages (``u_core_up``) see a constant in test and have no
timed path. The hold buffers on the Gray pointers moved the worst spread at
SS from 23.5 ps (read pointer) to 66.2 ps (write pointer, 8.5 ps before),
under the 100 ps bound (doc/gray_buses.rst).

The flow's guard that keeps a chain from ending on a synchronizer's first
stage matched none of them, since the database escapes the brackets. It now
matches all 18 a lane and the top's 3.

The 68 flops with an asynchronous clear have no scan flop in the kit and stay
off the chains. They are listed as a miss: the specification and the
integration notes name them and what scan loses, and signoff/pending has the
row ``full_scan``.

Layouts
=======

Both levels were laid out once, from synthesis, in the clean run of 107e5c2.
Later commits change only the bench cases and documents. The Gray-bus page
and the pictures were written from that clone's layouts after it had taken
those commits (hence ``263a31e-dirty`` on the page). Figures before (release
1.1, the run *Hold recovery*) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Synthesized cells and registers, lane
     - 36,481, 9,229
     - 36,426, 9,233
   * - Synthesized cells and registers, top's own
     - 35,158, 13,003
     - 37,701, 13,408
   * - Routed cells, taps and fillers aside: top's own, lane, all
     - 44,438, 39,487, 360,334
     - 45,867, 39,433, 361,331
   * - Hold buffers, top and lane (``make hold-buffers-LEVEL``)
     - 3,076, 951
     - 2,405, 1,026
   * - Lane setup and hold slack, sign-off
     - +52.2 ps, +10.8 ps
     - +45.3 ps, +11.2 ps
   * - Top setup and hold slack, sign-off (estimates)
     - +4.8 ps, +1.9 ps
     - +2.0 ps, +4.9 ps
   * - Power, bench ``workload`` at TT, lane
     - 3.81 mW
     - 3.76 mW (clock 2.06 mW)
   * - Power, bench ``workload`` at TT, top with lanes and SRAMs (estimate)
     - 89.0 mW
     - 89.7 mW
   * - Static IR drop, lane and top
     - 0.81%, 1.67%
     - 0.38%, 1.67%
   * - Flat timing: func setup at SS, func hold at FF, shift hold at FF
     - +2.4 ps, +3.3 ps, +9.4 ps
     - +3.9 ps, +3.6 ps, +6.8 ps
   * - ``core_clk`` insertion and skew over both levels, SS
     - 597.1 ps, 116.6 ps
     - 582.7 ps, 116.1 ps
   * - ``lane_rclk`` insertion and skew, SS
     - 311.9 ps, 35.2 ps
     - 297.7 ps, 33.4 ps
   * - SLVT share, lane and top
     - 6.14%, 3.94%
     - 6.62%, 4.59%
   * - Longest scan chain
     - 4,145 flops (lane)
     - 4,132 flops (lane)

The top gained 405 registers, most of them the merge's stint records
(eight lanes, two stints of two 9-bit MARK numbers and three flags) and
``desk_ctrl``'s five-cycle record of popped MARKs. The worst setup end at
sign-off is again behind ``m_axis_tready``: ``u_axis_out.beat_sent``,
+2.0 ps at SS. The worst hold end is inside a receive FIFO, +4.9 ps at FF.
Sign-off's IR figure for the lane fell from 0.81% to 0.38% with no change
to the lane's grid; the reason was not looked into.

The top's hold buffers by class at its margin of 3 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - All
     - func
     - shift
     - both
     - neither
   * - SRAM inputs
     - 292
     - 0
     - 0
     - 286
     - 6
   * - scan hops (SI)
     - 188
     - 0
     - 7
     - 51
     - 130
   * - register data pins
     - 1,826
     - 779
     - 45
     - 204
     - 798
   * - output ports
     - 39
     - 0
     - 38
     - 0
     - 1
   * - logic
     - 60
     - 25
     - 0
     - 30
     - 5
   * - all
     - 2,405
     - 804
     - 90
     - 571
     - 940

The lane has 1,026 at its margin of 10 ps: 812 on scan hops, 198 on
register data pins and 16 in logic, of which 749 are needed in neither mode
on the final wires.

Mutants and coverage
====================

Sign-off caught 29 of 30 drawn mutants and 19 of 20 in control logic in the
lane, and 27 of 30 and 18 of 20 at the top (release 1.1: 30 and 19, 28 and
19). Coverage is 99.57% of lines and 99.37% of branches in the lane, 98.36%
and 96.96% at the top.

* Lane, deskew entry 21's write enable with bit 2 of the write pointer stuck
  at 1: it corrupts a word only while 44 words are held, which no bench list
  run reaches since a hold that reaches the limit ends in a hunt.
  ``deep_rejoin`` was written for it and fails with the mutant (30 errors,
  all on lane 0's spots), but it runs outside the bench list.
* Lane, CORDIC step valid stuck at 1: known, it changes no output
  (specification, Verification).
* Top, a stint's first MARK number with bit 3 inverted where the merge
  compares it with the frame it serves: it changes no output, since the
  comparison matters only in a cycle in which no frame can end.
* Top, the merge's test for a stint that is over, inverted: the bench list
  catches it only with some ready patterns; ``desk_stall``, ``stop_rejoin``
  and ``rejoin_backpressure`` catch it every time.
* Top, the receive FIFO's entry flag without reset, bit 15 of
  ``RESULT_DROPS`` and the parser's packet-error flag reset to 1: known
  (specification, Verification).

What failed or was not checked
==============================

* The five fault cases are not in the sign-off bench list, which holds its
  twelve runs, so sign-off's coverage, mutants and netlist simulation don't
  see them. They run on the RTL and on both routed netlists by
  ``make check-faults``.
* The locked bench cannot accept a result that may or may not come, so the
  frames that a hunt or back-pressure may cut carry no spots in these cases.
  Which frames a hunt loses, and drops under back-pressure, are not checked.
* ``core_reset_eb`` reads ``EB_STATUS`` once, after the last of four core
  resets. A stale fill that lands inside 4 to 16 passes the bench's check.
* ``stop_rejoin`` showed the old fault only with the reset 180 to 220 ns
  after the stop, and ``deep_rejoin`` catches its mutant only at a skew of
  43 words. Both rest on the deskew timing as it is.
* A running lane that stops for fewer than 5 ticks and goes on can leave up
  to 4 words of latency, which the rejoin window does not cover.
* The 68 flops with an asynchronous clear are on no chain (signoff/pending,
  ``full_scan``), and the reset branch of every synchronously reset register
  is tested only released, since ``scan_mode`` holds the synchronizers'
  outputs released.
* Hold buffers needed in neither mode on the final wires: 940 at the top and
  749 in the lane.
* ``core_clk`` skew over both levels is 116.1 ps at SS, against 120 ps.
* A first sign-off of both levels' layouts from before the chain-end fix
  was run in the working build: the lane's passed, the top's was stopped
  after its mutants and grid checks had passed. Its figures are not used.
