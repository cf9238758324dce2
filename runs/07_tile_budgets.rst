Tile port budgets measured on the signed-off top
================================================

The tile's port budgets were set from an earlier top, with ``core_clk`` on the south edge (run
record "Tile port budgets from the routed top"). ``make tile-budgets`` now measures them on the routed top by
script: one session at SS in ``func``, with the tile as its slow Liberty view, reading at every
tile pin the latest input arrival or the time that the top needs after an output, against the mean
core (or APB) clock arrival of the top's own registers. An output figure leaves out the setup
uncertainty, which the tile's own check takes off as well. The check was seen to fail on a copy of
the tile's constraints with the ``rx`` budget lowered to 500 ps (margin -138.0 ps), on a missing
SPEF, on an unreadable delay and on a pin group that no path reached, and to pass on a copy with
the four short budgets raised to 480 ps, 710 ps and 5.94 ns.

On the signed-off top (``0cd74ea``, tile of ``db61fda``):

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Measured (worst pin)
     - Budget
     - Tile's own setup slack at SS on these ports
   * - ``rx_data``, ``rx_valid``
     - 638.0 ps (tile 6, ``rx_data[87]``)
     - 650 ps
     - +11.5 ps
   * - ``time_count``, ``time_snap``
     - 478.1 ps (tile 0, ``time_count[30]``)
     - 470 ps
     - +171.4 ps
   * - ``capture_start``
     - 471.0 ps (tile 0)
     - 470 ps
     - +175.5 ps
   * - APB inputs
     - 6.354 ns (tile 0, ``apb_pwdata[31]``)
     - 6.5 ns
     - +2.99 ns
   * - ``tx_data``, ``tx_valid``
     - 682.8 ps (tile 7, ``tx_data[38]``)
     - 620 ps
     - +73.3 ps
   * - APB outputs
     - 5.906 ns (tile 0, ``apb_prdata[7]``)
     - 5.6 ns
     - +4.17 ns

Four groups need more than their budget. The tile's own slack covers each of them (for ``tx``,
620 + 73.3 = 693 ps against 683), which is why the top's sign-off timing and the flat timing pass.
The tile's slack was read with the tile's routed netlist and parasitics in ``func`` at SS
(``constraints/posm_tile_func.sdc``, one session).

Budgets set again
-----------------

Commit ``44d0751`` set the four budgets to 500 ps (``time_count``, ``time_snap``,
``capture_start``), 700 ps (``tx``) and 60% (APB outputs). The tile rebuilt from them met every
budget (flow worst slack +11.0 ps, ``tx`` +22.7 ps at SS, 8,296 um2 of cells against 8,280).

The top rebuilt on that tile missed setup by 137.8 ps (flow's final report, TNS -59,340 ps). Its
synthesis had taken 11,646 cells where it had taken 11,890, and on that netlist the clock tree
builder put at least 19 single-fanout buffers on every path from ``core_clk``: the tree's latency
went from 322.7 - 662.3 ps to 680.8 - 1,057.7 ps, and its depth from 18 to 36 levels. The reset
synchronizer's launch then came late against the registers that it resets, and every path from
it failed. Measured on that top, ``tx`` needed 905 ps.

Clock tree step alone, from the same floorplan and placement flow, eight threads:

.. list-table::
   :header-rows: 1

   * - Netlist and tree settings
     - ``core_clk`` latency (ps)
   * - top netlist of ``0cd74ea``, old tile views (signed off)
     - 322.7 - 662.3
   * - top netlist of ``0cd74ea``, new tile views
     - 396.1 - 715.8
   * - new top netlist, new tile views
     - 680.8 - 1,057.7
   * - the same, tree built without looking at the data paths
     - 545.3 - 881.8
   * - the same, no tree waiting for another to spare hold buffers
     - 680.8 - 1,057.7

So the tile's views alone move the tree little, and the new netlist moves it a lot, with or
without the data paths in view. What in the netlist does it was not found. The budgets went
back to their old values, and the tile and top rebuilt from them came out byte for byte as
signed off.

Sign-off of the rebuilt layouts
-------------------------------

Both levels were run whole again on the rebuilt layouts, with the testbench's new APB checks. The
tile's run on ``fe972a1`` and the top's run (with ``--record``, which left the figures as they
were) on ``ecb4670`` gave SIGNOFF PASS. From the top's run:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 2859 s
           note: survivor 19 (all): rtl/posm_pkg.sv:144: u_tile7.u_injector.s4_droppable[0] stuck at 0 ...
           note: survivor 107 (control): rtl/posm_apb_bridge.sv:208: u_tile4.u_apb_bridge.request_edge stuck at 1 ...
   PASS  drc          3 of 3 items passed, 3389 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS posm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Open
----

The four budgets stay below what the current top needs. ``make tile-budgets`` fails on them, and
the miss is listed in ``signoff/pending``. The tile meets the top's needs through its slack, and
flat timing across the tiles passes in every mode and corner. Setting the budgets again needs the
tree builder's padding on the new netlist understood first.

The cause of the late tree was found afterwards, and the budgets were set again with a top that
meets them (run record "Top placement kept out of the west rows, egress stages moved, tile budgets
set").
