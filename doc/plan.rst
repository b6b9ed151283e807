=====================================
tofd depth decoder: specification
=====================================

tofd is the depth processor of a spot-scan indirect time-of-flight module.
The sensor die sends correlation taps and coarse pulse timing over eight
serial lanes. Each lane arrives on its own recovered clock and is checked,
rate-matched and aligned to the other lanes. Each lane reduces its spots to a
phase, an amplitude and a coarse-time peak. The top picks the phase wrap from
the coarse peak, tracks each of 1,024 spots with a constant-velocity Kalman
filter and streams one 64-bit result per spot on AXI4-Stream.

The design has two hardened levels: the lane partition ``tofd_lane``, placed
eight times (``u_lane0`` to ``u_lane7``), and the top ``tofd_top``, which also
holds eight SRAM macros. The ports and registers are in
:doc:`interface`. The Python reference model in ``model/`` implements every
formula in this document bit for bit.

.. contents::
   :local:
   :depth: 1

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Period
     - Uncertainty setup / hold
     - Clocks
   * - ``core_clk``
     - 0.667 ns (1.5 GHz)
     - 20 / 10 ps
     - everything after the elastic buffer, the whole top datapath
   * - ``lane_rclk`` in the lane, ``lane_rclk0`` .. ``lane_rclk7`` at the top
     - 3.998 ns (250 MHz + 300 ppm)
     - 160 / 10 ps
     - PHY input registers, CRC check, elastic buffer write side
   * - ``ring_clk``
     - 10 ns
     - 100 / 10 ps
     - ring master and the ring transport in every node
   * - ``scan_clk``
     - 10 ns, ``shift`` mode only
     - 100 / 10 ps
     - every flop in shift

Every clock path has exactly one clock mux (``clock_mux``), which selects
``scan_clk`` while ``scan_mode`` is 1. The top passes its raw clocks to each
lane, and each lane muxes its own three domains. There are no generated
clocks. Inside the core domain the 250 MHz word rate is an enable,
``desk_tick``, high in one core cycle of six.

The resets ``core_rst_n``, ``ring_rst_n`` and ``lane_rst_n`` are active low and
asynchronous to every clock. Each domain at each level has one ``reset_sync``.
It holds two flops with asynchronous clear (``DFFASRHQNx1``) followed by two
plain flops on the same clock, and only the output of the last plain flop is
used, as a synchronous reset. We add the two plain flops because the output of
the asynchronously cleared pair can fall anywhere in the cycle, and it drives
ordinary D-path logic next to logic that keeps running. With them, every flop
of the domain enters and leaves reset on the same clock edge. Reset thus
asserts 2 to 3 cycles after the pin falls and releases 4 to 5 cycles after it
rises. ``scan_mode`` = 1 holds every synchronizer released.

Lane-ready flag
---------------

``lane_rclk`` can stop while its CDR is unlocked, during a reset too, so the
lane-domain state is only trusted once the lane clock has run after reset.
Each lane has a lane-ready flop (``DFFASRHQNx1``) whose clear is the AND of
the raw ``lane_rst_n`` and ``core_rst_n``. The lane clock sets it in the first
cycle after the lane domain's synchronized reset has released. The core
domain sees it through a two-flop synchronizer. While the synchronized flag is
low, the core side of the elastic buffer reads nothing, ``lane_up`` is 0 and
the ring node answers accesses to the lane domain with an error at once.

Reset of one domain alone
-------------------------

``lane_rst_n`` (lane i)
   The lane domain resets: input registers, CRC state, the write side of the
   elastic buffer and the lane-domain registers. The lane-ready flag clears,
   so the core side of lane i empties its elastic and deskew buffers, clears
   its engines and pending spots, and sets ``lane_up`` to 0. Results already
   in the lane's result FIFO are kept. Words that arrive during reset are
   dropped and counted nowhere, since the PHY port cannot be stalled. The
   other lanes go on. Lane i rejoins as described under `Deskew`_.

