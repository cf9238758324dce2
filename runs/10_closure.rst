Closure: packer reserve, injector bound and bridge link resets
==============================================================

Both levels were signed off on ``e276d8e``. Two listed weaknesses broke stated requirements on
traffic and clocks that the product will see: the packer reserve under a repeated recovered frame,
and the APB bridge's reset handshake at other clock ratios. A review of the two fixes added a
third, the injector's bound under a late reserve. This record shows each on the RTL as frozen
(``58be0b0``), then the fix, then the same tests passing, and the layouts and sign-off that
followed.

Failing tests on the RTL as frozen
----------------------------------

The model and cases of commit ``ac57735`` (new cases ``repeat`` and ``bound``) were run by the
tile's bench on the RTL of ``58be0b0``, in a work tree of that commit with the new cases
(``signoff run signoff/posm_tile.toml --only design,bench``):

::

    FAIL  bench        10 of 16 items passed, 48 s
      fail run/case=recover: Assertion failed in posm_tb.dut.u_tile2.u_packer: packer ran short:
           backlog 1, bytes 10, change 0
      fail run/case=repeat: Assertion failed in posm_tb.dut.u_tile4.u_packer: packer ran short:
           backlog 1, bytes 10, change 0
      fail run/case=bound: Assertion failed in posm_tb.dut.u_tile0.u_packer: packer backlog 13
           above the bound
      fail run/case=workload, frames, backlog: output words differ from the model

``repeat`` sends one recovered frame again and again on every port with one shared flag, tile 0 a
frame that shrinks by two bytes and then one that shrinks by four. The model's self-check runs
tile 0's traffic through both packer rules: with one extra flag at a FLAG lane the backlog falls
to 1 on the two-byte frame and underruns (-2) at cycle 318, on the second recovered copy of the
four-byte frame; with up to four extra flags it falls to 2 and 0 and never underruns. ``bound``
builds the review's case (design review, V1): under the first bound the packer's backlog reached
8 against a bound of 4, then 16, and a byte left 25 cycles after it arrived at the top; under the
new bound the backlog stays within it and the latency is 24. ``workload``, ``frames`` and
``backlog`` differ because the new rules move or skip some recoveries.

The bridge's stress bench of commit ``31cde4d`` (SCRATCH writes and read-back added) on the first
bridge, 100 seeds at each core clock period, APB at 10 ns:

.. list-table::
   :header-rows: 1

   * - Core clock
     - 909 ps
     - 10 ns
     - 13 ns
     - 25 ns
     - 100 ns
   * - Seeds passed
     - 100
     - 91
     - 90
     - 100
     - 100

The failures at 10 and 13 ns are reads of ``TILE_ID`` and of SCRATCH that return another access's
result, unaligned reads that complete without PSLVERR, and writes that return read data.

Fixes
-----

- ``45d0e94``: a FLAG lane sends up to four extra flags; the injector keeps its reserve out of
  ``G`` until the frame's closing flag; a frame regenerates its FCS only if it was a recovery
  frame in the word of its first FCS byte.
- ``1c56637`` and ``bdafb28``: link resets for the bridge, an issue only once the last request has
  its acknowledge (V10, found by the free-clock lemma in 27 steps on the first version), and no
  issue or take under a side's own link reset (V11, found by the bench's ``resets`` case, where
  the core side's outstanding flag stuck and the bridge stalled).

The same tests after the fixes
------------------------------

- Tile bench on ``45d0e94``: 16 of 16 items, throughput 100%, latency 24 cycles.
- ``make bridge-stress bridge-stress-near-clocks`` with the stress bench of ``8526aa4``, 200 seeds
  each: 200 of 200 at 909 ps, 10, 13, 25 and 100 ns (848,081, 367,740, 341,598, 248,029 and
  388,984 accesses answered and checked). The first bridge on the same bench, 100 seeds each:
  100, 88, 85, 100 and 100.
- ``make mutant-formal`` on ``bdafb28``: ``lemma`` PASS in 13 min 25 s, ``regs`` PASS in 16 min
  46 s. ``make bridge-formal``: ``lemma_any_ratio`` PASS in 34 s, ``any_ratio`` PASS in 86 min
  40 s.

Packer fill-level loop
----------------------

``make tile-loop-timing``, slow corner, setup, on three builds of the tile:

.. list-table::
   :header-rows: 1

   * - Build and stage
     - Backlog register to itself
     - Backlog to the drop and expand decisions
   * - ``45d0e94`` before its gap register, placement, ideal clocks
     -
     - -2.4 ps
   * - ``45d0e94``, placement, ideal clocks
     - +191.5 ps
     - +58.2 ps
   * - ``45d0e94``, routed, propagated clocks
     - +207.8 ps
     - +43.1 ps
   * - ``7944e29`` (sums after the stage 18 register), placement
     - +147.3 ps
     - +90.0 ps
   * - ``7944e29``, routed
     - +175.3 ps
     - +98.0 ps (the worst path from the backlog ends at ``tx_data``)

