Runs
====

One row for each layout run that decided something. Times are SS setup and the worst hold at SS
or FF as the flow read them; overflow is global-route overflow and DRC is the router's violation
count. Area is placed standard-cell area. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Eight slots, core 136.9 um
     - tile
     - ``76b3ba5``
     - GDS
     - -225.8
     - -6,145
     - +2.2 (tree)
     - 1
     - 0
     - 9,030
     - ``01_tile_eight_slots.rst``
   * - Four slots, core 136.9 um
     - tile
     - ``15439ed``
     - global route
     - +12.7
     - 0
     - +10.0
     - 0
     -
     -
     - ``01_tile_eight_slots.rst``
   * - Stand-in tile, first top placement
     - top
     - ``90ee760``
     - placement
     - -217.8
     - -5,730
     - +40 (ideal clocks)
     -
     -
     - 2,202 (top's own)
     - ``02_top_scan_budget.rst``
