=================================
tofd ports and registers
=================================

This page gives what is seen at the ports of ``tofd_top`` and ``tofd_lane``
and in the registers, with the formats defined in :doc:`plan`.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``phy_data[255:0]``
     - in
     - ``lane_rclk[i]``
     - south
     - lane i at bits 32i+31 to 32i
   * - ``phy_type[23:0]``
     - in
     - ``lane_rclk[i]``
     - south
     - lane i at bits 3i+2 to 3i
   * - ``lane_rclk[7:0]``
     - in
     -
     - south
     - recovered clocks, 250 MHz +/- 300 ppm
   * - ``lane_rst_n[7:0]``
     - in
     - async
     - south
     - lane resets, active low
   * - ``core_clk``
     - in
     -
     - north
     - 1.5 GHz
   * - ``core_rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - north
     - 100 MHz
   * - ``ring_rst_n``
     - in
     - async
     - north
     - ring reset, active low
   * - ``ring_req_valid``, ``ring_req_ready``
     - in, out
     - ``ring_clk``
     - north
     - SoC register request handshake; a transfer when both are 1
   * - ``ring_req_write``
     - in
     - ``ring_clk``
     - north
     - 1 write, 0 read
   * - ``ring_req_addr[15:0]``
     - in
     - ``ring_clk``
     - north
     - node, domain and offset
   * - ``ring_req_wdata[31:0]``
     - in
     - ``ring_clk``
     - north
     - write data
   * - ``ring_rsp_valid``
     - out
     - ``ring_clk``
     - north
     - one-cycle response pulse; the SoC must always take it
   * - ``ring_rsp_rdata[31:0]``, ``ring_rsp_error``
     - out
     - ``ring_clk``
     - north
     - read data (0 for writes and on errors) and error
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, out, in, out
     - ``core_clk``
     - north
     - one beat per spot result
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     -
     - north
     - test
   * - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_in[36:34]``, ``scan_out[36:34]``
     - in, out
     - ``scan_clk``
     - north
     - the top's own chains: 0 and 34 to 36 in the core domain, 1 in the ring
       domain
   * - ``scan_in[33:2]``, ``scan_out[33:2]``
     - in, out
     - ``scan_clk``
     - north
     - lane i's chain k on the pair 2 + 4i + k

The ring request port takes one access at a time: ``ring_req_ready`` is 1
only while no access is outstanding and the ring is out of reset. Every
accepted request gets exactly one response.

Lane partition ports
====================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``phy_data[31:0]``, ``phy_type[2:0]``
     - in
     - ``lane_rclk``
     - south
     - one word per lane clock
   * - ``lane_rclk``, ``lane_rst_n``
     - in
     -
     - south
     - lane clock and reset
   * - ``res_valid``, ``res_data[81:0]``
     - out
     - ``core_clk``
     - north
     - one result or token per cycle with ``res_valid``, on credits
   * - ``res_credit``
     - in
     - ``core_clk``
     - north
     - one credit returned per cycle high; the lane starts with four
   * - ``desk_tick``, ``desk_pop``, ``desk_hunt``
     - in
     - ``core_clk``
     - north
     - deskew control from the top
   * - ``desk_level[5:0]``, ``desk_mark``, ``desk_error``, ``lane_up``
     - out
     - ``core_clk``
     - north
     - deskew status to the top; ``lane_up`` is the core domain's copy of
       the lane-ready flag
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - north-west
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - north-east
     - ring to the next node
   * - ``lane_id[2:0]``
     - in
     - static
     - north
     - tied at the top; the lane's ring node is ``lane_id`` + 1
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     -
     - north
     - raw clocks and resets from the top
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     -
     - north
     - chain 0 lane domain, 1 ring domain, 2 and 3 core domain

Every lane output is driven by a register, and the top registers every lane
output next to the lane's pins. The lane registers each of its core-clock
inputs once before use. Its core-clock latencies, counted from the cycle in
which the input is high at the lane's pin:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Core cycles
   * - ``desk_pop`` with ``desk_tick``
     - the pop seen in ``desk_level`` and ``desk_mark``
     - 3
   * - ``desk_pop`` of a MARK
     - its end-of-frame token on ``res_valid``, with the result FIFO empty
       and a credit held
     - 29
   * - ``res_credit``
     - the first cycle in which the lane can spend that credit (the record
       it sends is on ``res_valid`` one cycle later)
     - 2

Registers
=========

Each register is 32 bits. Counters are 16-bit, saturate at 65535 and clear
only with their domain's reset. They read as bits 15:0, except the frame
count in ``TOP_STATUS``. Unused bits read 0, and unused bits of a written value
are ignored. Writes to read-only registers and
accesses to offsets not listed complete without error and have no effect
(reads return 0), and a read of the write-only ``CAL_COMMIT`` returns 0. An
access to domain 0 or 3, or to domain 2 of the top, returns an error.

