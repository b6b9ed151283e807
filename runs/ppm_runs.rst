=====================================
Bench runs at -300, 0 and +300 ppm
=====================================

The sensor sends every lane from one transmit clock, so all eight lane
clocks sit at the same offset from the core's 250 MHz word tick. The
elastic buffers absorb that offset by dropping or adding one SKP per group,
and they must never run empty or overflow at up to 300 ppm either way. We
run the bench cases ``ppm_minus``, ``ppm_zero`` and ``ppm_plus`` on the RTL
and on both routed netlists together, with ``make ppm-runs``. Lanes 1 and 4
are 24 words late in ``ppm_minus`` and ``ppm_plus``, and every odd lane in
``ppm_zero``, which also resets one lane at 0 and one at 24 words of skew and
lets them rejoin.

The bench prints one line per lane at the end of each run, from the lane's
registers: the lowest and highest write fill of the elastic buffer
(``EB_STATUS``, tracked once the fill first reaches 8), the overflow flag,
the underflow bit of ``LANE_STATUS``, ``SKP_ADDS``, ``SKP_DROPS`` and
``DESK_MAX_LEVEL``. It fails on an overflow or an underflow, and at -300 ppm
on any lane of the case's add list whose ``SKP_ADDS`` reads 0. It reads
those counters no earlier than the case's add word, and has no check of the
drops lane by lane. The tables below therefore also fail a run in which a
lane made fewer than two adds at -300 ppm, or fewer than two drops at
+300 ppm.

Cases tuned to one phase
========================

Until this change ``ppm_minus`` failed on the routed netlists, from those
of *Second pass: sign-off of both levels, hold ECO, freeze* to those of
*Final pass: reset-pin checks and the hold margin*::

   ERROR at 36251000: -300 ppm: lane 2 made no SKP add
   ERROR at 36771000: -300 ppm: lane 1 made no SKP add
   ERROR at 37291000: -300 ppm: lane 0 made no SKP add

The case expected adds on lanes 0 to 2 alone and read their counters from
31.2 us on. It put the three lanes at a phase of 1.6 ns, at which the RTL
made the first add just before that read. On the netlists, whose flop
models give 50 ps from clock to output, the three lanes settled one word
fuller, so their first add came one slip (13.3 us) later, after the read.
A lane's fill steps at one point of its phase against the tick, and a phase
just past that point delays every add by a whole slip. The 1.6 ns lanes sat
next to that point, and the netlists' 50 ps moved them across it. The
buffers behaved as specified in both views, and the case tested the
phase rather than the buffer. ``ppm_plus`` had the same weakness the other
way round: it began its register reads 2.7 us into the run, lanes 0, 1
and 4 showed no drop, and the bench asked for none.

Two adds or drops at any phase
==============================

Both cases now run long enough for every lane to make two adds or two drops
at any phase, with one slip to spare, before the bench reads the counters.

At -300 ppm a lane word lasts 4.0012 ns against the tick of 4 ns, so every
lane slips one word against the tick each 3,333 words (13.3 us), whatever
its phase. The read side starts at a read fill of 8, or of 9 when a word
lands on the first tick, and such a lane is back at 8 within one core cycle
of drift (556 words, 2.2 us). The first SKP group after the fill falls
below 6 adds one SKP, which takes the fill back to 6, and the groups come
every 512 words (2.05 us). A lane's second add thus comes at most four
slips, the drift and a group after the start. At +300 ppm the write fill
rises instead. Its highest value is 10 once the read side runs, and a SKP
that arrives with the write fill above 10 is dropped, so the second drop
comes at most two slips, the drift and a group after the start. We allow
1 us for the start itself (reset release, the first eight words and the
lane-ready synchronizers).

.. list-table::
   :header-rows: 1

   * -
     - ``ppm_minus``, second add
     - ``ppm_plus``, second drop
   * - Slips before it
     - 4
     - 2
   * - Latest time
     - 58.6 us
     - 31.9 us
   * - With one slip more, for a lane one word fuller or emptier
     - 71.9 us
     - 45.3 us
   * - Counters read from
     - 71.9 us (word 17,979)
     - 45.3 us (word 11,321)
   * - Latest second add or drop seen, RTL and netlists
     - 57.5 us (lane 1)
     - 30.8 us (lane 4, and lane 1 on the RTL)

The case generator derives both read times from these terms. The changes:

* ``ppm_minus`` has ten frames of 1,250 words instead of two (12,724 words
  a lane, 140 beats). All eight lanes are on its add list, and their
  counters are read from 71.9 us instead of 31.2 us. The other registers
  are read after the last frame, from 51 us.
* ``ppm_plus`` keeps the lanes busy with frames until 45.3 us (12,282 words
  a lane, 680 beats), and every register is read after that. The frame of
  peak-edge spots still runs while they are read.
* Both cases put the eight lanes at phases 500 ps apart (137 to 3,637 ps),
  in no order of skew, and keep the skews of 0 to 24 words.
* ``ppm_zero`` is unchanged.

To check the bounds we also simulated the elastic buffer alone at 24
phases and four group positions at each offset, in a scratch bench that is
not kept. The first adds came 29.7 to 44.1 us after the start, the second
adds by 57.4 us, and the second drops by 30.7 us.

Netlists
========

