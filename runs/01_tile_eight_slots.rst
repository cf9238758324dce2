Tile with eight slots: first synthesis and layout
=================================================

Run of the tile at ``NUM_SLOTS`` = 8 from synthesis to GDS, on the RTL of commit ``76b3ba5``, with
the flow of commit ``15439ed`` (core 136.89 um square). It decided the slot count.

Synthesis at SS (LVT and RVT, before scan) gave 49,642 cells and 7,546 um2 with 12,054 registers,
about twice the 25,000 cells and 4,100 um2 that the plan estimated. The synthesis estimate missed
909 ps by 499 ps. The same RTL at four slots gave 42,458 cells and 6,668 um2, and an estimate 46 ps
short.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - Placed
     - -215.5
     - -8,086
     - -1.25 (before the tree)
     -
     -
   * - Clock tree
     - -234.8
     -
     - +2.2
     -
     -
   * - Global route
     - -228.4
     - -6,980
     -
     - 1 track on 1 edge
     -
   * - Final
     - -225.8
     - -6,145
     -
     -
     - 0

The 44 failing endpoints came from three paths, each already in SLVT:

- ``u_packer.valid19/slot19/inj19`` into ``u_event_queue.lost_count``, -215 ps, about 47 levels.
  The pending-register arbitration of eight slots and the lost count share one cycle.
- ``u_destuff.word_out`` into ``u_injector.s4_growth/s4_held/s4_live``, -184 ps. Eight slots
  compare against twelve lanes before the growth count.
- ``u_restuff.out_lane`` into ``u_packer.raise_step18/lower_step18``, -144 ps.

Final utilization was 47.8% (``scripts/measure_targets.py``), SLVT 10.7% of cells, hold buffers
1.6% of cell area.

``NUM_SLOTS`` is set to 4, the allowed value nearest 25,000 cells, which also removes most of the
depth of the first two paths. The four-slot trial with the same core met timing at placement
(+20.8 ps), after the tree (+17.4 ps, hold +10.0 ps) and at global route (+12.7 ps), with no router
violation. The tile stays well above the planned 25,000 cells, and the core grows from the plan's
95 um accordingly.
