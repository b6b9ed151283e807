=============
Design review
=============

The plan of tofd was reviewed before any design work, from the requirements
and the plan alone. Each fault below was shown with a concrete case worked
through the plan. The specification (:doc:`plan`) contains every fix, and
each fault has a bench run or a flow run that covers it. The bench runs are
listed under Verification in the specification.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``desk_ctrl`` decided pops from lane status that was 4 to 7 cycles
       old. Right after a pop it still saw data and popped again, reading an
       empty buffer or popping a MARK while the lanes were being aligned.
     - serious
     - Each lane hunts for its own MARK and holds there, and reports its
       level. The status loop of ``desk_ctrl`` is exactly one tick, so no pop
       is in flight when it decides, and it pops at most once a tick. A pop
       when empty is a sticky error.
     - ``ppm_zero``, ``ppm_minus`` and ``ppm_plus``, asserting no pop when
       empty, no MARK popped unless every up lane pops one, and the same word
       index on every lane
   * - R2
     - Events were applied one per cycle, so an 8-word EVENTS packet held up
       the CLOSE 12 cycles later. The engine was free 30 to 36 cycles after
       the CLOSE instead of 16.
     - serious
     - A whole DATA word is applied per cycle, each bin adding 0 to 4 with
       saturation. An OPEN waits in a pending-spot register.
     - ``workload``: 8 words then CLOSE, OPEN and EVENTS on one slot, events
       piled and spread, CLOSE right after OPEN; it prints
       ``hist_free_cycles``, at most 16
   * - R3
     - With valid and ready registered on both sides of the lane link, up to
       three results in flight reached a full receive register when the top
       dropped ready, and were lost without a count.
     - serious
     - Credit flow: a 4-entry receive FIFO per lane at the top returns
       ``res_credit`` for each result taken.
     - ``backpressure``, with ``m_axis_tready`` low for 100 cycles while
       every lane closes spots back to back, asserting that no receive FIFO
       is written while full
   * - R4
     - A lane at 24 words of skew arrives 26 to 30 words late once the tick
       phase, the elastic buffers' fill spread and the status loop are
       counted. It was taken as late, and the 32-entry deskew buffer
       overflowed.
     - serious
     - The window W (30 ticks) and the deskew depth (48 entries) are derived
       from these terms.
     - ``ppm_zero``: lanes at 0 and 24 words of skew, phase swept over one
       word, elastic buffers started at opposite edges of their band; no late
       flag, and the deskew level stays below the depth
   * - R5
     - Each PHY model had its own ppm offset, so the lanes drifted apart,
       which no deskew can absorb. A 667 ps bench core clock made every lane
       fast, so SKP addition never ran.
     - serious
     - The lanes are frequency-locked to one transmitter, as the interface
       states. Each run uses one common offset with per-lane phase and skew,
       and the bench core clock is 666.667 ps.
     - ``ppm_minus``, ``ppm_zero`` and ``ppm_plus`` at 24 words of skew,
       printing fill ranges, SKP adds and drops and the highest deskew level;
       SKP adds at -300 ppm; no elastic buffer empties or overflows
   * - R6
     - With ready low across a MARK, the round-robin merge sent a result of
       frame f + 1 ahead of one of frame f, and ``m_axis_tlast`` closed the
       wrong frame.
     - serious
     - Each lane sends an end-of-frame token. The merge serves only the
       current frame, and ``axis_out`` holds one beat back for
       ``m_axis_tlast``.
     - ``backpressure``, with ready low across a MARK and results on both
       sides; frame numbers never decrease, and ``m_axis_tlast`` falls on the
       model's last beat of each frame
   * - R7
     - Without an alignment window, a MARK lost in a reset, a corrupted MARK
       or a lane sending only IDLE left the other lanes holding a stale MARK.
       They overflowed and then realigned one frame apart for good.
     - serious
     - A held MARK ages out after W ticks, an error is counted and the hunt
       restarts. After two failed hunts the missing lane leaves the up set,
       and it rejoins only inside W. A push into a full buffer forces a new
       alignment.
     - ``r7_window`` (one MARK corrupted, one lane sending only IDLE, a lane
       25 words late), ``core_reset`` and ``lane_reset`` (reset released at
       each tick across the window); the other lanes keep producing results
   * - R8
     - ``lane_rclk`` can stop while its CDR is unlocked. Lane flops with a
       synchronous reset then kept random values, the core read a random
       write pointer and committed garbage packets, and a ring access to the
       lane never completed, its late answer being taken for a later access.
     - serious
     - A lane-ready flag on asynchronously cleared flops, set only after the
       elastic buffer's write side has been seen in reset. The write side,
       the core side and the ring wait for it. Ring frames carry a sequence
       tag, and stale answers are dropped.
     - ``clock_stop``: one lane clock stopped through all resets and 1 us
       after; no result or MARK from that lane before its first MARK,
       ``m_axis_tvalid`` never unknown, a ring read to the lane answers with
       an error and the next two accesses with their own data; also the
       four-state simulation
   * - R9
     - The stage budget assumed 45 ps of clock to output. ``SDFHx1`` takes
       72 ps in LVT and 98 ps in RVT at SS, so a stage cut to 500 ps missed
       by 22 to 56 ps.
     - serious
     - Flops are LVT, and the logic is pipelined to 430 ps per stage.
     - Placement of the first synthesis at SS, with clock to output and setup
       read from the worst paths and compared with the core stage budget
   * - R10
     - ``core_clk`` insertion is at least about 587 ps with LVT clock cells
       and upper-layer trunks, 743 ps with RVT clock cells and 761 ps with the
       platform's default clock RC, against 650 ps. Two muxes in series added
       57 to 75 ps.
     - serious
     - All clock cells LVT, trunks on M6 and M7 at the top and M5 in the lane
       with the clock RC set to match, one mux per clock path, and a split of
       270 ps at the top, 330 ps in the lane and 50 ps held.
     - Clock tree at each level, then flat timing over both levels reporting
       the latency from the top ``core_clk`` pin to every register against
       650 ps and the skew against 120 ps
   * - R11
     - The stock abstract writer obstructs every used layer over the whole
       block, so the lane's LEF closed all of M6, the reserved third
       included. The top's own M6 routing could do the same across the lane
       row.
     - serious
     - The bands are routing blockages in the lane flow. Our own script
       writes the abstract with M6 obstructed only outside the bands, and
       the top keeps the bands clear across the whole die width.
     - The floorplan check, which fails if an M6 obstruction, pin or top
       wire overlaps a band (seen failing on a bad LEF), and a trial route of
       west-to-east M6 nets through each band in a scratch top session

