===========================================
Hold recovery: the top's hold buffers, 1.1
===========================================

Release 1.0 (commit 72b92c0) carried 15,953 hold buffers at the top, more
than a quarter of its 56,926 routed cells, and 1,248 in each lane. This pass
found which check and mode put each one there, fixed the largest causes
where they arise, and signed off the result as release 1.1. The top's
figures rest on the SRAMs' typical-only views and are estimates.

The tables come from ``make hold-buffers-LEVEL`` (scripts/hold_buffers.tcl).
It follows each hold buffer through every buffer and inverter to its ends,
and times each end in both modes at both corners on the extracted wires,
with the delay of its own hold buffers taken off. A buffer belongs to each
mode in which one of its ends then misses the level's margin, and to
"neither" where every end meets it. The earlier walk stopped at the first
buffer of another name, such as a port buffer, so it split each PHY input's
chain between two classes and counted 1,878 buffers on the PHY pins where
there were 4,294.

Before
======

The top of release 1.0, at its margin of 10 ps (25 ps at the SRAM inputs):

.. list-table::
   :header-rows: 1

   * - Class
     - All
     - func
     - shift
     - both
     - neither
   * - PHY inputs
     - 4,294
     - 4,294
     - 0
     - 0
     - 0
   * - SRAM inputs
     - 507
     - 0
     - 0
     - 482
     - 25
   * - scan hops (SI)
     - 5,785
     - 0
     - 2
     - 630
     - 5,153
   * - register data pins
     - 5,198
     - 1,237
     - 128
     - 2,254
     - 1,579
   * - output ports
     - 67
     - 0
     - 67
     - 0
     - 0
   * - other logic
     - 102
     - 1
     - 5
     - 89
     - 7
   * - all
     - 15,953
     - 5,532
     - 202
     - 3,455
     - 6,764

By cell they were 9,575 BUFx2, 6,371 BUFx4 and 7 others. No buffer was
needed at SS alone. The lane held 1,237 by the same count (939 BUFx2, 298
BUFx4), 859 of them on scan hops.

Causes and fixes
================

PHY inputs (4,294)
------------------

Each PHY bit passed 14 to 18 buffers on its way from the top's pin to the
lane (``phy_data[0]``: 12 BUFx4 and 5 BUFx2). The lane timed its PHY port
from its registers' mean clock arrival, while the top timed the same pins
through the lane's view, whose hold arcs carry the lane's own insertion,
about 210 ps at FF. The PHY model of the bench launches each word right at
the rising edge of the clock that it gives the lane, so the PHY's reference
is the clock at its own pin, and the lane's budget was about 200 ps too
kind. The specification now gives the PHY's clock-to-output at its pins as
0 to 1.4 ns, and both levels time the port from that edge.

The fix is in the lane: ``phy_rx`` captures the word on the falling edge and
registers it again on the rising edge. The word has about half a period of
hold at the capture register, whatever the tree, and no hold buffer remains
on the PHY pins at either level. The review of this change (C1 to C4 in
doc/design_review.rst) added the second register and a duty-cycle bound of
40% to 60% for the recovered clock, timed with 400 ps more setup
uncertainty between the two edges.

Shift mode
----------

The shift mode timed every functional input with 0 ps of minimum delay
from ``scan_clk``'s mean arrival. The specification now gives the tester's
timing: inputs change 2.5 ns after the rising edge at the pin, outputs are
strobed at the falling edge. The functional inputs are timed 1.5 to 2.5 ns
after the mean arrival (2.5 ns less up to 1 ns of insertion). ``scan_in``
keeps the limits' 0 to 5 ns. Every D pin stays timed for hold in ``shift``,
since the kit's scan flops carry D-pin checks without a condition and the
capture cycle needs them: the specification says that those checks stand
for the capture cycle. After the fixes, 185 buffers are needed by the shift
mode alone, 93 of them on the ring response outputs, whose hold against
``scan_clk`` keeps the test budget's minimum of 0.

