Long frames, the APB decode in reset and the top ECO's routing
===========================================================

Two RTL faults and a fault of the top's ECO script were mended together, so that both levels are
laid out once. This record gives the runs that decided the change: two whole runs stopped early,
a rebuild of the previous commit for comparison, trials of the ECO on a routed top, and the
deciding whole run.

Faults
------

- **Frames of 65,536 bytes and more.** The destuffer's open-frame length saturated at 0xFFFF like
  the payload index, the regenerator kept that length in its table, and the restuffer placed the
  four FCS bytes by comparing the payload index with it. A recovered frame of 65,536 bytes or more
  therefore had its new FCS written on payload bytes ``N - 8`` to ``N - 5`` as well. The destuffer
  now keeps a flag beside the saturating length, and the regenerator clears recover for such a
  frame, which leaves with its old FCS and counts in ``REGEN_LATE``. The new ``long`` case fails
  on the previous RTL (``REGEN_LATE`` reads 0 in tiles 0 and 2 to 7, and 13 output words differ)
  and passes now.
- **Unmapped APB response in an APB reset.** The top's decode answered an access to 0x9000 to
  0xFFFF from PSEL, PENABLE and the address alone, so the access completed with PSLVERR at every
  APB edge of an APB reset. The decode now takes the synchronized APB reset. The bench checks all
  three response outputs after every APB edge in an APB reset, and the ``resets`` case holds four
  APB resets with the bus in an access phase or idle. On the previous RTL the check fails 23 times.
- **The ECO's routing.** The clock-slew pass reused the name of the nets' pin places for a slew
  figure, so the routing step found no net in it and took the wires of every signal net before
  detailed routing. The two now have names of their own, a resized cell's nets count as changed,
  and the ECO stops when more than half of the nets are to be routed again.

With the ``long`` case the tile's bench had 13 runs, and the sign-off command takes 12 at most
(run 13 below). The ``shift`` case, which checks nothing and gives only the activity of the
shift-mode drop analysis, left the bench list; the drop configurations still run it with their own
window argument.

Whole runs stopped early
------------------------

**Run 13** (``make release`` on ``034353d``) was stopped after the tile's sign-off design check
failed::

    FAIL  design       13 of 14 items passed, 59 s
            fail bench/runs: 13 runs (at most 12)

**Run 14** (``make release`` on ``180f954``) was stopped during the top's sign-off.

- The tile: every check passed but ``record``, which found two figures of the removed ``shift``
  run missing and the excepted endpoints moved (4,956 against 4,970). Setup +2.6 ps at SS, hold
  +9.3 ps at FF, drop 0.37% at 20.48 mW, mutants 27 of 30 and 19 of 20, 45,277 cells.
- The top's ECO, which now routed only the changed nets (803 of 33,068), grew 232 cells on rx
  paths of tiles 5 to 7, eight of them up to its limit of 12 steps. ``make tile-budgets`` on
  that layout then failed::

      group rx input clock core_clk measured 656.30 budget 650.00 margin -6.30 tile u_tile7 pin rx_data[2] ... FAIL

The sign-off records must be renewed after this change in any case: a release run compares its
figures with ``runs/signoff.csv`` and cannot write it, so the deciding run below is a whole run
with ``--record``.

Cause of the late rx inputs
---------------------------

We built ``2c4d31d`` again from an empty build folder. Its tile and top DEFs are byte for byte
those of the whole run on that commit, so the flow repeats. Timed alike on both finished tops
(``func``, tile views, extracted SPEF), the latest path to ``rx_data[2]`` of tile 7:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2c4d31d``
     - run 14, ``180f954``
   * - hold buffers on the path
     - 2
     - 4
   * - arrival after the mean, SS
     - 612.7 ps
     - 656.3 ps
   * - hold slack at FF (minimum input delay 0)
     - 43.6 ps
     - 60.6 ps
   * - hold repair at global route
     - 625 ends, 1,090 buffers
     - 885 ends, 1,671 buffers

The new layout's rx paths carried about 17 ps more hold delay than needed by the old layout's
measure, and the ECO's session, with its ingress hold margin of 25 ps, still saw about 35 ps of
hold slack on them. The hold repairs of the flow had over-padded them. The ECO's budget pass only
grew cells, so it made these hold buffers faster, after which the setup and hold repairs changed
several of them again.

ECO change and trials
---------------------

The budget pass (``0a54fe2``) now runs after the hold repair. It takes out a hold buffer whose
delay at FF the input's hold slack can spare, keeping the ECO's 5 ps hold margin with 2 ps to
spare, or else grows the slowest cell and puts it back when the input then misses that margin. It
measures the later of the rise and fall paths: the tile's setup arc differs between edges, and
the worst-slack path to ``capture_start`` of tile 7 arrived 10 ps before the latest, which is the
figure that ``make tile-budgets`` reads.

Trials ran on a copy of run 14's routed top, with the ECO and the finishing step run again (8
threads, 51 s for the ECO's two sessions). The last one::

    tile budget: time_count[*] time_snap capture_start latest 495.5 ps before and 485.4 ps after, budget 500
    tile budget: rx_data[*] rx_valid latest 666.8 ps before and 639.9 ps after, budget 650
    tile budget: 49 hold buffers taken out, 2 cells grown
    nets to route again: 564 of 33019