Findings on the specification
=============================

A second review took the detailed specification through the same kind of
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The output of an asynchronously cleared synchronizer can fall anywhere
       in the cycle. Used directly as a synchronous reset, it entered the
       D logic of flops next to others that still ran, so a domain entered
       reset over two edges.
     - serious
     - ``reset_sync`` has two plain flops after the asynchronously cleared
       pair, and only the last one is used, so every flop of the domain
       enters and leaves reset on the same edge.
     - ``min_resets`` and ``core_reset``; the sign-off crossing check of the
       reset scheme
   * - S2
     - TAPS words were drained into the sums after the EOP, which pushed the
       following CLOSE back. The engine then became free late, and the
       events of a reused slot met a busy engine.
     - serious
     - Tap sums are provisional while the words arrive, and every packet
       commits at its EOP. The engine is free 13 cycles after the CLOSE
       commits.
     - ``workload`` (16-pixel TAPS packets, then CLOSE and slot reuse),
       which prints ``hist_free_cycles``
   * - S3
     - An end-of-frame token could overtake the frame's last result, which
       was still in the search or CORDIC, or be lost in a full result FIFO.
     - serious
     - Results and tokens leave exactly 24 cycles after their commit, so
       they keep packet order. Space is kept for tokens, and a result that
       finds too little room is dropped and counted instead.
     - ``backpressure`` (ready low across a MARK with the result FIFOs
       full); ``workload``
   * - S4
     - A lane that came up late with 24 words of skew could never align,
       since the running lanes had already passed the MARK it needed.
     - serious
     - While a rejoining lane is waited for, the running lanes are held at
       their next MARK. All are released together when it shows its MARK.
       If W ticks pass first, or a running lane's buffer nears full, every
       lane hunts, so the words held meanwhile never stay as latency.
     - ``ppm_zero`` (a lane at 24 words of skew reset and rejoining while the
       others run); ``lane_reset``
   * - S5
     - Short TAPS packets came faster than an iterative 16-step CORDIC
       could finish, and overwrote a spot still being converted.
     - serious
     - The CORDIC is fully pipelined and takes one spot per cycle. The
       shortest TAPS packet is 24 core cycles.
     - ``workload`` (back-to-back short TAPS packets)
   * - S6
     - A register write to a domain that was not ready was answered with an
       error, but still crossed later and took effect.
     - serious
     - A node answers at once with an error while the domain is not ready,
       and refuses a new access while an earlier crossing into the same
       domain is not acknowledged. Either way the access never starts. A
       domain reset absorbs a request in flight without performing it.
     - ``ring_reset``, ``core_reset``, ``lane_reset`` and ``clock_stop``,
       with ring writes during and right after each reset read back
       afterwards

