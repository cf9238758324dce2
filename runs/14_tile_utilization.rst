Tile utilization and the hold margin
====================================

The routed tile of ``0a54fe2`` missed the 52% +/- 1 utilization target at 53.37%. The RTL did
not change in this record: its runs changed the tile's hold margin and, at the top, the ECO and
the way it reads the tile's input budgets. It gives the trials on the tile and the top, and the
deciding whole run.

Cause
-----

The new RTL synthesized to 761 more cells (45,277 against 44,516), and the routed tile grew by
162 um2 of cells (8,407 against 8,244, taps included, ``scripts/measure_targets.py`` on the final
DEFs of ``0a54fe2`` and ``2c4d31d``): 94 um2 of logic and 75 um2 of hold buffers (5,695 against
4,940 cells). Most of the hold buffers stand on flop-to-flop paths of the lane delays and the event
queue's scan inputs. In the global route step of ``0a54fe2`` the repair found 750 ends short of the
15 ps margin and added 1,178 buffers, then found 11 ends and added 472 more, with the worst end
(``u_destuff.in_data[2]``, an ingress path whose setup margin is as small) at 8.6 ps before and
after: the router's hold repair pads ends that already meet the margin as well as those that miss.
At sign-off the worst ends inside the tile had 13.1 ps of hold at FF, and 68 of 21,356 ends
inside the tile had less than 15 ps.

The tile's die is the frozen outline (16,448 um2, a locked goal), so the cell area had to come
down.

Trials on the tile
------------------

