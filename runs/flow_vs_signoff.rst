=====================================================
Flow timing against sign-off, and the repair buffers
=====================================================

The flow's final reports listed hold misses that sign-off's slack check of
the same layout did not: down to -22.0 ps into the top's calibration SRAMs
and -5.0 ps in the lane. We timed the worst endpoint of each level in both
timers on the same layouts, and counted the buffers that the repair steps
add. The lane here is the routed database of the five-engine trial build
(``HIST_ENGINES`` = 5), and the top is the routed top of the second pass,
timed with the lane views that it was built against. Paths into the SRAMs
rest on their typical-only views and are estimates.

Flow timing without wires
=========================

``final.tcl`` extracts the routed layout and writes the SPEF, but never
reads it back. The place-and-route tool hands an extraction to its timer
only through ``read_spef``, and says so in every final log (the line is
in tools/README.rst, Log excerpts).

So the final reports timed every net as pin loads alone. The same holds for
the hold repair in ``drt.tcl`` and the reports of ``eco.tcl``. The lane's
timing views are not affected: the slow view written with the SPEF read
back is byte for byte the one in the build. The path into
``u_cal_lookup.g_sram[2].u_cal.u_ram/wd_in[26]`` at the fast corner shows
it (flow without the SPEF, then with it, in ps)::

   without: write_word_q[26]/CLK 174.8  wd_in[26] 246.0  SRAM clk 226.1  slack -22.0
   with:    write_word_q[26]/CLK 266.7  wd_in[26] 405.6  SRAM clk 334.9  slack +35.2

The data path to the SRAM pin is about 70 ps of wire and hold buffers, and
the clock path gains less than that. Sign-off reads this endpoint at
+31.3 ps. The lane's -5.0 ps at
``u_deskew_buffer.g_entry[32].word[0]/SI`` is +12.9 ps in sign-off.

Everything else matched. Sign-off extracts once for ASAP7 (its SS, TT and
FF SPEFs are byte for byte the same), so one SPEF read for both corners is
right. Both timers link the SRAMs' typical view at every corner and the
lane's own slow and fast views, and the derates and constraint files are
the same. Reading sign-off's SPEF into the flow's session moved the lane's
slacks by at most 2.1 ps, from the via resistances that sign-off sets.

Shift mode without a scene
==========================

``open.tcl`` read the shift SDC before it defined the shift scenes. The
mode was then not timed while the SDC asked for its reference register;
the timer warned that the mode had no scene (tools/README.rst, Log
excerpts).

So every shift-mode port budget counted from the ideal clock edge. The
clock tree stage and the final reports read the constraints again and
were not hit, but the global-route stage repaired hold against these
budgets. On the lane's clock-tree database, ``phy_data[23]`` into
``u_phy_rx.rx_data[23]`` at ``shift_fast`` reads -149.8 ps with the old
order and +20.3 ps with the scenes defined first. That stage added 1,388
hold buffers in the lane (76 endpoints) and 12,352 at the top, mostly 15
to 20 buffers on each ``phy_data``, ``ring_in`` and ``m_axis_tready``
path.

Fix
===

``final.tcl``, ``drt.tcl`` and ``eco.tcl`` read back the SPEF that they
write, and read it once more after the constraints, as sign-off does.
``open.tcl`` defines the shift scenes before the constraints are read.

With these, ``final.tcl`` on the existing fill databases gave (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner, check
     - Flow before
     - Flow after
     - Sign-off
   * - Lane, func, slow, setup
     - 33.5
     - 3.8
     - 9.2
   * - Lane, func, slow, hold
     - 6.0
     - 31.3
     - 29.4
   * - Lane, func, fast, hold
     - -5.0
     - 9.7
     - 7.5
   * - Lane, shift, slow, setup
     - 301.5
     - 256.0
     - 262.9
   * - Lane, shift, fast, hold
     - -5.0
     - 9.7
     - 7.5
   * - Top, func, slow, setup
     - 39.8
     - 4.1
     - 8.6
   * - Top, func, slow, hold
     - 2.3
     - 23.9
     - 28.8
   * - Top, func, fast, hold
     - -22.0
     - 2.4
     - 2.9
   * - Top, shift, fast, hold
     - -22.0
     - 3.8
     - 5.5

Both failing lists are now empty. The remaining gaps of up to 6 ps lie on
port paths (``desk_hunt``, ``m_axis_tready`` and the AXI registers). With
both corners in one session the port budgets count from one register for
both, while sign-off picks one for each corner. The flow reads these paths
more tightly than sign-off, which is the safe side. The top's shift setup
(230.1 ps against 472.6 ps) is set by the lanes' reset pins, which only the
flow times.

Repair buffers
==============

Counted on the routed netlists by following each chain of ``hold*``
buffers to the pin that it ends on.

.. list-table::
   :header-rows: 1

   * - Cells in the routed layout
     - Lane
     - Top
   * - Hold buffers (``hold*``)
     - 6,324
     - 32,814
   * - on scan paths (chains that end on SI pins)
     - 5,010
     - 26,769
   * - on input and output port paths
     - 1,074
     - 2,579
   * - on functional paths
     - 240
     - 3,454
   * - into the SRAM pins
     - none
     - 12
   * - Setup repair (``rebuffer*``, ``remap*``)
     - 1,553
     - 2,210
   * - Slew and capacitance repair (``load_slew*``)
     - 0
     - 1,091
   * - Port buffers (``input*``, ``output*``)
     - 168
     - 467

Hold buffers inserted by stage, from the stage logs (some are removed or
resized later):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Top
   * - Clock tree
     - 4,369
     - 10,164
   * - Global route
     - 1,388
     - 12,554
   * - Detailed route
     - 567
     - 10,093

Both detailed-route repairs ran on the wire-less timing described above.
In the lane they found no miss, and the router padded 3,418 narrow
endpoints for coupling and variation.

Scan chain order
================

The scan stitch orders each domain's flops by location alone, so
neighbours in a chain often hang on different clock gates. A scan hop has
almost no data delay (clock to QN and a short wire), so any clock skew
between the two flops becomes a hold miss. Of the lane's 9,085 hops:

.. list-table::
   :header-rows: 1

   * - Hop between flops on
     - Hops
     - With hold buffers
     - Buffers
   * - the same clock leaf net
     - 4,154
     - 175
     - 175
   * - other leaves behind the same gate
     - 856
     - 394
     - 394
   * - other gates
     - 4,075
     - 3,795
     - 3,887

The stitch now groups each domain's flops by the clock gate that drives
them and snakes through each group in turn, with the groups in the same
south-to-north order. We ran the lane's placement, clock tree and global
route again with it (threads 1):

.. list-table::
   :header-rows: 1

   * - Lane
     - Before
     - Chains by gate
   * - Utilization after placement
     - 65.8%
     - 66.6%
   * - Hold endpoints, hold buffers at the clock tree
     - 1,540, 4,369
     - 121, 428
   * - Utilization after the clock tree
     - 70.6%
     - 67.6%
   * - Setup slack after the clock tree
     - 3.3 ps
     - 21.1 ps
   * - Hold buffers at global route
     - 1,388
     - 1,372 (282 with the shift scenes first)
   * - Utilization after global route
     - 71.8%
     - 68.9% (67.9% with the shift scenes first)

The core domain's two chains now split between groups, at 4,381 and 3,862
flops instead of 4,121 and 4,122. Not run: detailed route, sign-off and
the scan shift check on the new chains, and the whole top with any of these
changes.