Findings on the change of release 1.1
======================================

The PHY registers' capture edge and the test timing of release 1.1 were
reviewed in the same way, from the requirements, the specification and the
change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The PHY launches on the ``lane_rclk`` edge at its own pin, while the
       lane timed its PHY port from its registers' mean clock arrival. The
       top, which times the same pins through the lane's view, paid each
       lane's clock insertion (about 210 ps at FF) as hold delay: 4,294
       hold buffers on the 280 PHY input bits, 14 to 18 a bit.
     - serious
     - ``phy_rx`` captures on the falling edge and registers the word again
       on the rising edge. Both levels time the PHY port from the edge at the
       pin.
     - sign-off slack at both levels; flat timing; the hold-buffer table of
       runs/hold_recovery.rst
   * - C2
     - A falling-edge capture followed by the CRC logic made the CRC path
       a half-period path. With the recovered clock 62% high it missed setup
       by 62 ps at SS, and at 33% high the PHY input missed by 27 ps.
       Neither the requirements nor the plan bounded the duty cycle.
     - serious
     - The rising-edge register after the capture, a duty cycle of 40% to
       60% in the specification, and 400 ps more setup uncertainty on paths
       between the two edges in both levels' constraints.
     - sign-off slack at both levels
   * - C3
     - The flat-timing check stopped on any register on a clock's falling
       edge, so it could no longer run on the lanes.
     - serious
     - The check takes each register's latency on its active edge.
     - ``make check-flat-timing``
   * - C4
     - After a capture, the falling-edge block shifts half a cycle before
       the flop behind it, so the block's last captured bit is never
       unloaded.
     - minor
     - None in the chain. The same word is captured by the rising-edge
       registers behind the block, whose bits are unloaded. The
       specification states the capture order.
     - none; stated in the specification under Scan and clock gating

Open point
==========

The top's static IR drop against its 2% share depends on the bump array. The
specification sets each rail's bumps about 40 um apart, and the first full
sign-off run at the top measures the drop.

Known weaknesses
================

These were found by reasoning and unit runs, have no fix yet, and stay open.

.. list-table::
   :header-rows: 1

   * - Case
     - Severity
     - Status
   * - After a core reset during which a lane clock was stopped, the lane's
       EB_STATUS fill range can take one stale value.
     - minor
     - open; masked for the stopped lane in ``clock_stop``
   * - The internal assertions of the tracker, ``gated_fifo`` and
       ``receive_fifo`` (reads on even cycles, no push into a full queue)
       were taken out of the RTL, since a start from all ones fires them
       before the first reset. A lost entry would still show as a wrong or
       missing result.
     - minor
     - open; no bench assertion stands in for them
   * - The reset-during-crossing test in ``min_resets`` drops the core reset
       nine ring cycles after the transfer starts, a figure measured on the
       current ring pipeline. A longer pipeline would make the reset land
       too early, and the test would then pass without testing the crossing.
     - minor
     - open; the delay is a bench constant
   * - A lane reset while a register read crosses into the lane domain is
       not tested, only the core-domain case.
     - minor
     - open
   * - The top bit of a 16-bit counter needs 32,768 events, far more than a
       bench run holds, so a mutant there survives (at present bit 15 of
       ``RESULT_DROPS``). The survivors that no port can see are listed
       under Verification in the specification.
     - minor
     - open; listed by sign-off's mutants check
   * - The AXI port registers behind ``m_axis_tready`` have a narrow timing
       window. The port's budget (333 ps late, 0 ps early) counts from a
       register on the tree that matches the lanes', and the 5% derates over
       both tree paths cost about 50 ps at SS on each side. The clock muxes'
       two functional-clock pins on separate leaves cost another 46 ps at SS,
       and hold pads shared with the late paths left ``spare_valid`` and
       several ``m_axis_tdata`` registers unable to meet both checks.
     - serious
     - closed: both mux pins on one leaf, and a timing ECO that pads each
       early path on its own branch (runs/signoff_pass.rst). They meet
       setup by 8.9 ps at SS in flat timing and by 6.7 ps at sign-off on the
       layouts of fbd7081 (runs/reset_views_pass.rst). The margin moves
       between about 7 and 27 ps from one layout to the next with no change
       to their logic or constraints, so it stays a weakness; a change near
       ``axis_out`` still needs the ECO again.
   * - The bench never reads ``RESULT_DROPS``, so any mutant of that counter
       survives.
     - minor
     - open
