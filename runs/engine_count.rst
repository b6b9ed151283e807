=====================================
Engine count by the placed cell count
=====================================

The requirements plan about 334,000 cells as placed: eight lane partitions of
about 38,000 and 30,000 of the top's own. We took the frozen RTL through
synthesis and placement of the lane at ``HIST_ENGINES`` = 4, 5 and 6, at 8
threads, each on its own outline sized by the flow from its synthesized
area. The top's own logic does not depend on the engine count, so its figure
is that of the routed top's placement (``build/tofd_top/reports/place_cells.txt``).
Fillers are placed only after routing and are in none of these counts.

.. list-table::
   :header-rows: 1

   * - ``HIST_ENGINES``
     - Synthesized cells
     - Placed cells
     - Tap cells
     - Placed, taps aside
     - Lane outline (um)
     - Eight lanes and the top, taps aside
   * - 4
     - 31,927
     - 34,804
     - 1,457
     - 33,347
     - 67.662 x 133.110
     - 304,623
   * - 5
     - 36,302
     - 39,935
     - 1,544
     - 38,391
     - 71.496 x 140.940
     - 344,975
   * - 6
     - 40,618
     - 44,193
     - 1,625
     - 42,568
     - 75.168 x 148.230
     - 378,391

The top's own logic has 50,209 placed cells, of which 12,362 are tap cells,
so 37,847 count. We count without tap cells, since they are a property of
the rows and not of the logic. Five engines come nearest the plan: 344,975
cells, 3.3% over 334,000, with 38,391 a lane beside the planned 38,000. Four
engines give 304,623 (8.8% under) and six 378,391 (13.3% over). With the tap
cells counted, four engines would come nearest (328,641 against 369,689 at
five), so the choice rests on leaving them out.

``HIST_ENGINES`` is now 5. It is the one RTL change after the freeze. The
projector schedule of the bench and the model follow the package constant.