The first form took the shortfall from the clamped position, which added a subtraction after the
backlog's add. The gap ``limit - widened`` then became a stage 18 register, and finally a sum
taken from the stage 18 lane register beside the backlog's path, which also gave back the area.

Layouts and sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Cause and fix
   * - Tile from ``45d0e94``, sign-off on ``62dd8e7``
     - SIGNOFF PASS, setup +8.8 ps, hold +0.05 ps; utilization 53.37% (``make targets``)
     - The flag expansion added 255 um2 (8,346 against 8,091 um2 of cells), out of 52% +/- 1.
       ``9b58d62`` sums the per-lane prefix sums after the stage 18 register instead of
       registering 300 bits of them.
   * - Tile and top on ``45d0e94``, slack only
     - recovery and removal in ``shift`` missed by up to 456 and 116 ps
     - The link resets' reset crossings had no exception in the shift constraints (``62dd8e7``).
   * - Top with ``TOP_INGRESS_HOLD_MARGIN`` 30
     - the flow's own timing: ``rx`` setup -13.5 ps at SS
     - A third hold buffer on most ``rx`` inputs; the margin stays 25.
   * - Tile from ``9b58d62``
     - SIGNOFF FAIL on crossings
     - The monitor's synchronizer ended the segment of group 1 on chain 5 and drove a lockup
       latch; ``7944e29`` keeps every segment's end clear.
   * - Top on the tile of ``7944e29``
     - SIGNOFF FAIL on clocks: 73 ps of slew at TT on eight pins of the time stage beside tile 7
     - ``0412746`` steps the leaf's size; the largest leaf still gave 53.4 ps in the ECO's own
       timing, and ``d680349`` gives such a leaf a twin for its farther half.
   * - Tile from ``7944e29``, whole run ``--record``
     - SIGNOFF PASS, 28 passed
     - figures below
   * - Top from ``d680349``, whole run ``--record``
     - SIGNOFF PASS, 29 passed
     - figures below

Tile (whole run on ``7944e29``): setup +10.9 ps in ``func`` and ``capture``, +134.7 ps in
``shift``; hold +6.4 ps; drop 0.30% at 20.4 mW (functional) and 0.20% at 11.3 mW (shift); 44,516
synthesized cells; 8,184 um2 of cells, 52.34% routed utilization (``make targets``); mutants 27 of
30 (one more proved equivalent by the command) and 19 of 20; coverage 99.6% of lines, 98.7% of
branches.

Top (whole run on ``d680349``): setup +41.7 ps in ``func`` and ``capture``, +170.3 ps in
``shift``; hold +8.5 ps; drop 1.03% at 169.6 mW (functional) and 1.06% at 99.5 mW (shift); 11,774
synthesized cells of its own; mutants 28 of 30 and 16 of 20; coverage 99.6% of lines, 98.9% of
branches. Flat timing with the routed tiles: setup +24.4 ps and hold +7.5 ps in every mode at SS
and FF, port paths +58.4 / +7.5 ps. ``make targets``: tile 52.34% utilization, hold buffers 4.72%
and 6.24%, SLVT 7.4% and 9.6%, channels 9.99 um. ``make tile-budgets`` misses ``time_count`` by
0.84 ps (500.84 against 500 ps, tile 7), which the tile's sign-off slack and flat timing cover.
Equivalence of both routed levels proved; shift simulation 8 of 8 and 68 of 68 chains; capture
pulses in 9 of 9 controllers.

Survivors of the mutant runs
----------------------------

The tile's four survivors are the same draws as on the first tile:

- 2, bit ``count19 != 0`` stuck at 0 in the first-byte write of lane 10 at output byte 7.
  ``tests/mutants/2_lane_start.py`` searches every lane sequence that the restuffer can send from
  reset and finds lane 10 starting at bytes 10 to 23 (174 states), never at 7; with the bound at 63,
  10 to 74 (1,041 states). Started from a backlog of 1 the search does reach 7, so it is not empty.
- 17, the core side's outstanding flag never set: proved to change no output, ``make mutant-formal
  MUTANT_FORMAL_PATCH=tests/mutants/17_outstanding.patch`` with tasks ``lemma_any_ratio`` (21 s) and
  ``lemma`` (8 min 03 s), with ``regs``, which does not hold the bridge.
- 21, the APB side's ``link_n`` inverted, and 91, the core side going live without seeing the APB
  side's link: both caught by the stress bench at 909 ps, 20 of 20 seeds failing on a read of
  SCRATCH that returns a write from before a core reset (``tests/mutants/21_link_inverted.patch``,
  ``91_live_early.patch`` on a copy of the path). The sign-off bench does not reset one domain
  within a few cycles of the other, so it cannot catch them.

The top's six survivors are listed in the verification plan (section Mutants) with what settles
each. Five are settled (one unreachable, three proved, one caught by the stress bench); mutant 101,
``new_recover`` of tile 2's lane stream inverted at stage 6, is open, because no case sends tile 2
a recovery frame of 12 to 15 bytes whose FCS starts in its first word.