``core_rst_n``
   All core logic of both levels resets. Every elastic buffer is emptied on
   both sides (the lane-ready flags clear). After reset the tracker writes
   zero into every word of the four track SRAMs (256 cycles) and
   ``m_axis_tvalid`` stays 0 until that sweep ends. A ring access to a core
   register during core reset gets an error response.

``ring_rst_n``
   The ring master and the ring transport of every node reset, and an access
   in flight is lost. ``ring_req_ready`` is 0 during reset. The datapath keeps
   running with its configuration, since configuration registers live in the
   domains that use them.

Minimum reset lengths
---------------------

A reset must be held low for at least the time that clears every
synchronizer, pipeline and handshake behind it. With ``reset_sync`` at four
stages and the crossing handshakes at two flops each way, we set:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 64 ns
     - 4 ring cycles would be needed for a ring node's core handshake; the
       core side itself needs 5 cycles (3.3 ns). We use the slowest clock
       that samples it through a handshake, ``ring_clk``, with margin:
       6 ring cycles (60 ns), rounded up.
   * - ``lane_rst_n``
     - 64 ns
     - 5 lane clocks for the lane synchronizer (20 ns), then the lane-ready
       flag must be seen low by the core and the ring node (6 ring cycles).
   * - ``ring_rst_n``
     - 64 ns
     - 5 ring cycles for the ring synchronizer, and the core and lane
       handshakes must see the toggles settle (6 ring cycles).

``lane_rclk`` must run for at least 8 cycles after ``lane_rst_n`` rises
before lane i is counted as ready; while it is stopped the lane stays down.

Lane stream
===========

The sensor sends all lanes from one transmit clock, one 32-bit word per cycle
on every lane. The lanes are therefore frequency-locked to each other, up to
300 ppm either way from 250 MHz, and differ only in phase and in skew (up to
24 words). Deskew relies on this. SKP groups go out on all lanes at once,
and a MARK goes out on all lanes at each frame start.

``phy_type[2:0]`` gives each ``phy_data[31:0]`` word its type:

.. list-table::
   :header-rows: 1

   * - Code
     - Type
     - Meaning
   * - 0
     - IDLE
     - filler, dropped by the parser
   * - 1
     - SKP
     - rate-matching filler, sent in groups of two every 512 words; the
       elastic buffer may add or drop one, and the deskew buffer removes all
   * - 2
     - MARK
     - frame start, the same word index on all lanes
   * - 3
     - SOP
     - packet header
   * - 4
     - DATA
     - packet payload
   * - 5
     - EOP
     - CRC-32 of the header and the data words
   * - 6, 7
     - reserved
     - format error if seen inside a packet, dropped elsewhere

Packets
-------

A packet is one SOP, its DATA words and one EOP. Words of other types may
not appear inside a packet, except SKP. The header word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 OPEN, 1 CLOSE, 2 EVENTS, 3 TAPS
   * - 29:27
     - slot, the histogram engine (0 to ``HIST_ENGINES`` - 1)
   * - 26:22
     - count: EVENTS data words (1 to 8), TAPS pixels (1 to 16), 0 for OPEN
       and CLOSE
   * - 21:10
     - 0, ignored
   * - 9:0
     - spot (0 to 1,023), used by OPEN; carried but not used by the others

OPEN (slot, spot)
   assigns the spot to the slot's engine. It has no DATA words.
CLOSE (slot)
   ends the spot: the engine searches its peak and the lane emits the result.
EVENTS (slot)
   carries ``count`` DATA words, each with four events. Byte k of the word
   (bits 8k+7 to 8k) is one event: bit 7 is valid, bits 5:0 the coarse bin
   (1 ns bins), bit 6 is 0.
TAPS (slot)
   carries two DATA words per pixel, ``count`` pixels. The first word holds
   taps A0 (bits 11:0) and A1 (bits 23:12), the second A2 and A3 in the same
   places. Taps are unsigned 12-bit. Bits 31:24 are 0.

