Extraction at the top's ECO
===========================

The whole run on ``60599e1`` passed the tile and failed the top's sign-off on one hold path at FF:
``u_top_regs.resp_rdata[15]`` to ``u_apb_bridge.result_rdata[15]``, -0.15 ps in ``func`` and in
``capture``, launched on group root 1 and captured on group root 2. The top's ECO had read that
path above its 5 ps hold margin. This record gives the cause, the trials on that routed top and
the deciding whole run.

Cause
-----

The ECO's session loads both corners, and several corners in one session can mix a generated
clock's latencies. That was the first suspicion, and it was not the cause. Each probe below is a
session of the router on the routed top of ``60599e1`` (``6_final.odb``) with the functional
constraints, timing hold at FF:

.. list-table::
   :header-rows: 1

   * - Corners loaded
     - Parasitics
     - Worst hold at FF
     - Ends under 5 ps
   * - FF alone
     - sign-off's ``FF.spef``
     - -0.07 ps (the path above)
     - 11, all ``u_apb_bridge.result_rdata``
   * - SS and FF
     - sign-off's ``FF.spef``
     - -0.07 ps
     - 11
   * - FF alone
     - the router's own extraction
     - +8.24 ps (the path above: +11.38 ps)
     - 0
   * - SS and FF
     - the router's own extraction
     - +8.24 ps
     - 0

The corners make no difference; the parasitics make all of it. On the capture side of the path
the clock net of group root 2 (``clknet_2_0_0__03592_``) carried 47.7 fF in sign-off's SPEF and
41.4 fF in the router's. With sign-off's parasitics the capture clock reached its flop 19 ps later
(456.6 against 437.7 ps) and the launch clock 9 ps later (369.9 against 361.1 ps).

Sign-off extracts with OpenROAD, from the same rules file
(``platforms/asap7/rcx_patterns.rules``) and with the same two commands as the ECO. The router's
extraction of the final DEF and OpenROAD's of the same DEF and LEFs differ net by net: of the
16,769 nets over 2 fF, OpenROAD's total lies between 0.67 and 1.42 times the router's (median
0.95). OpenROAD's totals equal those of sign-off's SPEF on every one of the 32,049 nets (within
0.001%). The resistances differ too until the via layers get the platform's resistances (V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm), which the technology LEF leaves out: with them,
OpenROAD's SPEF of a final DEF equals sign-off's of the same DEF line for line, apart from the
date.

The project's ``tile-budgets`` check read the router's extraction too (the flow's
``6_final.spef``). On the layout of ``60599e1``, whose run passed it with the timebase and capture
groups at 486.25 and 489.85 ps, it reads them at 507.41 and 509.35 ps on sign-off's SPEF at SS:
7.41 and 9.35 ps over their 500 ps budgets. ``flat-timing`` read the same file.

Trials on the routed top of 60599e1
-----------------------------------

Each trial copied the tile and top build folders of that whole run, put the routed database from
before the ECO (``5_3_fillcell.odb``) back as ``5_route.odb``, ran ``make top-eco`` and
``make top-final`` with 8 threads, and judged the result with
``signoff run signoff/posm_top.toml --only slack`` (own ``--out``).

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO
     - Sign-off slack check
   * - OpenROAD's extraction, vias without resistance
     - 373 hold buffers in ``func`` (320 before), 120 in ``shift``; worst hold +5.1 ps
     - setup +33.5 ps, hold -0.15 ps on the same path; the ECO's own SPEF read it at +6.99 ps,
       with the last wire to the capture flop at 0.38 ps against 1.24 and the stage
       ``clkbuf_3_1_0__03592_`` at 45.6 ps against 51.3
   * - OpenROAD's extraction with the platform's via resistances (``a877460`` without the path
       delay limits)
     - ``capture_start`` of tile 0 at 525.0 ps after the mean against 500; enlarging cells took
       it to 504.4 ps after two routed rounds, with no cell left to mend; ``time_snap`` of tile 7
       from 547.1 to 497.7 ps
     - not run
   * - ``a877460``: the same, each judged tile input limited as a path delay
     - the setup repair took the timebase and capture groups to 484.4 ps, the budget pass had
       nothing left to mend, and one routed round met every input
     - setup +40.1 ps, hold +5.1 ps; the two pending hold rows had nothing left under them

On the layout of the last trial (top DEF md5 ``c3afc860``), ``tile-budgets`` read the rx,
timebase and capture groups at 622.66, 481.84 and 467.04 ps on sign-off's SPEF, and at 622.83,
453.15 and 441.18 ps on the router's. ``flat-timing`` on sign-off's SPEFs of both levels read no
miss: setup +27.1 ps at SS (inside a tile) and hold +5.2 ps at FF (inside the top), in ``func`` and
``capture``.

