Design review
=============

The plan was reviewed against the requirements before any design work. Each finding below was
shown with a concrete failing case, and each fix is part of the specification. Findings R9 to R13
are covered by runs on a routed netlist, which are planned and not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The CRC loop advanced by 96 bits per cycle while the destuffer passed 0 to 12 bytes. A
       64-byte frame with one 0x7E in its payload has an 11-byte middle word, so a good frame was
       counted as an FCS error.
     - ``posm_align`` folds each frame into full 12-byte words ahead of the checker and the
       regenerator. Only the last word is partial, and the tail step handles it.
     - frames, workload
   * - R2
     - high
     - One word of look-ahead could not deliver a new FCS in time. The frame end is known only at
       the closing flag, and a gap between the FCS word and the flag word hid it altogether.
     - The lane stream waits for the regenerator's whole path plus one gap cycle (stage 16). The
       accepted gap pattern is stated.
     - recover
   * - R3
     - high
     - Back-to-back frames at a full backlog with FCS recovery: a regenerated FCS that needs escapes
       overflowed the 36-byte packer and made the latency 25. An unescaped 0x7E in the FCS ended
       the frame early.
     - Regenerated FCS bytes are escaped like any changed byte. The hold-back adds 4 bytes for a
       frame with recovery, and ``B`` is chosen with ``L`` for a latency of 24.
     - backlog, recover
   * - R4
     - high
     - A bit flip on a byte that arrived escaped shrank the word to 11 bytes, and at an empty
       backlog the packer had nothing to fill the 12th lane.
     - A changed byte that arrived escaped stays escaped. The one exception, an FCS byte of 0x5E
       (see S2), is covered by the packer's reserve.
     - workload (throughput 100)
   * - R5
     - high
     - The regenerator ran on the payload without the injection, so a recovered frame left with
       the old FCS and failed at the far end.
     - The injector passes its masks, lined up by payload index, and the CRC runs on payload XOR
       mask.
     - recover
   * - R6
     - medium
     - A per-slot record of the last injection could not time-stamp each error. A slot with
       interval 1 fires about 16 times during one 48-bit APB read.
     - An event FIFO per tile (slot, ingress time, egress lane, cycle offset), drained over APB,
       with a count of lost events.
     - events
   * - R7
     - medium
     - A snapshot on a cycle with a pending carry copied the counter one carry short, and a sweep
       over the tiles could not tell whether it mixed two snapshots.
     - The snapshot copies the high part plus the pending carry, and each tile also records
       ``time_count``.
     - snapshot
   * - R8
     - high
     - After an odd number of accesses, a reset of one domain alone left the two toggles apart. A
       core reset replayed the last access, and an APB reset started one that nobody issued.
     - Reset handshake in the bridge (see S4 for the final form).
     - resets
   * - R9
     - medium
     - Nine controllers, each with a separate ``scan_en`` synchronizer, could start capture one
       cycle apart, so the top's register beside a tile captured on the tile's launch edge.
     - The top synchronizes ``scan_en`` once and sends ``capture_start`` through equal register
       stages to all controllers.
     - capture simulation (planned)
   * - R10
     - medium
     - Rotating the shift clocks from tile to tile wrapped the group order in six tiles, so a
       lockup latch let one bit through twice and the chains grew by one bit.
     - No rotation: group ``g`` of each tile runs on ``shift_clk[g]``.
     - shift simulation (planned)
   * - R11
     - high
     - A 20 um strip had 728 usable vertical tracks for 776 trunk wires and more, and a
       cross-connect along all eight rows used about 860 of the 909 ps.
     - A strip of at least 35 um (39.744 um as built), trunks to a cross-connect at mid-height,
       egress pins beside it.
     - top global route (planned)
   * - R12
     - high
     - The pulse controller was clocked through the gate it opens, so no pulse ever came. APB flops
       had no path to a shift clock.
     - The controller runs on ``core_clk`` ahead of its gate and is not scanned. APB flops shift
       through separate root muxes.
     - capture and shift simulations (planned)
   * - R13
     - medium
     - Sized from the scan netlist, an 89 um core reached 57 to 65% utilization once the tree,
       hold buffers and repair were added.
     - Sized from 1.15 times the scan netlist's area, about 95 um on a side. The synthesized tile
       proved far larger, and the core is now sized from the routed tile (specification, section
       Floorplan).
     - utilization script on the routed tile (planned)

