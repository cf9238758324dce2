Design review
=============

The plan was reviewed against the requirements before any design work. Each finding below was
shown with a concrete failing case, and each fix is part of the specification. Findings R9 to R13
are covered by runs on the routed netlists, named in their rows.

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
     - capture simulation (``make capture-sim``: 9 of 9 pulse controllers of the routed top)
   * - R10
     - medium
     - Rotating the shift clocks from tile to tile wrapped the group order in six tiles, so a
       lockup latch let one bit through twice and the chains grew by one bit.
     - No rotation: group ``g`` of each tile runs on ``shift_clk[g]``.
     - shift simulation (``make shift-sim shift-sim-top``: every chain of the routed tile and top)
   * - R11
     - high
     - A 20 um strip had 728 usable vertical tracks for 776 trunk wires and more, and a
       cross-connect along all eight rows used about 860 of the 909 ps.
     - A strip of at least 35 um (39.744 um as built), trunks to a cross-connect at mid-height,
       egress pins beside it.
     - top global route without overflow in every top run of the run table
   * - R12
     - high
     - The pulse controller was clocked through the gate it opens, so no pulse ever came. APB flops
       had no path to a shift clock.
     - The controller runs on ``core_clk`` ahead of its gate and is not scanned. APB flops shift
       through separate root muxes.
     - capture and shift simulations of the routed top, as for R9 and R10
   * - R13
     - medium
     - Sized from the scan netlist, an 89 um core reached 57 to 65% utilization once the tree,
       hold buffers and repair were added.
     - Sized from 1.15 times the scan netlist's area, about 95 um on a side. The synthesized tile
       proved far larger, and the core is now sized from the routed tile (specification, section
       Floorplan).
     - utilization script on the routed tile (``make targets``)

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
       0x5E is sent raw, and the packer's reserve of 4 bytes covers the shrink. The limitation
       that this left, a reserve drained by back-to-back recovered frames, is closed by C1.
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
       cleared. Replaced by the link resets of C2.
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

Closure review
--------------

Both levels were signed off on commit ``e276d8e``. The findings below came from reading the landed
repository against the whole requirements afterwards (C1 to C6), and from a review of the two
architecture changes by a reviewer who had no part in them, before their RTL was written (V1 to
V9). V10 was found by the bridge's free-clock proof and V11 by the bench, both on the new RTL.
Each high finding has a test that fails on the RTL as frozen and passes after the fix (run record
"Closure: packer reserve, injector bound and bridge link resets").

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A tester repeats one recovered frame whose two or four escaped FCS bytes regenerate as
       0x5E, with one shared flag. Each copy shrinks by two or four bytes and the flag restores
       one, so the four-byte case left a word short at its second recovered copy.
     - A FLAG lane sends up to ``R = 4`` extra flags, so the first flag after a frame restores its
       whole shrink and the backlog stays at ``R - P >= 0`` (specification, section Packer).
     - ``repeat``, ``recover``, model self-check
   * - C2
     - high
     - With a core clock near or below the APB clock, short resets of both domains left the
       bridge's two sides out of step, and a read returned another access's result (10 and 13 ns
       core clocks).
     - Link resets in both domains, started by either reset, and a live flag on each side that
       rises only once the other side's link reset is seen released (specification, section Resets
       and the APB crossing).
     - ``make bridge-stress bridge-stress-near-clocks bridge-formal mutant-formal``, ``resets``
   * - C3
     - medium
     - Both fixes change the architecture.
     - The changed sections were reviewed before the RTL was written (V1 to V9).
     - this table
   * - C4
     - medium
     - Hold slack was +3.7 ps at the tile and +1.0 ps on the top's port paths in flat timing, with
       no stated reason for either margin.
     - The margin of every repair and ECO step is stated with its reason (specification, section
       Hold margins). A larger ingress margin at the top was tried and cost the ``rx`` inputs their
       setup, so it stays 25 ps. On the closure's layouts flat timing keeps +7.5 ps of hold on the
       port paths, above the tile's own +6.4 ps.
     - flat timing, sign-off slack
   * - C5
     - medium
     - The review table still called the runs of R9 to R13 planned, though they had been made.
     - Every claim in the specification, the verification plan, this table and the README names
       the run that supports it.
     - this document set
   * - C6
     - low
     - The top's picture was 160 pixels wide and showed nothing.
     - ``make images`` turns the die on its side and adds a close-up of the cross-connect at
       mid-height.
     - ``doc/images``
   * - V1
     - high
     - The injector counted a frame's recovery reserve in ``G`` in the word of its first
       candidate, where idle flags ahead of the frame could drop it, while the escapes of the
       regenerated FCS came words later. The packer's backlog then exceeded the injector's bound,
       and a byte left two words late (25 cycles with the accepted gap).
     - The bound is ``b_g + 4 r`` and the reserve enters ``G`` at the frame's closing flag. A frame
       regenerates its FCS only if it was a recovery frame in the word of its first FCS byte.
     - ``bound``, ``frames``, ``recover``, model self-check
   * - V2
     - medium
     - A core reset too short for the APB side's synchronizer left an access in flight that would
       have been issued again after the reset.
     - The bus state keeps its busy flag over a link reset and ends the access with PSLVERR.
     - bridge stress (SCRATCH writes), ``resets``
   * - V3
     - medium
     - The link reset, asserted asynchronously, could reset the toggle and not the live flag at
       the first edge, which would complete an access with a stale result.
     - Each side's handshake registers take a local copy of the link reset from a plain flop, so
       all of them see the same value at each edge.
     - free-clock proofs (without metastability)
   * - V4
     - medium
     - The new text left open whether the result registers are reset.
     - They have no reset and change only when the core side takes a response.
     - specification
   * - V5
     - low
     - After an APB reset, the core side's busy flag was cleared while the register file still
       ran the cut access; one more register-file stage would have answered the next access.
     - An outstanding flag, reset only by the core reset, holds the next request until the
       register file has answered.
     - bridge stress, free-clock proofs
   * - V6
     - medium
     - The interface specification still described the first bridge's reset behaviour.
     - Its reset table gives the refusal window after a core reset and the wait for the link.
     - interface specification
   * - V7
     - medium
     - The stress bench read two registers only, so it could not see an access that runs twice or
       with stale write data.
     - It also writes SCRATCH with a new value each time and reads it back, and runs core clocks
       of 909 ps, 10, 13, 25 and 100 ns.
     - ``make bridge-stress bridge-stress-near-clocks``
   * - V8
     - low
     - The crossing list had no entry for the new reset crossings into the link resets.
     - Reset entries for both link resets, ahead of the synchronizer entry.
     - sign-off crossings check
   * - V9
     - low
     - Wording of doubling left in four sections.
     - Expansion throughout.
     - specification
   * - V10
     - high
     - Found by the free-clock lemma on the first link-reset bridge: an APB reset cleared the bus
       state while the core side still took the last request, and a new access changed the held
       address under it.
     - The APB side issues only when the last request has its acknowledge.
     - ``make bridge-formal`` (``lemma_any_ratio``)
   * - V11
     - medium
     - Found by the ``resets`` case: the core side took a request at the edge at which its link
       reset arrived, so the take was reset but the outstanding flag was set, and the bridge
       stalled.
     - Both sides gate the issue and the take with their own local link reset.
     - ``resets``