The CRC is CRC-32 as used by Ethernet and zlib (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final inversion), taken over the header
and the DATA words, each word sent as four bytes with bits 7:0 first. The
EOP word carries that value, so ``zlib.crc32`` of the little-endian bytes
equals the EOP word.

Errors
------

.. list-table::
   :header-rows: 1

   * - Error
     - Action
     - Counter
   * - EOP with a wrong CRC
     - packet dropped
     - ``CRC_ERRORS`` (lane domain)
   * - a DATA or EOP word outside a packet, an SOP inside a packet, a
       reserved type inside a packet, a MARK inside a packet, a wrong number
       of DATA words for the kind and count, a count out of range, a slot of
       ``HIST_ENGINES`` or more
     - packet dropped (a MARK still takes effect)
     - ``FORMAT_ERRORS`` (core)
   * - EVENTS or CLOSE for a slot with no open spot, or for an engine still
       searching
     - packet dropped
     - ``FORMAT_ERRORS``
   * - OPEN for a slot whose spot is open and not closed
     - the new spot replaces the old one, whose bins are cleared
     - ``FORMAT_ERRORS``

Every packet takes effect at its EOP, and only if its CRC is good. This keeps
every commit in arrival order without a backlog: EVENTS words are held in an
8-word buffer and applied after the EOP, one word per cycle, and TAPS words
are added into provisional sums as they arrive, which are committed at a good
EOP or discarded.

Lane partition
==============

The units, south to north:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``phy_rx``
     - lane
     - input registers next to the south pins, type decode
   * - ``crc_check``
     - lane
     - CRC-32, 32 bits a cycle; marks each EOP good or bad; counts bad ones
   * - ``elastic_buffer``
     - lane write, core read
     - 16 entries of 36 bits; Gray pointers each way through two-flop
       synchronizers; SKP drop and add
   * - ``deskew_buffer``
     - core
     - 48 entries; SKP removed on push; hunts for MARK; reports its level
   * - ``packet_parser``
     - core
     - packet checks, EVENTS buffer, commit at EOP
   * - ``phase_unit``
     - core
     - tap sums, I/Q, pipelined CORDIC
   * - ``hist_engine`` x ``HIST_ENGINES``
     - core
     - 64 x 10-bit bins, four events a cycle, peak search
   * - ``result_builder``
     - core
     - joins phase and peak, frame tokens, 4-entry result FIFO on credits
   * - ``ring_node``
     - ring, with handshakes into core and lane
     - register accesses for this lane

``HIST_ENGINES`` is a constant in ``tofd_pkg`` (planned 4, accepted 1 to 6),
never a parameter override, because the hardened lane is placed without
overrides.

Elastic buffer
--------------

The write side writes every word but dropped SKPs, one per lane clock, with
its CRC mark (36 bits: data, type, good-CRC bit). The read side reads one
word per ``desk_tick``. The write fill is the write pointer less the
synchronized read pointer, and the read fill the write pointer as
synchronized into the core less the read pointer.

* Drop: a SKP arriving while the write fill is above 10 is not written. At
  most one SKP per group is dropped.
* Add: on a tick where the read fill is below 6 and the word at the head is a
  SKP, the SKP is passed on without advancing the read pointer. At most one
  SKP per group is added.
* The band 6 to 10 is centred on 8, half of the depth. The synchronizers and
  the one-word-per-tick read let the read fill lag the write fill by up to 3.

Overflow (a write with 16 entries in use) and underflow (a tick with the read
fill at 0 after the first fill) are sticky status bits and counters. Neither
may happen with the lanes at up to 300 ppm either way from the core's 250 MHz
tick. At 300 ppm the fills drift by 0.15 words per 512-word SKP interval, so
one SKP per group is ample.

Deskew
------