Scan hops (5,785)
-----------------

The padded hops had the same skew as the others (median 0.6 ps at FF):
5,153 of their buffers were needed in neither mode on the final wires. The
repairs on placement estimates and on the global routes had read those hops
a few picoseconds short of the 10 ps margin, and the extracted wires then
gave them about 13 ps. Three changes act on this:

* the margin, from 10 ps to 3 ps (below);
* no hold repair on the global routes at either level. On the first layout
  of this pass that repair put in 4,429 of the top's 6,044 hold buffers, and
  the final wires needed 4,100 of the 6,044 in neither mode. Hold is repaired
  after the tree, and after detailed routing on the extracted wires, where
  only the ends under the margin get padding;
* the chains are stitched again once the tree stands, leaf by leaf, so that
  a hop inside a leaf has next to no skew. The hops that are still padded
  now cross between leaves, with a median skew of 12 to 13 ps.

The top's core chain is split into four x strips (``scan_in`` and
``scan_out`` 34 to 36 added), so that no chain is longer than a lane's
longest and a shift takes 4,145 cycles instead of 12,703.

.. list-table:: Padded scan hops of the top, shift mode at FF
   :header-rows: 1

   * - Chain
     - Flops
     - Padded hops
     - Hold buffers
     - Skew of padded hops, median and max
   * - 0, release 1.0
     - 12,703
     - 5,651
     - 6,361
     - 0.6 and 31.2 ps
   * - 1, release 1.0
     - 296
     - 91
     - 92
     - 0.6 and 9.7 ps
   * - 0, 34, 35, 36
     - 3,176, 3,180, 3,197, 3,150
     - 79, 86, 90, 86
     - 80, 87, 92, 87
     - 12.8 and 27.2, 13.4 and 24.0, 13.3 and 26.3, 12.0 and 22.5 ps
   * - 1
     - 296
     - 1
     - 1
     - below 1 ps

The per-hop list is ``build/tofd_top/reports/hold_scan_hops.txt``.

Hold cells
----------

The platform's don't-use list ``*xp*_ASAP7*`` bars the kit's hold buffers
``HB1xp67`` to ``HB4xp67``. We allow the RVT ones for hold repair alone. At
FF an ``HB1xp67`` gives 20 ps into 1.4 fF for 0.34 fF of input load, against
23 ps and 0.58 fF for a ``BUFx2``, in 80% of the area. Its output limit is
23 fF, and its slew reaches the kit's 320 ps near 15 fF at SS, while a hold
buffer drives one short hop of about 1 fF. Sign-off's electrical check passed
on both levels with 2,523 of them at the top and 948 in the lane. The
repair mostly picks ``HB1xp67``, one for one where it used a ``BUFx2``, so
the hold cells save area and input load rather than count.

Repair margin
-------------

The margin of 10 ps had been set while the flow's timing disagreed with
sign-off's. The routed flow now reads the top's worst hold within 0.2 ps of
sign-off (+5.1 against +4.9 ps on the layouts of release 1.0). The top keeps
3 ps: that disagreement, and about 1 ps that the last repair may stop short
of its aim. The SRAM inputs keep 25 ps for their typical-only views
(32 ps of hold uncertainty on their clock pins during repair). The lane
keeps 10 ps, since flat timing over both levels reads hold inside the lane
a few picoseconds worse than the lane's own view. On the layouts of this pass, over 47 of the 55 ends that sign-off lists
as the worst for hold at FF (the other 8 could not be matched by name), the
flow read from 0.1 ps less to 1.1 ps more than sign-off, 0.2 ps more on
average. The largest difference is at ``spare_valid``: +3.0 ps in the flow,
+1.9 ps at sign-off. The 3 ps cover it.

The AXI port registers
----------------------