``make tile-budgets`` on that layout passed every group (rx 638.82, ``capture_start`` 483.21,
timebase 388.76, tx 524.49 ps), so the margins that the ECO read hold on the routed layout. Its
detailed routing left no violation.

The guard on the count of nets to route again was seen to fail on the same database with the old
fault put back in a copy of the script::

    nets to route again: 33019 of 33019
    Error: top_eco.tcl, 393 top_eco: 33019 nets to route again, over half of the design's

An earlier trial routed the clock nets that the slew pass changed before the budget pass, on the
guess that an estimated twin net caused the capture gap; the session's reading did not move, and
that step was taken out again.

Deciding whole run
------------------

We cloned ``0a54fe2`` beside the working copy, with no build folder, and ran
``make signoff TILE_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RUN_FLAGS=--record`` once, from
05:05. It rebuilt both levels from the RTL and ran the sign-off command on both with ``--record``,
which renewed ``runs/signoff.csv``; a release run compares its figures with that file and cannot
write it. The tile's DEF is byte for byte that of run 14, and the top's that of the last ECO
trial. Every ECO figure above therefore holds for this run.

::

    SIGNOFF PASS posm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS posm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Tile: setup +2.6 / +2.6 / +123.5 ps (func / capture / shift at SS), hold +9.3 ps, drop 0.37% at
20.48 mW, coverage 99.6% of lines and 99.0% of branches, mutants 27 of 30 and 19 of 20, 45,277
cells. Top: setup +9.9 / +9.9 / +161.0 ps, hold +3.6 ps, drop 0.92% at 171.1 mW, clock slew
30.3 ps, coverage 99.6% and 99.1%, mutants 28 of 30 and 17 of 20, 11,542 cells of its own.

The shift-mode drop runs of both levels stopped in this run on their configuration: the workload
``case=shift +quarter=0`` named a run that had left the bench list. With the workload given as
plusargs alone (``7afa46a``), and the top's drop runs given the new tile's power (20.48 mW
functional, 12.06 mW in shift, ``9fec3b3``; the whole run's top used the old 20.36 mW), both
shift-mode runs and the top's functional drop run were run again on this run's layouts
(``--only power,ir``, own ``--out``):

.. list-table::
   :header-rows: 1

   * - Drop run
     - Power
     - Static drop
   * - tile, ``shift``
     - 12.06 mW
     - 0.22%
   * - top, ``func``, with each tile's 20.48 mW
     - 172.05 mW
     - 0.92%
   * - top, ``shift``, with each tile's 12.06 mW
     - 107.7 mW
     - 1.05%

Project scripts
---------------

The whole run was still in the top's DRC and mutant checks near the end of the session, so the
scripts on the routed levels were run from a copy of its build folder (tile and top, time stamps
made equal so that no flow stage ran again) on ``0a54fe2``, with the flow targets held (``make -k
-j 3 -o tile-final -o top-final -o tile-abstract``). The proofs and benches ran inside the whole run.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make tile-budgets``
     - PASS in every group: rx 638.82 / 650, timebase 388.76 / 500, ``capture_start`` 483.21 /
       500, tx 524.49 / 700 ps, APB inputs 6,195 / 6,500, APB outputs 5,497 / 6,000 ps
   * - ``make tile-equiv top-equiv``
     - both EQUIVALENT (eqcheck exit 0)
   * - ``make shift-sim shift-sim-top``
     - 8 of 8 and 68 of 68 chains shift as mapped over 1,497 shift cycles
   * - ``make capture-sim``
     - PASS, exactly two pulses in each of four captures in all 9 pulse controllers
   * - ``make flat-timing``
     - 6 sessions, no miss: setup +20.6 ps (port paths, func at SS), hold +10.5 ps (port paths,
       shift at SS)
   * - ``make targets``
     - **tile utilization 53.37% against 52% +/- 1: MISS**; SLVT 7.8% and 12.6%, hold buffers
       5.53% and 7.32%, aspect 1.00, every top target met
   * - ``make xcheck``, ``make bridge-stress bridge-stress-near-clocks``
     - PASS; 200 of 200 seeds at 909 ps, 10, 13, 25 and 100 ns
   * - ``make mutant-formal``, ``make mutant-equiv``, ``make survivors``
     - ``lemma`` and ``regs`` PASS; eqcheck exit 0; 21, 91 and 95 fail 20 of 20 seeds of the
       stress bench
   * - ``make bridge-formal``
     - ``lemma_any_ratio`` PASS in 83 s; ``any_ratio`` stopped at its 120-minute budget (PDR frame
       112), with a core of its own
   * - ``make abstract-check``, ``make views``
     - in the copy the check stopped because it reads the tile sign-off's SPEF, which was not
       copied. The whole run ended both after the session had ended (its log, read in the next
       session): abstract check PASS, no pin hidden and none over the 25 ps limit in 9 sessions
       of 2,728 pins; views PASS, Liberty at SS, TT and FF of both levels and a manifest of 30
       files

The tile's utilization rose from 52.34% to 53.37%: synthesis of the new RTL gave 45,277 cells
against 44,516, and 8,346 um2 of placed cells against 8,184, far more than the one register and
few gates that the change adds. The limit is a locked target, so the miss stands in
``signoff/pending``.

Not checked or left out
-----------------------

- No release run: the record had to be renewed first.
- DRC ran on the windows that the sign-off command drew, as in every run. The antenna check is not
  applicable on this kit, and capture-mode power is not measured.