Each lane's deskew buffer (48 entries) receives the elastic buffer's output
with SKPs removed.

* While not aligned, the buffer discards every word at its head that is not a
  MARK, one per core cycle, and holds at a MARK. ``desk_mark`` is 1 while the
  head word is a MARK, aligned or not.
* ``desk_level[5:0]`` is the number of words held.
* ``desk_pop`` (only together with ``desk_tick``) pops the head word to the
  parser. Popping a MARK makes the lane aligned.
* ``desk_hunt`` makes the lane not aligned, so it hunts again.
* A pop while empty, or a push while full, sets the sticky ``desk_error``,
  makes the lane not aligned and is counted. ``desk_hunt`` clears
  ``desk_error``.

The top's ``desk_ctrl`` drives ``desk_tick``, ``desk_pop`` and ``desk_hunt``
to all lanes with equal pipeline depth, and reads back ``desk_level``,
``desk_mark``, ``desk_error`` and ``lane_up``.

* Up set: lanes whose ``lane_up`` is 1 and which have not been excluded.
* Hunt: every up lane is hunting. When every up lane shows ``desk_mark``,
  ``desk_ctrl`` pops all of them on one tick, and the lanes are running.
  If W ticks pass after the first up lane shows its MARK and another up lane
  has not, the held MARKs are released by ``desk_hunt``, ``DESK_ERRORS``
  counts one, and the hunt starts again. After two failed hunts in a row the
  missing lane is excluded from the up set until its ``lane_up`` falls and
  rises again.
* Running: on a tick where every running lane's level, less the pops still in
  flight to it, is above 0, all running lanes are popped together.
* Rejoin: a lane that comes up while others run is hunting. While it is, the
  running lanes are held at their next MARK (no pop while any running lane
  shows ``desk_mark`` at a tick). When the new lane also shows its MARK, or W
  ticks after the running lanes' MARK, all held lanes are popped together;
  in the second case the new lane is hunted again at the following MARK.
* A ``desk_error`` from a running lane takes all lanes back to hunting.

The window W and the depth follow from the skew. A lane at 24 words of skew
reaches the top up to 24 words late, plus one tick of phase between lanes,
plus the spread of the elastic buffers' fills (the band, 4 words), plus the
status loop (``desk_level`` and ``desk_mark`` are 4 core cycles old, less than
a tick). That is 24 + 1 + 4 + 1 = 30 words, so W = 30 ticks. While the
earliest lane holds its MARK for up to W ticks it keeps filling, so its depth
must cover W plus the loop and the band: 30 + 4 + 4 = 38 words, rounded up to
48 to leave margin for a rejoin held at a MARK.

Packet parser
-------------

The parser takes the deskew buffer's popped words. IDLE is dropped. A MARK
inside a packet drops the packet. Every MARK passes to the result builder as
an end-of-frame event at the time it is popped. A good packet commits at its
EOP:

* OPEN loads the slot's pending-spot register; the engine takes it when free.
* EVENTS: its words, held in an 8-word buffer, go to the slot's engine, one
  per cycle, starting the cycle after the EOP.
* TAPS: the phase unit commits its provisional sums.
* CLOSE: the engine starts its search after its last EVENTS word.

The lane clock's word rate gives one word per six core cycles, so the eight
EVENTS words are applied before any later EOP can commit.

Phase unit
----------

The unit sums each tap over the pixels of a TAPS packet as the DATA words
arrive (four unsigned 16-bit sums, ``SA0`` to ``SA3``). At a good EOP it forms
``I = SA0 - SA2`` and ``Q = SA1 - SA3`` (17-bit signed) and starts a CORDIC in
vectoring mode, pipelined one step a stage, so it accepts a spot every cycle.
The shortest TAPS packet is four words (24 core cycles), which the pipeline
takes easily. The phase and amplitude are stored for the packet's slot.

Bit-exact definition, with ``>>`` an arithmetic shift (floor) on signed
values, and x, y held in 20-bit signed:

.. code-block:: python

   ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
   if I < 0:
       x, y, z = -I, -Q, 32768
   else:
       x, y, z = I, Q, 0
   for i in range(16):
       if y >= 0:
           x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
       else:
           x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
   phase = z & 0xFFFF                  # 2**-16 turn, 100 MHz modulation
   amplitude = min(x >> 2, 65535)

``ATAN[i]`` is atan(2^-i) in units of 2^-16 turn, rounded. The CORDIC gain is
1.6468, so ``amplitude`` is about 0.41 times the magnitude of (I, Q).

Histogram engine
----------------

Each engine holds 64 bins of 10 bits in flops. An EVENTS word applies four
events in one cycle: each bin adds the number of valid events that name it
(0 to 4) and saturates at 1023. The adder is a carry-increment add with
all-ones detection, as in the add-one circuit of *High-Performance Carry
Select Adder Using Fast All-one Finding Logic* (section 2), so four events on
one bin in one cycle add 4 and never stall.

After CLOSE the engine searches the peak, eight bins a cycle over 8 cycles.
The peak is the bin with the highest count, the lowest index on a tie. It then
reads the two neighbours (0 beyond bin 0 or bin 63), clears all bins and is
free again no later than 16 core cycles after the CLOSE's EOP was popped.
Results are ``peak[5:0]``, ``n_minus``, ``n_peak``, ``n_plus``. An OPEN that
arrives while the engine searches waits in the pending-spot register.

Result builder
--------------

A spot's result is formed exactly ``RESULT_LATENCY`` = 24 core cycles after
its CLOSE commits, and an end-of-frame token exactly 24 cycles after its MARK
is popped. The search needs at most 16 cycles and the phase at most 22 after
its TAPS commits, which comes before the CLOSE. So results and tokens leave in
the order of their packets, and each result lands in the frame in which its
CLOSE arrived.

