=====================================
Bench runs at -300, 0 and +300 ppm
=====================================

The sensor sends every lane from one transmit clock, so all eight lane
clocks sit at the same offset from the core's 250 MHz word tick. The
elastic buffers absorb that offset by dropping or adding one SKP per group,
and they must never run empty or overflow at up to 300 ppm either way. We
ran the bench cases ``ppm_minus``, ``ppm_zero`` and ``ppm_plus`` on the RTL
and on both routed netlists together, with ``make ppm-runs``. Lanes 1 and 4
are 24 words late in ``ppm_minus`` and ``ppm_plus``, and every odd lane in
``ppm_zero``, which also resets one lane at 0 and one at 24 words of skew and
lets them rejoin.

The netlists are those of the run *Closure pass: five engines, balanced
tree, SPEF read*, with ``HIST_ENGINES`` = 5. The runs were made again on the
netlists of commits 0aec5df and 20d577d (*Final pass: reset-pin checks and
the hold margin*), and ``make ppm-runs`` wrote the same tables both times. The generated tables below come
from them. The hand-written table of the failing run comes from the earlier
six-engine netlists of the run *Second pass: sign-off of both levels, hold
ECO, freeze*, on which the same three errors appeared. They ran in four states from an unknown
start, with the kit's cell models and the project's LVT and SLVT wrappers,
which give every flop 50 ps from clock to output, and without the cells'
timing checks.

The bench prints one line per lane at the end of each run, from the lane's
registers: the lowest and highest write fill of the elastic buffer
(``EB_STATUS``, tracked once the fill first reaches 8), the overflow flag,
``SKP_ADDS``, ``SKP_DROPS`` and ``DESK_MAX_LEVEL``. It had no figure for an
empty buffer, and only ``ppm_minus`` checked the underflow flag. The bench now
also reads ``LANE_STATUS`` in these runs, prints its underflow bit in the
same line and fails when it is set.

Results
=======

No elastic buffer ran empty or overflowed in any of the six runs. The write
fill stayed between 8 and 11 of 16 entries, and the deskew level reached at
most 27 of 48. At +300 ppm the lanes dropped SKPs and added none, and at
-300 ppm they added SKPs and dropped none.

Five runs passed. ``ppm_minus`` failed on the netlists, on the bench's own
check that lanes 0 to 2 make an SKP add before it reads them::

   ERROR at 36251000: -300 ppm: lane 2 made no SKP add
   ERROR at 36771000: -300 ppm: lane 1 made no SKP add
   ERROR at 37291000: -300 ppm: lane 0 made no SKP add

On the netlists these three lanes, whose phase is 1.6 ns, settle one word
fuller than on the RTL. At -300 ppm a lane slips one word against the tick
every 13.3 us, so their first add would come about 13 us after the bench
reads ``SKP_ADDS`` at 31.2 us. Lanes 3 and 4 made their adds instead. The
buffers behaved as specified in both runs. The case was tuned to reach an
add at that phase just before the read, and the 50 ps from clock to output
in the netlist's models moves the point where the read side starts. We
believe this is the cause, but have not traced it to the cycle. The
gate-level check of *Sign-off record, both levels*, whose cells switch
without delay, passed ``ppm_minus`` at both levels, and in its runs of the
lane's netlist lanes 0 to 2 made their adds as on the RTL.

.. list-table::
   :header-rows: 1

   * - ``ppm_minus``
     - RTL
     - Netlists
   * - Lanes 0 to 2 (phase 1,600 ps): fill, adds
     - 8 to 9, one add each
     - 9 to 10, no add
   * - Lanes 3 and 4: fill, adds
     - 8 to 10 and 8 to 9, one add each
     - 8 to 10 and 8 to 9, one add each
   * - SKP adds over the lanes
     - 5
     - 2
   * - Lowest fill, underflow, overflow
     - 8, none, none
     - 8, none, none
   * - Bench result
     - pass
     - fail, 3 errors

The failing run stays in this record as a miss. The fix belongs in the
bench case: read the lanes' add counters late enough for a lane that starts
one word fuller, or expect the adds on whichever lanes reach the threshold
first. Neither has been made.

The tables below are written by ``make ppm-runs`` from the bench's lines.
Each view's logs and the simulator's exit status stay in
``build/checks/ppm/``.

.. include:: ppm_tables.rst

Not run or not checked
======================

* The netlist runs started from unknown states in four states, not from
  the random starts and the all-ones start of sign-off's gate-level runs.
* No run had cell or wire delays beyond the models' 50 ps from clock to
  output.
* Each case ran with one seed.
* The hand-written table of ``ppm_minus`` was not redone on the five-engine
  netlists; the bench's errors there were the same three lines.
