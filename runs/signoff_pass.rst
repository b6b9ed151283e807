=============================================
Sign-off pass: clock mux pins and timing ECO
=============================================

The closure pass left the top's AXI port registers behind ``m_axis_tready``
short of both setup and hold, flat timing short in both modes, and CI
failing on a -0.3 ps setup end in the tracker that signoff/pending did not
list. This pass found the main cause in the clock muxes, rebuilt both levels
and ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
e881dfb. The same commit built in the working tree gave a byte-identical
top DEF, so the flow and own-check figures below come from that build. The
top's figures rest on the SRAMs' typical-only views and are estimates.

Causes and fixes
================

Clock mux pins. Synthesis builds each clock mux (``clock_mux``) as an
OA222 with a consensus term, so the functional clock reaches the mux on two
pins. The tree builder gave each pin a leaf buffer of its own, and the timer
then took the early arrival through one leaf and the late one through the
other. At the top's core mux that was 234.5 ps against 280.8 ps at the mux
output at SS (46.3 ps), and 149.4 against 177.7 ps at FF. No reconvergence
credit applies to a port path, whose launch counts from a reference
register elsewhere in the tree, so every port budget paid it in full::

   234.5 ps  early, via _39116_/B2 (clkbuf_leaf_2_port_net3696, BUFx16f)
   280.8 ps  late, via _39116_/C2 (clkbuf_leaf_3_port_net3696, BUFx4)

After the tree, the second pin now joins the first pin's leaf and the empty
leaf buffer goes (both levels). Before the ECO, the top then had four ends
under the 4 ps setup target and two under the hold target, where it had 19
and 26.

Timing ECO. The old ECO put a fixed number of buffers in front of three
listed pins, chosen on a database without wires, and some landed on the
late path (``spare_valid`` had three on the branch of its late path, none on
its early one). The ECO now extracts the routed top and works in rounds. It
takes the flow's hold buffers off a late path that misses setup, and pads a
path that misses hold on a pin of its early path that its late path does not
pass, so the pad costs no setup. ``m_axis_tdata[16]`` shows why the second
rule matters: its mux cell takes the select on one pin directly and on
another through an inverter and a buffer, so its early path and its late
path part at that cell (setup +11.6 ps, hold -15.5 ps with the pad at D).

Hierarchy balance. With the mux fixed, flat timing put the lanes' registers
about 18 ps after the top's at SS: the AXI registers met setup by 4.1 ps in
the top's own session and missed by 13.4 ps flat, where the port budget
counts from a register near the mean of all 110,000. One buffer behind the
core mux now delays the top's own tree by that much.

Shift mode. Flat shift timing, with the lanes' synchronizer waiver now
applied inside each lane, missed hold by 43.7 ps at FF on paths from the
top's registers into the lanes' (``desk_hunt`` into ``u_lane3/hunt``) and at
the AXI outputs. In shift the top's registers took ``scan_clk`` through their
muxes almost straight from the port (231 ps at FF), while the lanes'
registers sit behind the scan clock tree above the lanes and their own trees
(311 to 373 ps). A chain of buffers in front of each mux's scan inputs now
brings the top's registers to the lanes'. Only ``scan_clk`` passes it. Much
of the lanes' lag is wire, which is as slow at FF as at SS, while a buffer
is about 1.8 times slower at SS, so one count must suit both corners. Seven
buffers (commit 5a49646) mended the paths into the lanes but left the AXI
input's hold in shift 27.1 ps short at SS and 0.6 ps short at FF, since the
top's registers then came after the mean arrival that its budget counts
from. Five leave margin at both corners by that measurement.

Hold buffers. Hold repair after routing padded ends that already met its
margin too: 7,935 buffers for 164 ends on the routed top. Padding only
the ends under the margin there (an option of the place-and-route tool,
tools/README.rst) adds a few hundred, and the ECO mends the rest. The top's hold buffers fell from 30,493 to 23,034. Most of the rest
come from the repairs on estimated wires at the 25 ps margin that the
SRAMs' inputs need. A trial with a 10 ps margin gave 21,195 but left an AXI
end at -4.9 ps with the earlier ECO, and was not taken.