The top's worst setup path in release 1.0, ``m_axis_tready`` into
``u_axis_out.m_axis_tdata[7]``, had +5.6 ps in the flow and three hold
buffers on it (``hold16069``, ``hold16070`` and ``hold5004``, about 72 ps at
SS). With the tester's timing, the functional inputs need no hold padding in
``shift``. The registers behind
``m_axis_tready`` still have the narrowest window of the design: on this
layout ``spare_valid`` kept 1.5 ps of hold miss at FF with 11.5 ps of setup
at SS, where any whole buffer broke setup. The timing ECO now swaps a hold
buffer of such a path for a slower cell of a short ladder
(``HB1xp67``, ``BUFx2``, ``HB2xp67``, ``BUFx4``, ``HB3xp67``, ``HB4xp67``),
and keeps 1 ps of setup instead of 4 at the ends that it pads, since the
routed flow reads setup 1 to 4 ps below sign-off. The flow ends at +1.4 ps of
setup at ``m_axis_tdata[31]`` and +3.0 ps of hold at ``spare_valid``;
sign-off's figures are in the table below.

Slew behind the test ports
--------------------------

The first sign-off run of the new lane failed its electrical check: a
``scan_mode`` inverter with seven loads reached 437 ps of slew at SS
against 320 ps. Both modes hold ``scan_mode`` and ``scan_en`` constant, so
the flow saw no slew behind their port buffers. The global-route stage now
repairs once more with their case analysis lifted.

After
=====

The top of commit 2496712, at its margin of 3 ps (25 ps at the SRAM
inputs):

.. list-table::
   :header-rows: 1

   * - Class
     - All
     - func
     - shift
     - both
     - neither
   * - PHY inputs
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SRAM inputs
     - 385
     - 0
     - 0
     - 385
     - 0
   * - scan hops (SI)
     - 347
     - 0
     - 6
     - 117
     - 224
   * - register data pins
     - 2,018
     - 495
     - 84
     - 160
     - 1,279
   * - output ports
     - 93
     - 0
     - 93
     - 0
     - 0
   * - other logic
     - 233
     - 94
     - 2
     - 137
     - 0
   * - all
     - 3,076
     - 589
     - 185
     - 799
     - 1,503

By cell: 2,523 ``HB*xp67``, 429 BUFx2, 109 BUFx4 and 15 others. The lane
holds 951 (948 ``HB*xp67``), 812 of them on scan hops, 683 of those needed
in neither mode. The 1,503 buffers of the top and the lane's 683 that no mode
needs on the final wires come from the repair after the tree, on placement
estimates. They are the next thing to take out; a repair after the tree
with a smaller margin would leave more to the repair after routing.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
2496712 in 113 minutes, with the project's checks beside the top's
sign-off. Both levels gave SIGNOFF PASS::

   SIGNOFF PASS tofd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tofd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed but flat timing::

   FAIL flat timing: setup slack -37.2 ps in func at fast
   FAIL flat timing: setup slack -82.7 ps in func at slow
   FAIL flat timing: hold slack -8.9 ps in shift at slow

The failure was the check's, not the layout's. The top's SDC counts each
port budget from the mean clock arrival at its registers, and sign-off
measures that with the lanes as blocks, so that a lane clock's PHY budget
counts from the port. The flat session counted the lanes' registers too:
the PHY budgets then started at the lanes' PHY registers, 388 ps after the
edge, and the ``scan_in`` budgets moved with the mean of ``scan_clk``. The
flat session now leaves out the registers inside block instances (commit
e12b149). On the same layouts, in the working build, flat timing then
passed:

.. code-block:: text

   mode   corner clocks      setup WNS  setup TNS   hold WNS   hold TNS
   func   fast   propagated      147.2        0.0        3.3        0.0
   func   slow   propagated        2.4        0.0       20.6        0.0
   shift  fast   propagated      408.4        0.0        9.4        0.0
   shift  slow   propagated      212.7        0.0        9.7        0.0
   flat_timing: both levels meet setup, hold, insertion and skew

