Tile input budgets kept by the top's ECO
========================================

The release left one project script failing on the layouts: ``make tile-budgets`` read tile 7's
``time_count[12]`` 500.84 ps after the mean clock arrival of the top's registers, against the
tile's 500 ps input budget. This record shows the cause, the change to the top's ECO (commit
``2c4d31d``) and the whole run on that commit.

Cause
-----

Timed on the release layouts (the top's netlist and SPEF with the tile's slow view, ``func`` at
SS), the worst path to that pin starts at ``g_time_stage[7].time_q[12]``, whose clock arrives at
783.6 ps, 88 ps after the mean. The register stands at y = 145.5 um, in the channel between tiles
6 and 7, while the pin is on the tile's south edge at y = 10.8 um. The path runs down the channel
east of the tile and along the strip under it, through six buffers and inverters, 413 ps from
the clock pin to the tile pin; one BUFx2 (``load_slew18111``) takes 70 ps driving 9.4 fF.

In the top's own view that pin ends on the tile's setup arc, with 150.4 ps of slack, so the
ECO's setup repair, which works on paths under 40 ps, never looked at it.

Change
------

The functional ECO session (``scripts/top_eco.tcl``, section "Tile input budgets") measures every
core-clock input of every tile against the tile's budget, as the latest arrival less the mean
arrival of the top's registers at the slow corner. Where a pin lies less than 10 ps inside its
budget, the slowest buffer or inverter on its worst path is made one size larger, and the pin is
measured again. The budgets are given in the top's flow settings (``TOP_TILE_INPUT_BUDGETS``,
500 ps for ``time_count``, ``time_snap`` and ``capture_start``, 650 ps for ``rx``), the values of
the tile constraints; ``make tile-budgets`` still reads the tile constraints themselves.

The session's own extraction read that pin at 503.1 ps. Four steps took ``load_slew18111`` from
BUFx2 to BUFx6f (503.1, 490.7, 499.7 and 491.1 ps before each step: the worst path switches
between rising and falling data), and no other pin lay within 10 ps of its budget. Against the
release's routed top the new DEF differs in that one cell's master and in two more filler cells;
no cell moved.

Trial run
---------

On the release clone, with the routed database restored from its fill stage and the ECO run
again (``make top-eco top-final``, 8 threads, 2 min 35 s), ``make tile-budgets`` passed every
group: ``time_count`` 495.84 ps (tile 0, ``time_count[10]``, a pin that the ECO measured inside
490 ps), ``rx`` 623.42, ``capture_start`` 475.03, ``tx`` 597.78 ps.

Whole run
---------

We cloned ``2c4d31d`` beside the working copy, with no build folder, and ran
``make release TILE_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8`` once, from 14:53, for 2 h 21 min 13 s
of wall time. It rebuilt both levels from the RTL, ran the sign-off command on both with the
release bars, every project script and the views. The target ended with an error, from one step
alone: ``make bridge-formal`` (below).

::

    SIGNOFF PASS posm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS posm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's DEF is byte for byte that of the trial run above (same MD5). The tile's DEF is byte
for byte that of the release (same MD5), so every tile figure repeats:
setup +10.9 / +10.9 / +134.7 ps, hold +6.4 ps, IR 0.30% at 20.36 mW, mutants 27 of 30 and 19 of
20.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.0 (``d3eeea0``)
     - This run (``2c4d31d``)
   * - Setup slack at SS, func / capture / shift (ps)
     - +41.7 / +41.7 / +170.3
     - +41.7 / +41.7 / +171.0
   * - Hold slack, worst of SS, TT and FF (ps)
     - +8.5
     - +8.5
   * - Power, functional; static IR drop
     - 171.0 mW; 1.03%
     - 171.0 mW; 1.03%
   * - Clock slew (ps)
     - 37.6
     - 37.6
   * - Mutants caught, all / control draw
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.6% / 98.9%
     - 99.6% / 98.9%

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make tile-budgets``
     - PASS in every group: ``rx`` 623.42 / 650, ``time_count`` 495.84 / 500 (tile 0,
       ``time_count[10]``), ``capture_start`` 475.03 / 500, ``tx`` 597.78 / 700 ps, APB inputs
       6,202 / 6,500, APB outputs 5,738 / 6,000 ps
   * - ``make tile-equiv top-equiv``
     - both passed (exit 0), the top with its eight tiles as boxes
   * - ``make shift-sim shift-sim-top``
     - 8 of 8 and 68 of 68 chains shift as mapped over 1,497 shift cycles
   * - ``make capture-sim``
     - RTL, tile and top: exactly two pulses in each of four captures, on the same ``core_clk``
       edges in all 9 pulse controllers
   * - ``make xcheck``
     - PASS
   * - ``make targets``
     - tile: SLVT 7.4%, aspect 1.00, utilization 52.34%; top: SLVT 9.6%, hold buffers 6.24% (2,729
       cells), channels 9.99 um
   * - ``make flat-timing``
     - no miss: setup +24.4 ps (inside the tiles, func at SS), hold +7.5 ps (port paths at FF);
       across the boundary +133.5 / +10.8 ps; port paths +58.3 / +7.5 ps
   * - ``make abstract-check``
     - PASS, no pin hidden, none over the limit; hold at most 9.40 ps optimistic (``scan_in[6]``
       of tile 5 in shift at SS)
   * - ``make bridge-stress bridge-stress-near-clocks``
     - 200 of 200 seeds at core clocks of 909 ps, 10, 13, 25 and 100 ns
   * - ``make mutant-equiv``, ``make mutant-formal``
     - every eqcheck run exit 0; ``lemma`` PASS in 28 min 40 s, ``regs`` in 17 min 14 s
   * - ``make survivors``
     - 21, 91 and 95 stop 20 of 20 seeds of the stress bench; the searches and proofs passed
   * - ``make bridge-formal``
     - ``lemma_any_ratio`` PASS in 26 s; ``any_ratio`` stopped at its 120-minute budget with no
       answer and no counterexample
   * - ``make views``
     - 30 files and the manifest (commit ``2c4d31d``), every check passing

``bridge-formal`` again ran beside the layouts and both sign-off runs, and again ran out of its
budget, as in the release run. On the working copy at ``4165f74``, whose RTL and proof files are
those of ``2c4d31d``, the same target was started 26 minutes before the whole run and ran beside
it at a load average of about 10: ``lemma_any_ratio`` passed in 21 s and ``any_ratio`` in 71 min
5 s. The proof stands; its time under the load of ``make signoff`` is not bounded by the budget,
and it stays in ``signoff/pending``.

Not checked or left out
-----------------------

- The free-clock comparison in the whole run, as above.
- DRC ran on the windows that the sign-off command drew, as in every run.
- The antenna check is not applicable on this kit; capture-mode power is not measured.
- The ECO's budget margin is judged in its own timing, before the grown cell's nets are routed
  again; ``make tile-budgets`` then read 4.16 ps in hand on a pin the ECO did not touch.

CI
--

CI's run at the landing of release 1.0 passed in 1,583 s (26.4 minutes), 383 s over the 20-minute
aim. This change adds nothing to ``make ci``, which stops at the tile's placement.