Reset pins in shift. Ending the reset ports' bound at the lanes' reset pins
(``set_max_delay -to``) in the shift SDC made the timer time them as
path-delay endpoints (249.4 ps of slack at SS on ``u_lane0/core_rst_n``),
but ``check_setup`` still listed the 24 pins as unconstrained, and the early
sign-off run of CI failed its exceptions check on the line, which matched
no path there::

   FAIL  exceptions   2 of 3 items passed, 129 s
           fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at constraints/tofd_top_shift.sdc:50

The line was taken out again (ece880d), and the pending row stays.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass (a068da5)
     - Mux pins and ECO (44faa37)
     - This pass (e881dfb)
   * - Top flow slack, setup at SS / hold at FF
     - -31.9 / -20.9 ps
     - +4.1 / +3.0 ps
     - +7.2 / +5.6 ps (+4.7 ps hold in shift at FF)
   * - Top sign-off slack, setup / hold
     - -31.5 / -17.8 ps
     - +7.8 / +4.2 ps (``--only slack,clocks,electrical``)
     - +11.7 / +7.8 ps
   * - Flat setup / hold, func
     - -44.4 ps at SS / -4.8 ps at FF
     - -13.4 ps at SS / +9.4 ps at FF
     - +7.6 ps at SS / +9.4 ps at FF
   * - Flat hold in shift, SS / FF
     - -11.5 / -58.7 ps
     - +5.0 / -43.7 ps
     - +15.8 / +9.4 ps
   * - ``core_clk`` flat insertion and skew, SS / FF
     - 572.6, 108.1 / 353.7, 64.9 ps
     -
     - 574.7, 88.3 / 348.8, 54.2 ps
   * - Top hold buffers from the flow's repairs
     - 30,493
     - 30,493
     - 23,034, and 54 from the ECO
   * - Top placed cells, taps aside
     - 38,096
     -
     - 38,015 (349,639 with eight lanes, against 334,000 planned)

The seven-buffer layout of 5a49646 gave flat hold in shift of -27.1 ps at
SS and -0.6 ps at FF, as described above.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e881dfb, in a
folder beside the project's own, so that the lock was compared too::

   SIGNOFF PASS tofd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 3393 s
   ERROR ir           1 of 2 items passed, 3166 s
           error drop/VSS: power.sources: ['M9', 675.76, 40.0] lies on no wire of VSS
   SIGNOFF FAIL tofd_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lane: setup +37.7 ps at SS, hold +9.3 ps at FF, 0.74% static IR drop,
3.49 mW, 30 of 30 mutants caught and 19 of 20 in control logic. The top,
on the same run: setup +11.7 ps at SS, hold +7.8 ps (shift, FF) and +8.3 ps
(func, FF), 86.7 mW, 28 of 30 mutants and 19 of 20 in control logic,
DRC, LVS, routing and the clock checks passing. The VDD drop was 1.56%.

The power sources of the top's configuration had been written for the
six-engine die, 29 um wider, so six VSS points lay past its last M9 strap.
``make bump-sources`` on the current DEF dropped them (70aedde), and the
top's ``signoff run --record`` ran again on the same layouts in the same
clone:

   PASS  slack        42 of 42 items passed, 2652 s
   PASS  ir           2 of 2 items passed, 4136 s
           note: static, with ideal supplies: VDD at the 119 points of power.sources; VSS at the 96 points of power.sources
   PASS  routing      6 of 6 items passed, 4396 s
   SIGNOFF PASS tofd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of the first run, and the static IR drop is 1.56%
(10.9 mV), within the top's 2% share. With the lane's pass of the first run
and every own check passing, both levels pass sign-off on the layouts of
e881dfb, in two runs rather than one ``make signoff``. runs/signoff.csv holds the figures of the two recorded runs.

The project's own checks (``make -k checks``) on these layouts: the X check,
the scan shift through the lane's 4 and the top's 34 chains (12,959 shift
cycles), the 16 Gray buses (4.7 ps spread and 87.1 ps at most at SS), flat
timing, the SLVT share (5.02% and 2.78%), the floorplan, the M6 bands with
the trial route, and the read-back of the hand-off views all pass.

Not run in this pass
====================

* The ppm record (``make ppm-runs``) on these netlists; runs/ppm_runs.rst is
  from the closure-pass netlists.
* A second whole ``make signoff`` after 70aedde: only the top's sign-off ran
  again, on the layouts of e881dfb, which 70aedde does not change.
