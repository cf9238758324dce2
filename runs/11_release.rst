Release 1.0
===========

Release 1.0 is commit ``d3eeea0``. We cloned that commit into a folder beside the working copy,
with no build folder, and ran ``make release TILE_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8`` once.
The target refuses a build folder that is not empty, then runs ``make signoff`` with the release
bars on both whole runs of the sign-off command (``signoff run --release``). It rebuilt both
levels from the RTL to GDS, ran the sign-off command on both, ran every project script and built
the hand-off views. The run started at 05:30 and ended after 2 h 18 min 54 s of wall time, with
at most 12.1 GB resident in one process.

Both levels gave SIGNOFF PASS with the release bars. Of the project's scripts, two failed:
``make tile-budgets``, the listed miss of ``time_count`` that the release keeps (below), and
``make bridge-formal``, whose whole free-clock comparison ran out of its 120-minute budget. That
proof was run again alone on the same clone and commit (below).

The routed tile and top are byte for byte the layouts of the sign-off runs before the release
(``build/tile/final/posm_tile.def`` of ``7944e29`` and ``6_final.def`` of the top of
``d680349``, same MD5). The GDS files differ only in the merge's time stamp.

Sign-off
--------

::

    SIGNOFF PASS posm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS posm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS, func / capture / shift (ps)
     - +10.9 / +10.9 / +134.7
     - +41.7 / +41.7 / +170.3
   * - Hold slack, worst of SS, TT and FF (ps)
     - +6.4
     - +8.5
   * - Power, functional (virus workload) and shift (busiest quarter)
     - 20.36 / 11.31 mW
     - 171.0 / 101.3 mW, with each tile's 20.36 / 11.31 mW
   * - Static IR drop, functional / shift
     - 0.30% / 0.20%
     - 1.03% / 1.07%
   * - Cells (synthesized)
     - 44,516
     - 11,774 of its own
   * - Coverage, lines / branches
     - 99.6% / 98.7%
     - 99.6% / 98.9%
   * - Mutants caught, all / control draw
     - 27 of 30 (one more equivalent) / 19 of 20
     - 28 of 30 / 17 of 20
   * - DRC windows run
     - 36 of 169
     - 404 of 2,016

The top's power and drop moved from the run of ``d680349`` (169.6 mW, 99.5 mW in shift) because
its drop runs now add each tile's power from the tile's present runs (commit ``f326e68``); the
functional drop stayed at 1.03%. Mutant 101 of the top, which survived the run of ``d680349``, is
caught by the ``recover`` case of commit ``1c7e723``. The survivors of both runs are those that
``make survivors`` settles: tile 2, 17, 21 and 91, top 8, 20, 95, 102 and 108, the same mutants as
in the runs before the release.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make tile-equiv top-equiv``
     - both EQUIVALENT (exit 0), the top with its eight tiles as boxes
   * - ``make shift-sim shift-sim-top``
     - 8 of 8 and 68 of 68 chains shift as mapped over 1,497 shift cycles
   * - ``make capture-sim``
     - RTL, tile and top: exactly two pulses in each of four captures, on the same ``core_clk``
       edges in all 9 pulse controllers
   * - ``make xcheck``
     - PASS, no control output unknown after reset
   * - ``make targets``
     - tile: SLVT 7.4%, hold buffers 4.72%, aspect 1.00, utilization 52.34%; top: SLVT 9.6%, hold
       buffers 6.24%, channels 9.99 um
   * - ``make flat-timing``
     - 6 sessions, no miss: setup +24.4 ps, hold +7.5 ps (port paths at FF); across the boundary
       +133.5 / +10.8 ps
   * - ``make abstract-check``
     - no pin hidden, none over the limit; on clock-edge paths the tile's views lie within +2.2 /
       -10.4 ps of flat on setup and +9.4 / -10.9 ps on hold
   * - ``make tile-budgets``
     - FAIL (listed miss): ``time_count`` 500.84 ps against 500 ps; every other group passes
   * - ``make bridge-stress bridge-stress-near-clocks``
     - 200 of 200 seeds at core clocks of 909 ps, 10, 13, 25 and 100 ns
   * - ``make mutant-equiv``, ``make mutant-formal``
     - injector survivor proved (both eqcheck runs exit 0); ``lemma`` and ``regs`` PASS
   * - ``make survivors``
     - the three state searches show the mutated states unreachable; 20 and 102 proved; 17 proved
       (``lemma`` and ``regs`` PASS); 21, 91 and 95 stop 20 of 20 seeds of the stress bench
   * - ``make bridge-formal``
     - ``lemma_any_ratio`` PASS in 44 s; ``any_ratio`` stopped at its 120-minute budget, frame 78
       of its last PDR pass, no counterexample (see below)
   * - ``make views``
     - 30 files and the manifest, every check passing