The budgets were checked as well and held: lockup-latch hold of at least 1.25 ns at each group
boundary, hold buffers near 3% of area, the IR split, pin counts against edge lengths, and the
base latency count.

Second review
-------------

The changes that came out of the first review were reviewed the same way. S5 was found later,
while the specification was written. All five cases are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - ID
     - Severity
     - Failing case
     - Fix (outcome: fixed)
     - Covered by
   * - S1
     - high
     - Short back-to-back frames (49 destuffed bytes, one shared flag) needed more than one aligned
       word per cycle.
     - The aligner issues a full word and the frame's last word in one cycle. Runts are counted
       without the CRC.
     - frames (49-byte frames back to back)
   * - S2
     - high
     - An escaped byte changed to 0x5E would be sent as 7D 7E, an abort.
     - Bit flips that would do it are held back and counted in HELD. A regenerated FCS byte of
       0x5E is sent raw, and the packer's reserve of 4 bytes covers the shrink. Known limitation:
       back-to-back recovered frames in which two FCS bytes each shrink can drain the reserve, since
       one shared flag restores one byte (about one recovered frame in 10^8, no test reaches it).
     - recover
   * - S3
     - high
     - A gap with a nearly full backlog raised the longest latency to 25.
     - The latency count includes one gap cycle, and ``B = 12`` with ``L = 20`` gives
       20 + 2 + 1 + 1 = 24.
     - workload, backlog (latency figure)
   * - S4
     - high
     - An APB reset alone during an access made the core repeat it.
     - Reset handshake: both toggles are cleared, and no request is issued until both sides report
       cleared.
     - resets
   * - S5
     - high
     - A bad escape to 0x7E was sent as 7D 7E, an abort. A recovered frame with a bad escape left
       with a bad FCS, because the regenerator used ``v'`` where the far end decodes
       ``v' XOR 0x20``.
     - A bad escape to 0x7E is held back. The regenerator's mask for a bad escape is
       ``v XOR v' XOR 0x20``, so the recovered frame arrives with a good FCS.
     - workload, events

Changes from the layout
-----------------------

The sign-off runs and layout targets of the routed top showed five cases that the plan had not
foreseen. Each change below follows from a failing figure of those runs or targets, and the change
to the plan is stated in the specification. No separate review of these changes has been held.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - With ``core_clk`` on the south edge, the top's tree needed 821 ps of insertion at SS to reach
       tile 0 at the north end of the 1.1 mm column and then the top's registers, and the 5% derates
       on it made hold buffers 21.4% of the top's cell area, against under 8%.
     - ``core_clk`` enters on the east edge at mid-height, between egress ports 3 and 4, with the
       clock root cells beside it.
     - layout targets (hold buffers, insertion)
   * - L2
     - medium
     - The time stages beside the tiles took the timebase's next value through its 48-bit
       incrementer and missed setup by 9.3 ps at SS on 104 endpoints.
     - The stages take a second counter register that runs one ahead, or the value being loaded.
     - sign-off slack, events
   * - L3
     - low
     - The routed tile's cells filled 53.5% of the core against 52%, because repair added 221 um2
       after the core had been sized.
     - The core grows to 126.09 um square, which keeps the channels at 9.99 um.
     - layout targets (utilization, channels)
   * - L4
     - medium
     - Hold buffers were 15.5% of the top's cell area against under 8%. The router's hold repair
       padded ends that already met the margin, and most of its buffers stood on paths with 80 to
       140 ps of hold slack at FF.
     - Hold repair adds buffers only where an end misses the margin. The core reset synchronizer
       stays on its leaf, the pulse gate has two buffers ahead of it, and the ECO repairs ingress
       hold 25 ps below the budget, which flat timing needs.
     - layout targets (hold buffers), flat timing, sign-off slack
   * - L5
     - low
     - Measured by script on the signed-off top, the tile's port budgets are below what the top
       needs for ``time_count`` (478 against 470 ps), ``capture_start`` (471 against 470 ps),
       ``tx`` (683 against 620 ps) and the APB outputs (5.91 against 5.6 ns). The tile's own slack
       covers each.
     - Closed. The late tree came from registers that the global placer put into the rows west of
       the tile column, which are now kept out of global placement; the top's ``tx`` need came from
       the egress stage registers standing beside the output multiplexers, which are now moved a
       quarter of the way towards their tiles. The budgets are set to 500 ps, 700 ps and 60%, the
       rebuilt tile meets them, and the routed top needs at most 585 ps for ``tx``.
     - tile budgets target (passing), flat timing
