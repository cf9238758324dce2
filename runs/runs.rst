Runs
====

One row for each layout run that decided something. Times are SS setup and the worst hold at SS
or FF as the flow read them; overflow is global-route overflow and DRC is the router's violation
count. Area is placed standard-cell area. Records of the runs are beside this table, each under the title named in its row.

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
     - "Tile with eight slots: first synthesis and layout"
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
     - "Tile with eight slots: first synthesis and layout"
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
     - "Top placement against a stand-in tile: scan port budgets"
   * - Four slots rebuilt from an empty build folder
     - tile
     - ``0c8481b``
     - sign-off (fails only on stale pending rows)
     - +38.0 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 7,931
     - "Tile port budgets from the routed top"
   * - Port budgets from the top, repair margins 10 / 15 ps
     - tile
     - ``4830def``
     - sign-off, SIGNOFF PASS
     - +9.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 8,086
     - "Tile port budgets from the routed top"
   * - Top rebuilt from an empty build folder
     - top
     - ``0c8481b``
     - GDS
     - -16.1 (flow)
     - -104
     - -12.1 (flow)
     - 0
     - 0
     - 3,515 (top's own)
     - "Top timing closure"
   * - Constraints by mode, late sinks, ECO, tile with new budgets
     - top
     - ``9d2847b``
     - sign-off timing groups
     - +4.3 (sign-off)
     - 0
     - +14.5 (sign-off)
     - 1 edge, 1 track over the adjusted capacity
     - 0
     - 3,738 (top's own)
     - "Top timing closure"
   * - Reset release and setup margin in the ECO, whole run
     - top
     - ``e7849c6``
     - sign-off, SIGNOFF FAIL (mutants, levels)
     - -9.3 (sign-off)
     - -411
     - +9.9 (sign-off)
     - 1 edge, 1 track over the adjusted capacity
     - 0
     - 4,150 (top's own)
     - "Top timing closure"
   * - Same tile, whole run repeated on the stable hand-off GDS
     - tile
     - ``166de12``
     - sign-off, SIGNOFF PASS
     - +9.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 8,086
     - "Tile port budgets from the routed top"
   * - Core 126.09 um for 52% utilization, whole run
     - tile
     - ``db61fda``
     - sign-off, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 2 tracks over the adjusted capacity
     - 0
     - 8,076
     - "Second pass of both levels"
   * - Clock at mid-height, time stages, pulse gate delay, tile pins balanced
     - top
     - ``db61fda``
     - sign-off timing groups
     - +20.2 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 3 tracks over the adjusted capacity
     - 0
     - 3,945 (top's own)
     - "Second pass of both levels"
   * - Second pass, whole run
     - top
     - ``2e4fc8c``
     - sign-off, SIGNOFF PASS
     - +20.2 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 3 tracks over the adjusted capacity
     - 0
     - 3,945 (top's own)
     - "Second pass of both levels"
   * - Hold repair of missed ends only, reset synchronizer on its leaf
     - top
     - ``1a7ca87``
     - sign-off timing groups
     - +15.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     -
     -
     - 3,574 (top's own)
     - "Hold buffers of the top"
   * - Four buffers ahead of the pulse gate, ingress hold 25 ps below the budget, whole run
     - top
     - ``0cd74ea``
     - sign-off, SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 3,578 (top's own)
     - "Hold buffers of the top"
   * - Port budgets of the tile set again from the top (500 / 700 ps, 60%)
     - tile
     - ``44d0751``
     - GDS
     - +11.0
     - 0
     -
     - 0
     - 0
     - 8,296
     - "Tile port budgets measured on the signed-off top"
   * - Top on the tile of that row
     - top
     - ``44d0751``
     - GDS
     - -137.8
     - -59,340
     -
     -
     -
     -
     - "Tile port budgets measured on the signed-off top"
   * - Budgets put back, layout rebuilt byte for byte, whole run
     - tile
     - ``fe972a1``
     - sign-off, SIGNOFF PASS
     - +10.8 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 8,280
     - "Tile port budgets measured on the signed-off top"
   * - Layout rebuilt byte for byte, testbench with the APB checks, whole run
     - top
     - ``ecb4670``
     - sign-off, SIGNOFF PASS
     - +28.2 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 3,578 (top's own)
     - "Tile port budgets measured on the signed-off top"
   * - Budgets 500 / 700 ps, 60%, rebuilt byte for byte in the checkout, whole run
     - tile
     - ``e1c6017``
     - sign-off, SIGNOFF PASS
     - +21.9 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 8,296
     - "Top placement kept out of the west rows, egress stages moved, tile budgets set"
   * - West rows kept out of global placement, egress stages moved a quarter of the way, whole run
     - top
     - ``e1c6017``
     - sign-off, all but levels (run order)
     - +45.1 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 3,538 (top's own)
     - "Top placement kept out of the west rows, egress stages moved, tile budgets set"
   * - Two buffers ahead of the pulse gate, shift-mode hold in the ECO, rebuilt from an empty build folder, whole run
     - tile
     - ``e276d8e``
     - sign-off, SIGNOFF PASS
     - +21.9 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 8,296
     - "Top placement kept out of the west rows, egress stages moved, tile budgets set"
   * - Two buffers ahead of the pulse gate, shift-mode hold in the ECO, whole run
     - top
     - ``e276d8e``
     - sign-off, SIGNOFF PASS
     - +52.0 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 3,460 (top's own)
     - "Top placement kept out of the west rows, egress stages moved, tile budgets set"
   * - Closure RTL (flag expansion, injector bound, link resets), whole run
     - tile
     - ``62dd8e7``
     - sign-off, SIGNOFF PASS; utilization 53.37%, over 52% +/- 1
     - +8.8 (sign-off)
     - 0
     - +0.05 (sign-off)
     - 0
     - 0
     - 8,346
     - "Closure: packer reserve, injector bound and bridge link resets"
   * - Prefix sums after the stage 18 register
     - tile
     - ``9b58d62``
     - sign-off, FAIL on crossings (scan segment ending on a synchronizer)
     -
     -
     -
     - 0
     - 0
     - 8,271
     - "Closure: packer reserve, injector bound and bridge link resets"
   * - Every scan segment clear of synchronizer first stages, whole run
     - tile
     - ``7944e29``
     - sign-off, SIGNOFF PASS
     - +10.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 8,184
     - "Closure: packer reserve, injector bound and bridge link resets"
   * - Closure tile, ingress hold margin 30
     - top
     - ``45d0e94``
     - GDS; the flow's timing -13.5 on rx setup
     - -13.5
     - -382.6
     - +26.9
     - 0
     - 0
     -
     - "Closure: packer reserve, injector bound and bridge link resets"
   * - Closure tile of ``7944e29``, clock leaf enlarged one size
     - top
     - ``7944e29``
     - sign-off, FAIL on clock slew (73 ps at TT)
     -
     -
     -
     - 0
     - 0
     - 3,513 (top's own)
     - "Closure: packer reserve, injector bound and bridge link resets"
   * - Largest clock leaves given a twin, whole run
     - top
     - ``d680349``
     - sign-off, SIGNOFF PASS
     - +41.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 3,514 (top's own)
     - "Closure: packer reserve, injector bound and bridge link resets"
   * - Release 1.0, from an empty build folder
     - tile
     - ``d3eeea0``
     - release sign-off, SIGNOFF PASS; same DEF as ``7944e29``
     - +10.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 8,184
     - "Release 1.0"
   * - Release 1.0, from an empty build folder
     - top
     - ``d3eeea0``
     - release sign-off, SIGNOFF PASS; same DEF as ``d680349``
     - +41.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 3,514 (top's own)
     - "Release 1.0"
   * - Tile input budgets kept by the ECO, from an empty build folder
     - tile
     - ``2c4d31d``
     - release sign-off, SIGNOFF PASS; same DEF as release 1.0
     - +10.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 8,184
     - "Tile input budgets kept by the top's ECO"
   * - Tile input budgets kept by the ECO, from an empty build folder
     - top
     - ``2c4d31d``
     - release sign-off, SIGNOFF PASS; one cell grown against release 1.0
     - +41.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 3,514 (top's own)
     - "Tile input budgets kept by the top's ECO"
   * - Long frames, whole run stopped at the tile's design check
     - tile
     - ``034353d``
     - routed; sign-off design check failed (13 bench runs, at most 12)
     - +12.2 (flow)
     - 0
     -
     - 0
     - 0
     - 8,346
     - "Long frames, the APB decode in reset and the top ECO's routing"
   * - Long frames, whole run stopped in the top's sign-off
     - tile
     - ``180f954``
     - whole sign-off, every check but record passed
     - +2.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 8,346
     - "Long frames, the APB decode in reset and the top ECO's routing"
   * - Long frames, whole run stopped in the top's sign-off
     - top
     - ``180f954``
     - routed with the ECO; ``make tile-budgets`` failed rx by 6.3 ps
     - +21.1 (flow)
     - 0
     - +21.1 (flow)
     - 1
     - 0
     - 3,576 (top's own)
     - "Long frames, the APB decode in reset and the top ECO's routing"
   * - ECO trial on that routed top, budgets after the hold repair
     - top
     - ``0a54fe2`` (ECO script)
     - ECO and finish again; ``make tile-budgets`` passed; same DEF as the whole run below
     - +21.2 (flow)
     - 0
     - +21.2 (flow)
     - 1
     - 0
     - 3,568 (top's own)
     - "Long frames, the APB decode in reset and the top ECO's routing"
   * - Long frames and ECO, from an empty build folder, with ``--record``
     - tile
     - ``0a54fe2``
     - whole sign-off, SIGNOFF PASS; same DEF as ``180f954``
     - +2.6 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 8,346
     - "Long frames, the APB decode in reset and the top ECO's routing"
   * - Long frames and ECO, from an empty build folder, with ``--record``
     - top
     - ``0a54fe2``
     - whole sign-off, SIGNOFF PASS; same DEF as the ECO trial
     - +9.9 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 1
     - 0
     - 3,568 (top's own)
     - "Long frames, the APB decode in reset and the top ECO's routing"
   * - Hold margin 12 ps, every end padded (trial ``h12``)
     - tile
     - ``4ed5611`` with the margin changed
     - GDS; sign-off slack check only, setup and hold pass
     - +3.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 8,186
     - "Tile utilization and the hold margin"
   * - Hold margin 15 ps, missing ends padded (trial ``hm``)
     - tile
     - ``14cd71d``
     - GDS; sign-off slack check only, setup and hold pass
     - +2.5 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 8,236
     - "Tile utilization and the hold margin"
   * - Top on the ``hm`` tile
     - top
     - ``14cd71d``
     - ECO and finish; ``time_count`` of tile 7 507.1 ps against 500 in the ECO
     - +42.8 (ECO)
     - 0
     - +5.1 (ECO)
     - 0
     - 0
     - not read
     - "Tile utilization and the hold margin"
   * - Top on the ``hm`` tile, time and capture stages moved to their channels
     - top
     - ``14cd71d`` with the move
     - ECO and finish; 776 ``rx`` inputs short of hold, not kept
     - -16.7 (ECO)
     - not read
     - -21.1 (ECO)
     - not read
     - not read
     - not read
     - "Tile utilization and the hold margin"
   * - Top on the ``h12`` tile
     - top
     - ``4ed5611`` with the tile's margin changed
     - ECO and finish; every tile input budget met in the ECO (``time_count`` 489.3 ps)
     - +41.4 (ECO)
     - 0
     - +5.2 (ECO)
     - 1
     - 0
     - not read
     - "Tile utilization and the hold margin"
   * - Run 16, from an empty build folder, stopped in the tile's sign-off
     - tile
     - ``fb2db03``
     - GDS; same DEF as trial ``h12``; ``make targets`` 52.35%
     - +3.6 (trial's sign-off slack check)
     - 0
     - +8.1 (trial's sign-off slack check)
     - 0
     - 0
     - 8,186
     - "Tile utilization and the hold margin"
   * - Run 16, top
     - top
     - ``fb2db03``
     - ECO and finish; ``make tile-budgets`` failed: timebase 501.63, capture 504.72 ps against 500
     - +41.4 (ECO)
     - 0
     - +5.2 (ECO)
     - 1
     - 0
     - not read
     - "Tile utilization and the hold margin"
   * - ECO trials on the routed top of run 16: margin 20 ps; then measured again after routing
     - top
     - ``fb2db03``, then ``60599e1`` (ECO script)
     - ECO and finish; ``make tile-budgets``: capture 500.31 ps (FAIL), then every group passed
     - +41.4 (ECO)
     - 0
     - +5.2 (ECO)
     - 1
     - 0
     - not read
     - "Tile utilization and the hold margin"
   * - Run 17, from an empty build folder, with ``--record``
     - tile
     - ``60599e1``
     - whole sign-off, SIGNOFF PASS; same DEF as trial ``h12``; ``make targets`` 52.35%
     - +3.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 8,186
     - "Tile utilization and the hold margin"
   * - Run 17, from an empty build folder, with ``--record``
     - top
     - ``60599e1``
     - whole sign-off, SIGNOFF FAIL on hold at FF (one endpoint, -0.15 ps); same DEF as the ECO trial
     - +38.1 (sign-off)
     - 0
     - -0.15 (sign-off)
     - 1
     - 0
     - 3,455 (top's own)
     - "Tile utilization and the hold margin"
   * - ECO trial on the routed top of run 17: OpenROAD's extraction, vias without resistance
     - top
     - ``60599e1`` with the ECO extracting in OpenROAD
     - ECO and finish; sign-off ``--only slack``: hold -0.15 ps on the same endpoint
     - +33.5 (sign-off)
     - 0
     - -0.15 (sign-off)
     - not read
     - not read
     - not read
     - "Extraction at the top's ECO"
   * - ECO trial on the routed top of run 17: via resistances and tile input limits
     - top
     - ``a877460``
     - ECO and finish; sign-off ``--only slack``: slack passed; ``make tile-budgets`` on sign-off's
       SPEF passed, capture 467.04 ps; ``make flat-timing`` no miss
     - +40.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not read
     - not read
     - not read
     - "Extraction at the top's ECO"
   * - Run 18, from an empty build folder, with ``--record``
     - tile
     - ``47f6ecd``
     - whole sign-off, SIGNOFF PASS; same DEF as run 17
     - +3.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 8,186
     - "Extraction at the top's ECO"
   * - Run 18, from an empty build folder, with ``--record``
     - top
     - ``47f6ecd``
     - layouts built; the top's sign-off stopped in ``drc`` before its 404 windows ended, every
       ended check passed; same DEF as the last ECO trial
     - +40.1 (slack run on the same DEF)
     - 0
     - +5.1 (slack run on the same DEF)
     - not read
     - not read
     - 3,443 (top's own)
     - "Extraction at the top's ECO"
   * - Top's sign-off again on run 18's build folder, with ``--record``
     - top
     - ``e4b0365`` (sign-off inputs of ``47f6ecd``)
     - whole sign-off, SIGNOFF PASS (29 checks); drop 0.86%, shift-mode drop 0.98%
     - +40.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not read
     - not read
     - 3,443 (top's own)
     - "Extraction at the top's ECO"

Runs that build no layout have records of their own beside this table: "Surviving mutants of the
top settled, and the bridge's handshake limited to the specified clocks" (proofs and simulations
on the RTL, commit named in its text). The closure's record also holds its bench, stress and
proof runs.