``bridge-formal`` ran beside the layouts and both sign-off runs, with a load average of 15 to 18
on 15 cores for most of the run. Alone, on commit ``bdafb28``, the same proof took 86 min 40 s.
Its PDR engine does not repeat exactly from run to run: its log reached seven proved outputs
(``PRV = 7``) after 5 minutes, against 3 minutes in the earlier run, and the rest of the budget
went on the remaining proof obligations without an answer.
The stopped run's logs are kept in the release clone. Run again alone on the same clone
and commit right after the release run (``make bridge-formal``, load below 2), both tasks passed:
``lemma_any_ratio`` in 13 s and ``any_ratio`` in 82 min 35 s, within the budget. The proof
stands, but its time is not repeatable under the load of ``make signoff``, so the release run
keeps it as a failed step and this rerun is recorded beside it.

``make survivors`` was seen to fail once on a bad input: with an empty patch in place of a mutant,
``survivor-stress`` passes 20 of 20 seeds and stops no seed, so the target ends with an error.

Hand-off views
--------------

``make views`` wrote 30 files (642 MB) and ``MANIFEST.tsv``. The manifest lists each file with its
SHA-256, size, the commit (``d3eeea0``, with no local changes), the target that wrote the views
folder, and the target that built the file. A few of its rows:

::

    path                           sha256 (first 16)   bytes       built_by
    posm_tile/posm_tile.gds        52969144096f881c    67103530    tile-final
    posm_tile/posm_tile.lef        a0fbc94d934babe9    55421       tile-abstract
    posm_tile/posm_tile.v          618399ba5b9d6d4e    6607560     tile-final
    posm_tile/posm_tile_ss.lib     ad8bbda58996349e    1868654     tile-abstract
    posm_tile/posm_tile_ss.spef    8cf9e4c08c138d42    82537165    signoff-tile-run
    posm_top/posm_top.gds          53d52ca68eadd9fd    140529236   top-final
    posm_top/posm_top.lef          6eebef66aa821fcc    283988      views
    posm_top/posm_top.v            769022ba91a1c15e    3158962     top-final
    posm_top/posm_top_ss.lib       ff11ded0b27b825d    9221824     views
    posm_top/posm_top_ss.spef      1d0c69dfca023da2    54946078    signoff-top-run
    posm_top/posm_top_chains.tsv   1b4fd6b71ffc5bb5    8530903     views

The three SPEF files of each level have one digest, because the kit has one set of RC rules.

Not checked or left out
-----------------------

- ``make tile-budgets`` fails on ``time_count``, as in the runs before the release.
- The whole free-clock comparison of ``bridge-formal`` ended at its budget in this run, and passed
  in 82 min 35 s when run again alone on the same commit.
- DRC ran on the windows that the sign-off command drew (36 and 404), as in every run.
- The antenna check is not applicable on this kit, and the configurations list no faults of
  their own and no committed views to compare.
- Capture-mode power is not measured.

CI
--

CI runs ``make ci`` on every landing. Its last measured run, at the landing of the closure, passed
in 1,429 s (23.8 minutes), 229 s over the 20-minute aim. The release adds the chain map's
self-test (about 2 s) to it.
