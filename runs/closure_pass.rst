==================================================
Closure pass: five engines, balanced tree, SPEF read
==================================================

This pass rebuilt both levels with five histogram engines a lane and with
the flow's timing on extracted wires, and judged them with a whole
``signoff run`` of each level and the project's own checks. The layouts come
from commit 8814dcf, built in a working tree in which ``make top`` then
reported every stage up to date. The top's figures rest on the SRAMs'
typical-only views and are estimates.

Causes and fixes
================

Size. Synthesis and placement at four, five and six engines
(*Engine count by the placed cell count*) put five engines nearest the
planned 334,000 cells. The lane and the top outlines shrank with it.

Timing on wires. The flow extracted the routed wires but never read them
back, and the timer here sees an extraction only through a SPEF file. The
lane's timing views, the hold repair after routing and the final reports
therefore ran without wires. With the file read back, the lane's
``core_clk`` insertion at SS went from 245.7 to 312.6 ps, equal to the 312.3
ps that sign-off's own extraction gives. The shift mode also had no scene
when its constraints were read, so its port budgets counted from the ideal
clock edge (*Flow timing against sign-off*).

Clock balance. The top's tree builder balances its registers against the
``max_clock_tree_path`` figure of the lane's view, which is close to the
lanes' mean late insertion at the slew the top delivers. With the views on
wires, that figure rose from 246 to 306 ps at zero slew, and the top's own
registers moved from about 457 to about 544 ps at SS (late), where the
lanes' registers sit at the pin's 240 ps plus 313 ps inside.

Scan chains. 5,010 of the lane's 6,324 hold buffers sat on scan hops, most
between flops behind different clock gates. The chains now take each gate's
flops in turn, and the lane went from 72% to 68% utilization after routing.

Reset pins. The lane's view now clocks each reset pin by the domain of its
synchronizer, so it carries a recovery check. In the functional mode the
top's bound on its raw resets now reaches the lanes' synchronizers
(387.9 ps of slack at SS on ``u_lane0/core_rst_n``). The shift mode holds the
functional clocks low, so the flow's list of unconstrained endpoints still
names the 24 pins there.

Congestion. The SRAM centre gap went from 64.8 to 97.2 um and the channels
from 10.8 to 16.2 um. The first global routes of the top overflowed by 9,241
tracks instead of 10,632, and global routing ended with no overflow at both
levels, as it did before (the figures of 5 and 2 in earlier records were
intermediate iterations, not the final congestion report).

AXI port registers. The balanced tree leaves the registers behind
``m_axis_tready`` a window of a few picoseconds: the port's budget counts
from a register on a 540 ps tree, and the 5% derates over both tree paths
cost about 90 ps at SS on each side. The hold ECO now buffers each
register's hold path on its own branch, but ``spare_valid`` still misses
setup by 31.9 ps at SS and several ``m_axis_tdata`` registers miss hold by up
to 20.9 ps at FF in the flow.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (six engines, second pass)
     - After
   * - Lane placed cells, taps aside
     - 42,568
     - 38,953
   * - Eight lanes and the top's own, taps aside
     - 378,391
     - 349,720 (top 38,096)
   * - Lane outline
     - 75.168 x 148.230 um
     - 71.496 x 140.940 um
   * - Top outline
     - 695.844 x 282.150 um
     - 666.468 x 274.860 um
   * - Lane utilization, placed and routed
     - 65%, 71%
     - 67%, 68%
   * - Lane hold buffers
     - 6,324
     - 1,248
   * - Top hold buffers
     - 32,814
     - 30,757
   * - Lane flow slack after routing, setup and hold
     - +42.0 ps, -5.2 ps (no wires)
     - +30.7 ps, +9.4 ps
   * - Top flow slack after routing, setup and hold
     - +39.8 ps, -22.0 ps (no wires)
     - -31.9 ps, -20.9 ps
   * - Top first-route overflow (tracks)
     - 10,632
     - 9,241
   * - ``core_clk`` flat insertion and skew at SS
     - 542.1 ps, 110.1 ps
     - 572.6 ps, 108.1 ps
   * - ``core_clk`` flat insertion and skew at FF
     - not recorded, 81.2 ps
     - 353.7 ps, 64.9 ps
   * - ``lane_rclk`` insertion and skew at SS
     - 340.5 ps, 35.4 ps
     - 330.2 ps, 38.5 ps

Flat timing
===========

The flat check over both routed levels (``make check-flat-timing``) reported::

   func   slow  setup -44.4 ps   hold  +7.7 ps
   func   fast  setup +119.2 ps  hold  -4.8 ps
   shift  slow  setup +135.6 ps  hold -11.5 ps
   shift  fast  setup +400.0 ps  hold -58.7 ps
   FAIL flat timing: setup slack -44.4 ps in func at slow

The functional misses are the AXI port registers of the top, as in the
top's own timing. The shift hold misses run mostly from each lane's Gray
registers into the first stage of its synchronizer. The lanes' own shift
constraints waive hold there (``set_false_path -hold -to *.meta*/D``), but the
flat session applies the top's copy of that line, whose pattern does not
reach pins inside the lane instances. We have not mended the flat
constraints, so these figures overstate the shift misses.

The balance was judged by the clock figures, not by a register-by-register
comparison of means. At SS the top's own registers arrive at 534 to 624 ps
(mean 543.9 ps, late, in the top's session) and the lanes' pins at 225 to
242 ps, with 312.6 ps of mean late insertion inside the lane, so the two
means lie about 9 ps apart. The same comparison was not made at FF.

Sign-off
========

``signoff run signoff/tofd_lane.toml --record`` on the lane of this pass::

   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS tofd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup slack +36.7 ps (func, SS), hold slack +9.3 ps (func, FF), 3.49 mW,
IR drop 0.71%, 30 of 30 mutants caught and 19 of 20 in control logic (the
survivor is CORDIC step 10's valid stuck at 1, which no port can see),
coverage 99.56% of lines and 99.35% of branches. A first run without
``--record`` passed every check but the comparison with the figures of the
six-engine lane recorded in runs/signoff.csv, which is why the second run
recorded anew.

``signoff run signoff/tofd_top.toml --record`` on the top of this pass had
reached these lines when this record was written (the routing and DRC checks
were still running)::

   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 42 items passed
           fail setup/func/SS: -0.031506 ns (at least 0), m_axis_tready to u_axis_out.spare_valid$_DFF_P_/D; 17 of 27369 endpoints miss
           fail hold/func/FF: -0.017839 ns (at least 0), m_axis_tready to u_axis_out.m_axis_tdata[1]$_DFFE_PP_/D; 19 of 27342 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  power        12 of 12 items passed

Every failing endpoint is an AXI port register behind ``m_axis_tready``.
Sign-off's worst setup (-31.5 ps) and hold (-17.8 ps at FF) lie within 3 ps
of the flow's own (-31.9 and -20.9 ps), so the flow now times what sign-off
times. The top is therefore not signed off.

The own checks of this pass: the X check on RTL and netlists, the scan shift
through 4 lane chains and 34 top chains, the 16 Gray buses, the SLVT share
(5.75% in the lane, 2.23% at the top), the floorplan, the M6 bands with a
trial route, and the read-back of the hand-off views all pass. Flat timing
fails as above.

Not run in this pass
====================

* ``make signoff`` on a clean clone. The layouts were built in the working
  tree at commit 8814dcf (``make top`` then had nothing to redo), and
  sign-off ran there.
* The CI script on a clean clone.
* A fix of the flat session's shift exceptions, and of the AXI port window.