The result record (``res_data``, 82 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 81
     - token: 1 for an end-of-frame token, all other bits 0
   * - 80:71
     - spot
   * - 70:55
     - phase
   * - 54:39
     - amplitude
   * - 38:33
     - peak bin
   * - 32:23
     - n_minus
   * - 22:13
     - n_peak
   * - 12:3
     - n_plus
   * - 2
     - no_phase: no good TAPS for the slot since its OPEN (phase and
       amplitude 0)
   * - 1
     - weak: ``n_peak`` below ``HIST_MIN_COUNT``
   * - 0
     - saturated: one of the three counts is 1023

The result FIFO has four entries and sends to the top on credits: the lane
holds four credits, spends one per ``res_valid`` and gets one back per
``res_credit`` pulse. A token never waits behind a full FIFO for good: a
result is written only if no token is waiting and at least two entries are
free, otherwise it is dropped and counted (``RESULT_DROPS``). A token is
written when an entry is free and otherwise waits in a counter, in order.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``desk_ctrl``
     - ``desk_tick`` (one core cycle in six), hunt, release, pops, rejoin,
       as under `Deskew`_
   * - ``merge``
     - a 4-entry receive FIFO per lane returning ``res_credit``; a pipelined
       round-robin 8-to-1 merge that serves only the current frame
   * - ``cal_lookup``
     - reads the spot's calibration word
   * - ``wrap_select``
     - coarse time, wrap count and measured range
   * - ``tracker``
     - constant-velocity Kalman filter on the track SRAMs
   * - ``axis_out``
     - register slice to ``m_axis_*``, one beat held back for ``tlast``
   * - ``ring_master``
     - one SoC access at a time around the ring, with timeout

Merge and frames
----------------

The merge serves results from every lane whose receive FIFO holds a result
(not a token) at its head, round robin. A lane that shows a token at its
head has finished the frame. When every up lane shows a token (a lane that is
not up and has an empty FIFO is not waited for; a lane that is not up but
still holds entries is served until empty), the merge removes all tokens and
passes one end-of-frame mark down the pipeline. Order between lanes inside a
frame is free; frames never mix.

``axis_out`` holds the latest result beat back until the next beat or the
end-of-frame mark arrives, and sets ``m_axis_tlast`` on the last beat of a
frame. A frame with no results sends no beat.

Calibration and wrap selection
------------------------------

The calibration word of a spot (64 bits) holds ``phase_offset[15:0]``,
``gain[31:16]`` (unsigned, 4.12 fixed point) and ``amp_gate[47:32]``; bits
63:48 are 0. The four ``fakeram_256x64`` macros hold spots 0-255, 256-511,
512-767 and 768-1023. Words are written over the ring (``CAL_STAGE`` then
``CAL_COMMIT``); their content after power-up is unknown. While
``TOP_CONTROL.cal_enable`` is 0 (the reset value) the SRAM is still read but
the word used is offset 0, gain 4096 (1.0) and gate 0.

.. code-block:: python

   phase_c = (phase - phase_offset) & 0xFFFF
   amp_c = min((amplitude * gain) >> 12, 65535)
   adj = 1 if n_plus > n_minus else (-1 if n_minus > n_plus else 0)
   t_coarse = 4 * peak + 2 + adj             # quarter nanoseconds
   t_fine = (phase_c * 40) >> 16             # quarter nanoseconds in one 10 ns wrap
   wrap = min(max((t_coarse - t_fine + 20) // 40, 0), 6)
   z = (((wrap << 16) + phase_c) * 5996) >> 16   # range, 0.25 mm units

One wrap of the 100 MHz phase is 10 ns of round trip, 1.499 m. 5996 is
0.149896 m/ns times 10 ns over 2^16, in 0.25 mm units, times 2^16.

A result is gated (no track update) if ``no_phase`` or ``weak`` is set or
``amp_c < amp_gate``.

Tracker
-------

The track word of a spot (128 bits) in the ``fakeram_256x128`` macros (same
spot split as calibration):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - r, range
     - unsigned, 16.8, 0.25 mm units
   * - 47:24
     - v, velocity
     - signed, 16.8, 0.25 mm per frame
   * - 63:48
     - p00
     - unsigned, 12.4
   * - 79:64
     - p01
     - signed, 12.4
   * - 95:80
     - p11
     - unsigned, 12.4
   * - 111:96
     - amplitude
     - unsigned
   * - 119:112
     - age
     - frames, saturating at 255
   * - 120
     - valid
     -
   * - 127:121
     - 0
     -

The parameters ``q0``, ``q1``, ``r_meas`` and ``p_init`` (12.4, registers
``KF_Q`` and ``KF_R``) reset to 16, 8, 64 and 1024. The update of one result,
with ``>>`` the arithmetic shift and clamps to each field's range:

.. code-block:: python

   if gated:
       new = old                                   # no write-back needed
   elif not old.valid:
       r, v, p00, p01, p11 = z << 8, 0, r_meas, 0, p_init
       age = 1
   else:
       rp = clamp_u24(r + v)
       p00p = clamp_u16(p00 + 2 * p01 + p11 + q0)
       p01p = clamp_s16(p01 + p11)
       p11p = clamp_u16(p11 + q1)
       s = max(p00p + r_meas, 1)                    # 1 .. 2**17 - 1
       n = 16 - (s.bit_length() - 1)                # s << n lies in [2**16, 2**17)
       recip = (1 << 33) // (s << n)                # 2**16 .. 2**17
       k0 = min((p00p * recip) >> (17 - n), 65535)  # 0.16
       k1 = (abs(p01p) * recip) >> (17 - n)
       k1 = min(k1, 65535) * (-1 if p01p < 0 else 1)
       y = (z << 8) - rp
       r = clamp_u24(rp + ((k0 * y) >> 16))
       v = clamp_s24(v + ((k1 * y) >> 16))
       p00 = clamp_u16(p00p - ((k0 * p00p) >> 16))
       p01 = clamp_s16(p01p - ((k0 * p01p) >> 16))
       p11 = clamp_u16(p11p - ((k1 * p01p) >> 16))
       age = min(age + 1, 255)
   amplitude = amp_c                               # not for gated results

The tracker accepts a result every second cycle. Track SRAMs are read on
even cycles and written on odd ones, so the pipeline length from read to
write is odd. A result whose spot is still in the pipeline waits until that
spot has been written back, so every result sees the state left by the one
before it.

Output beat
-----------

One 64-bit beat per result, ``m_axis_tdata``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - range, ``r >> 8`` after the update
   * - 31:16
     - velocity, ``v >> 4`` clamped to signed 16 bits (0.25 mm per frame, 12.4)
   * - 47:32
     - amplitude, ``amp_c``
   * - 53:48
     - flags: 48 gated, 49 no_phase, 50 weak, 51 saturated, 52 new track
       (this result started it), 53 wrap at its limit (0 or 6 chosen by clamp)
   * - 63:54
     - spot

For a gated result, range and velocity are the stored track's, unchanged.

SRAM schedule
-------------

Both SRAM wrappers (``sram_track``, ``sram_cal``) register the macro's read
data in the cycle after the access, so read data is available two cycles after
the address. ``cal_lookup`` reads on the cycles the merge delivers a result.
A ring write to calibration (from ``CAL_COMMIT``) waits for a cycle with no
lookup; a lookup and a ring write to the same spot in one cycle give the
lookup the old word. After ``core_rst_n`` the tracker sweeps all 256 addresses
of the four track SRAMs, writing zero, before it accepts a result.

Register ring
=============

The ring is a 16-bit flit bus with a valid bit, clocked by ``ring_clk``: from
the master through the top's node 0, lanes 0 to 7 (nodes 1 to 8) and back to
the master. Each node registers every flit (one cycle a node). A frame is
four flits:

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
   * - 0
     - 15:14 kind (1 read, 2 write, 3 response, 0 poll), 13:10 sequence tag,
       9:6 node, 5 error, 4:0 0
   * - 1
     - address[15:0]
   * - 2
     - data[15:0]
   * - 3
     - data[31:16]

Addresses: bits 15:12 node (0 top, 1 to 8 lanes 0 to 7), 11:10 domain (1
core, 2 lane; 0 and 3 reserved, error), 9:0 the register's byte offset.

A node never inserts a frame; it only changes frames that pass it. A request
for the node starts the access, and the node turns the frame into a poll of
the same tag. The master sends a poll frame with the tag while it waits; a
node whose access is done turns a poll with its tag into the response, with
the read data and the error bit. A node answers a request at once with an
error while the target domain is in reset or, for the lane domain, while the
lane-ready flag is low, or while an earlier access it started has not been
acknowledged (the node then keeps waiting for that acknowledge and discards
its result). The master drops any response whose tag is not the one it is
waiting for, and answers the SoC with an error 256 ring cycles after sending
the request if no response came. The tag counts up by one per access.

Inside a node, an access crosses into the core or lane domain by a request
toggle with the address, write flag and data held, and comes back by an
acknowledge toggle with the read data held. Each toggle passes a two-flop
synchronizer, and the held data is stable for the whole crossing.

The registers are in :doc:`interface`.

Scan and clock gating
=====================

Every flop is a scan flop. Clock gates are ``ICGx*`` behind ``clock_gate``, with
the test enable on ``scan_en``. Chains never cross a clock-mux branch: in
each lane, chain 0 is the lane domain, chain 1 the ring domain and chains 2
and 3 the core domain; the top has two chains of its own and passes each lane
chain to its own port pair. No chain ends on a synchronizer's first stage.
The scan ports are in the RTL with outputs tied low until the flow stitches
the chains.