Top, node 0, core domain
------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``TOP_STATUS``
     - RO
     - 0
     - 7:0 up set (``lane_up`` and not excluded), 8 sweep done, 9 at least
       one lane running, 31:16 frames sent (beats with ``m_axis_tlast``
       taken by the SoC, counter)
   * - 0x004
     - ``TOP_CONTROL``
     - RW
     - 0
     - 0 ``cal_enable``
   * - 0x008
     - ``KF_Q``
     - RW
     - 0x0008_0010
     - 15:0 q0, 31:16 q1
   * - 0x00C
     - ``KF_R``
     - RW
     - 0x0400_0040
     - 15:0 r_meas, 31:16 p_init
   * - 0x010
     - ``CAL_STAGE``
     - RW
     - 0
     - 15:0 phase_offset, 31:16 gain
   * - 0x014
     - ``CAL_COMMIT``
     - WO
     -
     - 15:0 amp_gate, 25:16 spot; writes {0, amp_gate, ``CAL_STAGE``} to the
       spot's calibration word
   * - 0x018
     - ``DESK_ERRORS``
     - RO
     - 0
     - failed hunts
   * - 0x01C
     - ``RESULT_COUNT``
     - RO
     - 0
     - beats sent, 32 bits, wrapping

Lane, nodes 1 to 8, core domain
-------------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_STATUS``
     - RO
     - 0
     - 0 the core domain's copy of the lane-ready flag, 1 aligned, 2
       ``desk_error`` (sticky until ``desk_hunt``), 3 elastic-buffer
       underflow, a restart of its read side as when the lane clock stops
       (sticky until a core reset)
   * - 0x004
     - ``FORMAT_ERRORS``
     - RO
     - 0
     - counter
   * - 0x008
     - ``RESULT_DROPS``
     - RO
     - 0
     - counter
   * - 0x00C
     - ``SKP_ADDS``
     - RO
     - 0
     - counter
   * - 0x010
     - ``HIST_MIN_COUNT``
     - RW
     - 1
     - 9:0 a peak below this count is weak
   * - 0x014
     - ``HIST_BUSY_MAX``
     - RO
     - 0
     - 4:0 longest time in core cycles from a CLOSE's commit to its engine
       being free, 13 once any spot has been closed
   * - 0x018
     - ``DESK_MAX_LEVEL``
     - RO
     - 0
     - 5:0 highest deskew level since core reset

Lane, nodes 1 to 8, lane domain
-------------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CRC_ERRORS``
     - RO
     - 0
     - counter
   * - 0x004
     - ``SKP_DROPS``
     - RO
     - 0
     - counter
   * - 0x008
     - ``EB_STATUS``
     - RO
     - 0x0000_001F (min 31, max 0)
     - 4:0 lowest write fill, 9:5 highest write fill, tracked as given
       under Elastic buffer in :doc:`plan`; 10 overflow (sticky)
   * - 0x00C
     - ``EB_OVERFLOWS``
     - RO
     - 0
     - words lost to a full elastic buffer

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes offer results to the merge in one cycle
     - Round robin; both are sent in the same frame; order between them is
       free.
   * - A ring write to calibration and a lookup on the same SRAM in one cycle
     - The lookup goes first and reads the old word; the write follows in the
       next cycle without a lookup.
   * - The same spot twice in the tracker pipeline
     - The second waits until the first is written back, and is updated from
       its result.
   * - Four events on one bin in one cycle
     - The bin adds 4 (saturating at 1023) in that cycle.
   * - ``desk_hunt`` and ``desk_pop`` in one cycle
     - The hunt is done and nothing is popped.
   * - A pending OPEN is loaded in the cycle in which another OPEN for the
       slot commits
     - The committing OPEN is loaded instead and counts in
       ``FORMAT_ERRORS``.
   * - A ring access to a domain in reset, or to a lane whose lane-ready flag
       is low
     - Error response at once; the access has no effect.
   * - A ring access to a domain whose earlier crossing in the same node is
       still not acknowledged
     - Error response at once; the earlier access may still complete, and its
       result is discarded. An access to the node's other domain is
       accepted.
   * - A reset of the target domain while an access crosses into it
     - The access takes effect only if it reached the domain before the
       reset, and the response carries an error.
   * - A result meets a full lane result FIFO
     - Dropped and counted in ``RESULT_DROPS``; a token waits instead, as
       given under Result builder in :doc:`plan`.
   * - A write of ``KF_Q``, ``KF_R``, ``HIST_MIN_COUNT`` or ``TOP_CONTROL``
       while results that use it are in the pipeline
     - Each use switches to the new value once, at its own stage, so results
       in flight may mix old and new values (a track started just after a
       ``KF_R`` write can hold the new ``p_init`` and ``r_meas`` while the
       update behind it still uses the old ``r_meas``).