The ECO now writes its database as DEF, extracts it in OpenROAD with its session's via
resistances (``scripts/extract_def.tcl``) and reads the SPEF back, at each of its extractions.
``flat-timing`` and ``tile-budgets`` read sign-off's SPEFs (``272d4a8``).

Whole run on 47f6ecd
--------------------

One ``make signoff SIGNOFF_RUN_FLAGS=--record`` on a fresh clone of ``47f6ecd`` with an empty build
folder (8 layout threads, 8 sign-off jobs), started at 16:47. The tile's DEF is that of the run on
``60599e1`` (md5 ``614a6e3e``), and the top's final DEF that of the last trial above (md5
``c3afc860``); only the final DEFs were compared. The top's synthesized netlist is the same as on
``60599e1`` (same md5).

- Tile: SIGNOFF PASS (28 checks), the same figures as on ``60599e1``: setup +3.6 ps, hold +8.1 ps,
  drop 0.36% at 20.45 mW, and 0.22% at 11.87 mW in the shift-mode drop run.
- Top: at 20:57, two hours into its sign-off run, every check that had ended had passed: lock,
  placement, size, structure, design, lvs, crossings, routing, grid, parasitics, electrical, slack
  (72 of 72 items), corners, macros, power, equiv, coverage, clocks, exceptions, constrained,
  sdc, rtl, ir, bench and gatesim, and at 21:51 mutants too. Its drop analysis log reads 0.86% at
  172 mW. ``drc`` had run 111 of its 404 windows at 20:57 and 306 at 21:51, and the run was stopped
  there, without a verdict; the top's sign-off was run again whole on the same layouts (below).
- Proofs and benches: bridge stress 200 of 200 seeds at each core clock, xcheck, ``mutant-formal``
  (``lemma``, ``regs``), ``mutant-equiv`` and the survivors pass. ``bridge-formal`` passed
  ``lemma_any_ratio`` in 103 s, and ``any_ratio`` stopped at its 120-minute budget at PDR frame
  170.

The run's script stage comes after the top's sign-off. The scripts on the routed levels were run
instead on a copy of the build folder at ``ffed68f`` with the same DEFs, on sign-off's parasitics
of the same DEFs (the tile's from the run on ``60599e1``, the top's from the slack run of the last
trial): both equivalence proofs, the shift simulations (8 of 8 and 68 of 68 chains), the capture
simulations (9 of 9 pulse controllers), ``make targets`` (tile 52.35%, SLVT 8.3% and 7.3%, hold
buffers 3.86% and 5.16%), ``make flat-timing`` (no miss; +27.1 ps setup and +5.2 ps hold at
worst), ``make tile-budgets`` (every group; timebase 481.84 and capture 467.04 ps against 500) and
``make abstract-check`` (no pin hidden, none over the limit) pass, and so do ``make views`` (30
files) and the top's shift-mode drop run (0.98% at 106.8 mW).

The top's sign-off on the run's layouts
---------------------------------------

The top's run in the whole run above was stopped before ``drc`` ended. It was run again whole,
``signoff run signoff/posm_top.toml -j 14 --record``, on that run's own build folder (tile DEF
md5 ``614a6e3e``, top DEF md5 ``c3afc860``, and the tile's sign-off report of the run, which the
``levels`` check reads), from a checkout at ``e4b0365``. The sign-off inputs of ``e4b0365`` equal
those of ``47f6ecd`` but for the wording of the pending row of ``make bridge-formal``. The run took
66 minutes, ``drc`` 3,968 s of it, alone on the machine. Then the top's shift-mode drop run
(``signoff run signoff/posm_top_shift_ir.toml --only power,ir``, own ``--out``) ran on the same
folder.

::

    SIGNOFF PASS posm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup at SS +40.1 / +40.1 / +185.4 ps (func / capture / shift; worst path ``time_load`` to the
  timebase's first stage), hold +5.1 ps at FF (``resp_rdata[20]`` to the APB bridge's result
  register), the same as the slack run on this DEF in the last ECO trial.
- ``drc``: 0 markers judged on the 404 windows that the command draws; ``lvs``, ``routing`` and
  ``levels`` (the tile's report says PASS) pass.
- Drop 0.86% (VDD) and 0.78% (VSS) at 171.7 mW in the functional run; 0.98% at 106.8 mW in the
  shift-mode drop run.
- Coverage 99.65% of lines and 99.12% of branches; mutants 28 of 30 and 17 of 20.

The top's line of ``runs/signoff.csv`` was renewed by this run (``ef94af5``).