A clean clone of e12b149 rebuilt both levels with final DEFs byte-identical
to those of the sign-off run, and ran the project's checks again; by the
time of this record the four-state X check, the scan shift through all 37
chains and the lane's Gray buses had passed there, and the rest was still
running. The Gray-bus page (doc/gray_buses.rst) comes from the sign-off
run's own sessions, in its clone of 2496712, whose only local change was
the runs/signoff.csv that the run renews (hence ``2496712-dirty`` on the
page).

Figures before (release 1.0, commit 72b92c0, the run *Reset views pass*)
and after (commit 2496712):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This pass
   * - Top hold buffers
     - 15,953
     - 3,076
   * - Lane hold buffers
     - 1,237 (1,248 by the earlier count)
     - 951
   * - Routed cells, taps and fillers aside: top's own, lane, all
     - 56,926, 40,192, 378,462
     - 44,438, 39,487, 360,334
   * - Top's own cell area, sign-off
     - 8,910 um2
     - 7,802 um2
   * - Lane setup and hold slack, sign-off
     - +37.7 ps, +9.3 ps
     - +52.2 ps, +10.8 ps
   * - Top setup and hold slack, sign-off (estimates)
     - +6.7 ps, +4.9 ps
     - +4.8 ps, +1.9 ps
   * - Power, bench ``workload`` at TT: lane
     - 3.49 mW (clock 1.80 mW)
     - 3.81 mW (clock 2.12 mW)
   * - Power, bench ``workload`` at TT: top with lanes and SRAMs (estimates)
     - 86.8 mW, of which 5.55 mW in the top's own cells
     - 89.0 mW, of which 5.06 mW in the top's own cells
   * - Static IR drop, lane and top
     - 0.74%, 1.56%
     - 0.81%, 1.67%
   * - Flat timing: func setup at SS, func hold at FF, shift hold at SS
     - +8.9 ps, +9.4 ps, +14.7 ps
     - +2.4 ps, +3.3 ps, +9.7 ps
   * - ``core_clk`` insertion and skew over both levels, SS
     - 574.8 ps, 96.8 ps
     - 597.1 ps, 116.6 ps
   * - ``lane_rclk`` insertion and skew, SS
     - 328.4 ps, 36.1 ps
     - 311.9 ps, 35.2 ps
   * - SLVT share, lane and top
     - 5.02%, 3.62%
     - 6.14%, 3.94%
   * - Longest scan chain
     - 12,703 flops (top)
     - 4,145 flops (lane)

The worst setup end at sign-off is again behind ``m_axis_tready``:
``u_axis_out.m_axis_tdata[31]``, +4.8 ps at SS (+1.4 ps in the flow).

What was not checked
====================

* The lane's power rose by 0.33 mW (9%), all of it in the clock tree.
  The clock tree builder made 431 buffers for the lane's ``core_clk``
  instead of 353 on the new placement, with 228 BUFx8 where release 1.0
  had 88. The lane is otherwise at its 1.0 figures or better. Its IR drop
  rose from 0.74% to 0.81% (limit 1%). No attempt was made to steer the
  tree builder back; this stays open.
* The top's power rose by 2.1 mW: 2.6 mW from the eight lanes, less
  0.5 mW in the top's own cells.
* ``core_clk`` skew over both levels is 116.6 ps at SS, against 120 ps.
* 1,503 of the top's hold buffers and 683 of the lane's are needed in
  neither mode on the final wires. They come from the repair after the
  tree, on placement estimates.
* The registers behind ``m_axis_tready`` keep a window of about 10 ps
  between setup at SS and hold at FF, and the ECO closes it by swapping
  cells one at a time. A change near ``axis_out`` can reopen it.
* The testbench is locked at release 1.0 and connects 34 of the top's 37
  scan port pairs (signoff/pending). The scan shift check drives all 37.
* After a capture, the last bit of the falling-edge PHY block is not
  unloaded (C4 in doc/design_review.rst).
* The flat-timing fix was checked on the layouts of 2496712 in the working
  build, not in a clean run of ``make signoff``.