The netlist runs used the release 1.0 layouts of commit 72b92c0, whose
final DEFs have the SHA-256 digests 7f77e3da5f5e (lane)
and cf47ba8ccce4 (top) listed in *Gray-coded pointer buses*. They ran in
four states from an unknown start, with the kit's cell models and the
project's LVT and SLVT wrappers, which give every flop 50 ps from clock to
output, and without the cells' timing checks.

``make ppm-runs`` takes the netlists from each level's final views
(final.v, final.def and final.spef in ``BUILD/LEVEL/``). For these runs the
three files of each level were copied from the release build into a build
folder of their own, and make was told to take the final databases as they
are, so that it ran no stage of the flow::

   make BUILD=DIR -o DIR/tofd_lane/final.odb -o DIR/tofd_top/final.odb ppm-runs

Final views copied into such a folder later make it write the netlists
again and redo the netlist runs. In a build folder that holds the whole
flow, ``make ppm-runs`` alone does the same.

``make ppm-runs`` ran again on the routed netlists of release 1.1 (commit
2496712, the run *Hold recovery*), whose lanes capture the PHY word on the
falling edge. All six runs passed, and the generated tables came out
unchanged: the same fills, SKP adds and drops and deskew levels.

Results
=======

All six runs pass. Every lane made three or four adds at -300 ppm and three
to five drops at +300 ppm, with the same counts on the RTL and on the
netlists. No elastic buffer ran empty or overflowed. The write fill stayed
between 7 and 11 of 16 entries (7 at -300 ppm, against 8 before), and the
deskew level reached at most 27 of 48.

.. list-table::
   :header-rows: 1

   * - ``ppm_minus``
     - Before, RTL
     - Before, netlists
     - Now, RTL
     - Now, netlists
   * - Lanes on the add list
     - 0 to 2
     - 0 to 2
     - all eight
     - all eight
   * - Add counters read from
     - 31.2 us
     - 31.2 us
     - 71.9 us
     - 71.9 us
   * - Adds a lane, fewest to most
     - 0 to 1
     - 0 to 1
     - 3 to 4
     - 3 to 4
   * - SKP adds over the lanes
     - 5
     - 2
     - 27
     - 27
   * - Bench result
     - pass
     - fail, 3 errors
     - pass
     - pass

We timed every add and drop with a probe on the elastic buffer's add and
drop (on the netlists, on the lowest flop of each counter) in runs made for
this record and not kept. The netlists made them at the same times as the
RTL, within 10 ns, but for three, which came one SKP group (2.05 us)
earlier: lane 7's third add and lane 1's second and fourth drops.

.. list-table::
   :header-rows: 1

   * - Lane
     - Phase (ps)
     - First and second add, RTL
     - First and second add, netlists
     - First and second drop, RTL
     - First and second drop, netlists
   * - 0
     - 137
     - 34.9, 49.2 us
     - 34.9, 49.2 us
     - 12.3, 24.6 us
     - 12.3, 24.6 us
   * - 1
     - 1637
     - 43.2, 57.5 us
     - 43.2, 57.5 us
     - 16.5, 30.8 us
     - 16.5, 28.8 us
   * - 2
     - 3137
     - 39.0, 51.3 us
     - 39.0, 51.3 us
     - 8.2, 20.5 us
     - 8.2, 20.5 us
   * - 3
     - 637
     - 32.9, 47.2 us
     - 32.9, 47.2 us
     - 12.4, 26.7 us
     - 12.4, 26.7 us
   * - 4
     - 2137
     - 41.1, 55.4 us
     - 41.1, 55.4 us
     - 4.2, 18.5 us
     - 4.2, 18.5 us
   * - 5
     - 3637
     - 36.9, 49.2 us
     - 36.9, 49.2 us
     - 10.3, 22.6 us
     - 10.3, 22.6 us
   * - 6
     - 1137
     - 30.8, 45.2 us
     - 30.8, 45.2 us
     - 14.4, 28.8 us
     - 14.4, 28.8 us
   * - 7
     - 2637
     - 39.0, 53.3 us
     - 39.0, 53.3 us
     - 6.2, 20.5 us
     - 6.2, 20.5 us

The tables' RTL runs used the RTL as it stands beside this record. The
probe runs on it and on the RTL of 72b92c0 gave the same times.

The longer cases cost time. Each view's runs went side by side, one thread
each:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - RTL
     - Netlists
     - Sign-off's bench, before and now
   * - ``ppm_minus``
     - 77 us (38 us before)
     - 5 s
     - 126 s
     - 6.6 s, 16.8 s
   * - ``ppm_zero``
     - 29 us
     - 4 s
     - 71 s
     - 4.0 s, 4.4 s
   * - ``ppm_plus``
     - 67 us (25 us before)
     - 4 s
     - 128 s
     - 4.0 s, 16.0 s

Sign-off's bench check (``--only lock,design,bench``) passed at both levels
with the new cases. Its twelve runs took 51 and 52 s together at the two
levels on a busy machine, against 27 s in the last CI run, and so went over
the 40 s that it aims at, which it notes as slowing its gate-level and
mutant runs.

The tables below are written by ``make ppm-runs`` from the bench's lines.
Each view's logs and the simulator's exit status stay in
``BUILD/checks/ppm/``.

.. include:: ppm_tables.rst

Not run or not checked
======================

* The netlist runs started from unknown states in four states, not from
  the random starts and the all-ones start of sign-off's gate-level runs,
  and sign-off's gate-level check was not run on the new cases.
* No run had cell or wire delays beyond the models' 50 ps from clock to
  output.
* Each case ran with one seed.