Each trial redid the tile from synthesis on a clean build folder (the same netlist each time),
with 8 threads (``h10``: 6), and ran ``scripts/measure_targets.py`` on the final DEF. Three were
judged by ``signoff run signoff/posm_tile.toml --only slack`` with an own ``--out``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers (tree + global route)
     - Utilization
     - Sign-off slack check
   * - ``0a54fe2``: margin 15 ps, every end padded
     - 4,045 + 1,650
     - 53.37%
     - setup +2.6 ps, hold +9.3 ps (whole run)
   * - ``h12``: margin 12 ps, every end padded
     - 3,060 + 880
     - 52.35%
     - setup +3.6 ps (``rx_data[9]``), hold +8.1 ps (``u_injector.s4_word[200]`` to
       ``word_out[200]`` at FF); worst end inside the tile +8.1 ps, 664 under 15 ps
   * - ``h10``: margin 10 ps, every end padded
     - 2,736 + 659
     - 52.07%
     - started, and stopped unfinished
   * - ``hm``: margin 15 ps, only missing ends padded (the top's hook)
     - 4,028 + 412
     - 52.67%
     - setup +2.5 ps, hold +2.1 ps (``scan_in[6]`` to ``u_packer.slot19[46]/SI`` in ``func`` at
       FF; +14.0 ps in ``shift``); worst end inside the tile +10.6 ps

In ``hm`` the flow's own timing of the routed tile read that ``scan_in`` path at -1.2 ps, against
the 15 ps that the global route step's repair aims for: padding every end had hidden what detailed
routing takes from such ends. The top repairs hold once more on extracted wires in its ECO; the
tile has no such step.

Trials at the top
-----------------

Each tile changes the top's Liberty views, and with them the top's synthesis and placement.

- On the ``hm`` tile the global placer drew the time stage of tile 7 (``g_time_stage[7]``) into the
  strip at 64 to 153 um, against the mouth of its channel at 6 um. The tile's view gives its
  ``time_count`` pins over 100 ps of setup slack, so nothing held the placer to them.
  ``time_count[17]`` of tile 7 arrived 569.8 ps after the mean clock arrival, against the 500 ps
  budget, and the ECO's budget pass brought it to 507.1 ps: of its 12 steps, several made the
  path later, since a larger buffer also loads the one before it.
- Moving every time stage and last capture stage to the mouth of its tile's channel after global
  placement brought ``time_count`` to 356.6 ps, but left all 776 ``rx`` inputs up to 25 ps short of
  hold, the latest at 706.2 ps against its 650 ps budget after the ECO, which ended at -16.7 ps of
  setup and -21.1 ps of hold. The move was not kept.
- The budget pass now puts back a step that does not make the input earlier, and allows 20 steps.
  On the ``hm`` top it then reached 503.4 ps, still past the budget.
- On the ``h12`` tile the top's ECO met every budget: ``time_count`` 516.4 ps before and 489.3 ps
  after, ``rx`` 622.9 ps; setup +41.4 ps and hold +5.2 ps in the session. With the mended budget
  pass (ECO trial on that routed top): 487.7 ps, 5 cells grown instead of 8.

The hold margin of the tile's repairs is therefore 12 ps (``ed847a8``), with every end padded, and
the ``hm`` hook was taken back (``0bf9f8f``, ``6e64381``).

ECO budgets read from the tile constraints
------------------------------------------

The ECO's settings gave the tile input budgets again (``TOP_TILE_INPUT_BUDGETS``). The reader of
the tile constraints moved from the tile-budgets check into ``scripts/tile_sdc_budgets.tcl``, which
both source, and the settings now name only the constraints and the pin groups (``b9a6fd6``). The
ECO and finishing step, run again with it on the routed top of ``0a54fe2``, gave a top DEF equal
byte for byte to that whole run's (MD5 ``571e3eba``); the ECO logs differ only in run times.

Checks of the shared reader on bad input, run by hand: with a port delay that has no value in the
tile constraints the reader stops ("can't read the port delay '-clock core_clk -max
{time_count[*]}'"), without a setup uncertainty it stops ("no setup uncertainty"), and with
``time_snap`` given 490 ps beside the 500 ps of its group the ECO stops ("the tile constraints
give the group time_count[*] time_snap capture_start budgets 500 and 490"). On the real
constraints it reads 500 ps for the timebase and ``capture_start`` and 650 ps for ``rx``.

Run 16, stopped: the ECO's budgets on the routed top
----------------------------------------------------

Run 16 (``make signoff TILE_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RUN_FLAGS=--record`` on a
fresh clone of ``fb2db03``, empty build folder) laid out a tile equal to trial ``h12`` (same DEF,
MD5 ``614a6e3e``; ``make targets`` 52.35%) and a top whose ECO reported every timebase and capture
input at or under 487.7 ps. The project scripts, run on a copy of its build folder while the tile's
sign-off ran, passed the equivalence of both levels, ``make targets`` (both levels) and ``make
flat-timing`` (6 sessions, no miss), but ``make tile-budgets`` failed::

    group timebase input clock core_clk measured 501.63 budget 500.00 margin -1.63 tile u_tile7 pin time_snap ... FAIL
    group capture input clock core_clk measured 504.72 budget 500.00 margin -4.72 tile u_tile0 pin capture_start ... FAIL

A session set up as the ECO's, on the ECO's routed and extracted result, read 500.4 ps at
``capture_start`` of tile 0, as the check did: the budget pass had timed the changed nets on their
old wires, at 479 ps. A margin of 20 ps instead of 10 (ECO and finishing step again on the same
routed top) left ``capture_start`` at 500.31 ps. The ECO now measures the judged inputs again on
its routed and extracted result and, while one lies less than 3 ps inside its budget, runs the
pass and the routing of the changed nets again, up to twice (``60599e1``). Again on the same
routed top, the second round grew 5 cells and routed 9 nets again, and ``make tile-budgets``
passed: timebase 486.25 ps, capture 489.85 ps, rx 622.81 ps. Run 16 was stopped during the tile's
sign-off, and the deciding run was started on that commit.

Deciding run
------------

Run 17: ``make signoff TILE_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RUN_FLAGS=--record`` on a
fresh clone of ``60599e1``, with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Layout
     - tile DEF equal to trial ``h12`` and run 16 (MD5 ``614a6e3e``); top DEF equal to the ECO
       trial with the routed rounds (MD5 ``fe882ba0``). The ECO's second round grew 5 cells and
       routed 9 nets again; no input was left within 3 ps of its budget.
   * - Tile sign-off (``signoff/posm_tile.toml``, ``--record``)
     - SIGNOFF PASS, 28 checks: setup +3.6 ps at SS (``rx_data[9]``), hold +8.1 ps at FF
       (``u_injector.s4_word[200]`` to ``word_out[200]``), shift setup +151.1 ps; drop 0.36% at
       20.45 mW; 45,277 cells, 8,185.8 um2 placed; lines 99.6%, branches 99.0%; mutants 27 of 30
       and 19 of 20; DRC and LVS pass
   * - Tile drop in shift (``--only power,ir``)
     - 0.22% at 11.87 mW
   * - Top sign-off (``signoff/posm_top.toml``, ``--record``)
     - SIGNOFF FAIL on ``slack`` alone, 28 other checks passed: hold -0.15 ps at FF in ``func`` and
       ``capture`` on one endpoint (``u_top_regs.resp_rdata[15]`` to
       ``u_apb_bridge.result_rdata[15]``, captured on another group root 87 ps later); setup
       +38.1 ps at SS; drop 0.86% at 171.7 mW; 11,675 cells; lines 99.7%, branches 99.1%;
       mutants 28 of 30 and 17 of 20; DRC and LVS pass
   * - Top drop in shift
     - 0.98% at 106.8 mW (run on the copy of the build folder below)
   * - Proofs and benches (in the run)
     - ``bridge-stress`` and ``bridge-stress-near-clocks`` 200 of 200 seeds at 909 ps, 10, 13, 25
       and 100 ns; ``xcheck`` PASS; ``mutant-formal`` ``lemma`` and ``regs`` PASS;
       ``mutant-equiv`` exit 0; survivors' stress runs fail 20 of 20 seeds on each mutant;
       ``bridge-formal``: ``lemma_any_ratio`` PASS in 99 s, ``any_ratio`` stopped at its
       120-minute budget (PDR frame 56)
   * - Project scripts on the routed levels and ``make views``
     - run on a copy of the run's build folder with the same commit and equal DEFs, because the run's
       own script stage comes after both sign-off runs: ``make tile-equiv top-equiv`` EQUIVALENT;
       ``make shift-sim shift-sim-top`` 8 of 8 and 68 of 68 chains; ``make capture-sim`` PASS in
       9 of 9 controllers; ``make targets`` PASS at both levels; ``make flat-timing`` 6 sessions,
       no miss; ``make tile-budgets`` PASS; ``make abstract-check`` PASS, no pin hidden, none
       over the limit; ``make views`` PASS, 30 files

``make targets`` reads 52.35% for the routed tile (8,247 um2 over 15,899 - 146 um2), with 3,940
hold buffers (3.86% of its cell area) and 8.3% SLVT cells; the top keeps 5.49% hold buffers and
7.3% SLVT cells, and 9.99 um channels. ``make flat-timing`` reads +22.8 ps setup and +8.2 ps hold
over every mode at SS and FF, 0 misses; ``make tile-budgets`` passes every group, the tightest
``capture_start`` of tile 0 at 489.85 ps against 500.

The top's hold miss is new with this layout. The ECO's functional session, which loads both
corners, read every hold end at 5 ps or more after its routing (+5.2 ps worst), and sign-off,
timing FF alone, read this endpoint at -0.15 ps. It stands in ``signoff/pending``; the mend is a
hold step of the ECO timed at FF alone, and a new sign-off run of the top.

Not checked or left out
-----------------------

- The run's own script stage and views had not ended when the session ended; the results above
  come from the copy.
- No release run: the record was renewed in this run, and the top misses hold.
- DRC ran on the windows that the sign-off command drew, as in every run.
