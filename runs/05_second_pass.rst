Second pass of both levels
==========================

The third whole run of the top (commit ``e7849c6``) left setup, the functional drop, the mutants,
the hold buffer share and the tile's utilization open. This pass changed the tile's outline, the
top's clock entry and tree, one RTL block of the top, the drop model of the tile, and the test
cases, and ran both levels again.

Tile outline
------------

The routed tile filled 53.5% of a 123.93 um core against 52%. The core grew to 126.09 um (467
rows by 2,335 sites), the size nearest 125.7 um at which the top's tile pitch (138.24 um) still
leaves a 9.99 um channel. The routed tile then measured 51.65% (8,136 um2 over 15,899 - 146 um2),
and its flow read +9.96 ps of setup.

Time stages
-----------

The top's time stages missed setup by 9.3 ps at SS behind the timebase's 48-bit increment. A second
counter register now runs one ahead of the count, and each stage takes it or the value being
loaded. The worst setup path of the top moved to the rx inputs.

Drop with the tiles' current
----------------------------

The drop analysis draws a block's power at the middle of each of its supply pin shapes. From the
current file of the earlier run:

.. list-table::
   :header-rows: 1

   * - Layer
     - Power lost (mW)
     - Largest segment current (mA)
   * - M6 (the tiles' supply pins)
     - 1.70
     - 3.4
   * - M8
     - 1.11
     - 5.0
   * - M7
     - 0.62
     - 2.8
   * - M9
     - 0.32
     - 2.1

The largest M6 currents sat on the 1.2 um between each tile's middle line (x = 73.4 um) and the
nearest M7 strap, where the whole 28.8 mA of a tile entered. The tile now also writes an abstract
whose M6 supply straps are rows of abutting pieces, one around each M5 strap of the same net, and
the top's sign-off reads it. The layout flow keeps the whole straps: with the pieces, the grid
builder put 552 narrower via arrays (5 cuts instead of 7, and some of 1) where an M7 strap crossed a
join.

Top clock
---------

.. list-table::
   :header-rows: 1

   * - Top layout
     - Setup SS (ps)
     - Hold (ps)
     - Clocks
     - Hold buffers
     - Flat timing
   * - ``core_clk`` at mid-height, ECO as before
     - +40.6
     - -4.7 (17 rx paths, FF)
     - slew 105 ps at the reset synchronizer
     - 15.6%
     -
   * - ECO with 15 ps more ingress hold, reset two buffers up
     - +21.1
     - -3.6 (7 rx paths, FF)
     - pass
     - 16.6%
     -
   * - five buffers ahead of the pulse gate
     - +31.6
     - +12.8
     - pass
     - 16.9%
     - port hold -10.4 ps (FF)
   * - tile clock pins balanced
     - +20.2
     - +12.3
     - pass
     - 15.5%
     - pass

Setup and hold are sign-off's timing groups (``--only parasitics,slack,corners,clocks,electrical``),
hold buffers and flat timing the project's scripts.

- From the south edge the tree reached tile 0 at the north end and then the top's registers with
  821 ps of insertion at SS. With ``core_clk`` between egress ports 3 and 4 and the clock root cells
  fixed beside it, the flat insertion fell to 660 ps.
- The tiles' pins hang on the ungated tree, the top's registers behind the pulse gate. With the gate
  reached as early as the tile pins, the tiles' registers lay about 75 ps (FF) after the top's mean
  arrival, so every rx input and every time-stage output into a tile carried four to six hold
  buffers. Five buffers ahead of the pulse gate moved the top's registers later. The rx inputs then
  needed 880 buffers instead of 3,750, but the tile-to-top paths needed more, and the share stayed
  the same.
- The tree reached the tiles' pins 78 ps apart at FF (205 ps for tiles 2 and 3 beside the root,
  283 ps for tile 7). Flat timing, whose port reference is a register inside a tile, found rx hold
  10.4 ps short into tile 7. Buffers ahead of the early pins brought them within 20 ps.
- Sign-off read 4.7 ps short of hold on 17 rx paths at FF where the ECO's own timing, with both
  corners loaded, saw them met, so the ECO repairs ingress hold against 15 ps less.

The hold buffer share stays open at 15.5%. The paths across the tile boundary share only the root
of the tree, and the 5% derates on the rest need three to five buffers on each at FF.

Test cases
----------

Every tile now gets its own traffic, slot settings and register reads. The mutant run of the top
caught 29 of 30 and 18 of 20 (before: 15 and 12), the tile's 30 of 30 and 20 of 20.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup SS / hold (ps)
     - Drop, functional / shift
     - Mutants
   * - tile
     - ``db61fda``
     - SIGNOFF PASS
     - +10.8 / +3.0
     - 0.36% / 0.23%
     - 30 of 30, 20 of 20
   * - top
     - ``2e4fc8c``
     - SIGNOFF PASS
     - +20.2 / +12.3
     - 0.88% / 1.17%
     - 29 of 30, 18 of 20

From the top's report::

    PASS  slack        63 of 63 items passed, 153 s
    PASS  ir           2 of 2 items passed, 1364 s
    PASS  mutants      2 of 2 items passed, 2907 s
    PASS  drc          3 of 3 items passed, 3553 s
            note: the deck ran on 404 of the die's 2016 windows; --seed draws others
    SIGNOFF PASS posm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts on the same layouts: flat timing passes in every mode (setup +18.2 ps,
hold +1.4 ps), 8 of 8 tile chains and 68 of 68 top chains shift as mapped, all nine pulse
controllers give two pulses on the same edges, the four-state reset check passes, both
equivalence proofs hold, and the layout targets pass except the top's hold buffer share (15.5%).
DRC of the top ran on a fifth of its windows, as the command draws them.

A clean clone of commit ``64a4e70`` rebuilt both layouts with ``make top`` in 7 minutes, and the
tile's and the top's DEF files came out byte for byte equal to the ones signed off.
