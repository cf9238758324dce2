Hold buffers of the top
=======================

The second pass (commit ``2e4fc8c``) left one target open: hold buffers were 15.5% of the top's
cell area (7,570 cells, 611 of 3,945 um2) against under 8%. This pass found the cause in the
router's hold repair, changed how the top repairs hold, and ran the top again from its clock tree.
The tile was not changed.

Where the buffers stood
-----------------------

Read at FF in ``func`` on the signed-off top (sign-off's database and parasitics, one corner loaded),
the hold slack through each hold buffer's output:

.. list-table::
   :header-rows: 1

   * - Hold slack through the buffer (ps)
     - 0-20
     - 20-40
     - 40-60
     - 60-80
     - 80-100
     - 100-120
     - 120-140
     - over 140 or untimed
   * - Buffers
     - 2
     - 599
     - 809
     - 707
     - 2,389
     - 1,873
     - 1,060
     - 131

The flow's own constraints (``test_mode`` and ``scan_en`` free) and the shift and capture modes gave
the same picture, so no mode needed them. One path, tile 3's ``tx_data[5]`` into its cross-connect
stage, carried 12 buffers (169 ps) and kept 111 ps of hold slack; without them it would have missed
by about 50 ps, which four buffers mend.

On the database after the clock tree step most buffers of that step sat at 20 to 40 ps of slack,
as the 15 ps margin asks. The global route step added the rest. Run again by hand from the clock
tree's database, with the same settings, that step's hold repair found 527 ends under the margin
and added 4,773 buffers; the path above went from 0.7 to 96.1 ps of slack at FF. Repairing only the ends that miss the margin (the
router's option for it, see the tools folder) added 738 buffers for the same ends, and left every
end at 15 ps or more.

Runs
----

Each row is a top layout run from the clock tree on, at eight threads unless stated, judged by the
project's target script (``make targets``), by sign-off's timing groups (``signoff run
signoff/posm_top.toml --only slack,electrical``) and, where stated, by flat timing
(``make flat-timing``). Rows without a commit ran on the working tree of the commit named, with only
the change in the row.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Commit
     - Hold buffers
     - Setup SS / hold (ps, sign-off)
     - Flat timing
   * - padded hold repair (second pass)
     - ``2e4fc8c``
     - 7,570, 15.5%
     - +20.2 / +12.3
     - pass
   * - repair of missed ends only; reset synchronizer moved in the ECO
     - working tree of ``5a33877``
     - 3,295, 7.62%
     - +15.2 / -12.4 (2 reset paths, FF)
     -
   * - the same, reset synchronizer moved after the tree
     - working tree of ``5a33877``
     - 3,660, 8.22%
     - +17.4 / +11.2
     -
   * - the same, hold margin 10 ps
     - working tree of ``5a33877``
     - 3,495, 8.07%
     - +15.0 / +3.7
     -
   * - reset synchronizer left on its leaf, hold margin 10 ps
     - working tree of ``5a33877``
     - 2,915, 6.84%
     - +31.6 / +4.0
     -
   * - reset synchronizer left on its leaf, hold margin 15 ps
     - ``1a7ca87``
     - 3,295, 7.62%
     - +15.2 / +8.8
     - port hold -6.3 ps (FF, 241 rx paths)
   * - four buffers ahead of the pulse gate (four threads)
     - working tree of ``4153b25``
     - 3,004, 7.12%
     - +39.3 / +5.0
     - port hold -3.3 ps (FF, 81 rx paths)
   * - the same, ingress hold repaired 25 ps below the budget
     - ``0cd74ea``
     - 3,276, 7.72%
     - +28.2 / +5.0
     - pass (setup +20.1, hold +4.8)

- Moving the reset synchronizer in the ECO left its paths short of hold, because the ECO repairs
  before the clock nets are routed again; moved after the tree, every later repair saw it. It had
  been moved to mend an 18 ps setup miss of the synchronous reset tree, measured with the padded
  buffers in place. Left on its leaf, the tree met setup and the reset paths needed 365 fewer
  buffers.
- A hold margin of 10 ps saved 380 buffers but left 4.0 ps of hold at sign-off, against 8.8 ps
  with 15; the margin stays 15.
- The later the top's registers are clocked, the more buffers the tile-to-top paths into the
  cross-connect stages need and the fewer the rx inputs need. In the run with 3,495 buffers these
  paths carried about 1,870 of them and the rx inputs about 570. Four buffers ahead of the pulse
  gate, one fewer, gave 3,004 where five gave 3,295.
- Flat timing takes the port budgets from the mean arrival of every register, the tiles' included,
  where sign-off of the top sees only the top's. The ECO already repaired ingress hold 15 ps below
  the budget for this reason; 25 ps closed flat timing.
- The layout came out the same at four and at eight threads (3,276 hold buffers both times, the same
  ECO and flat timing figures).

Whole run
---------

``signoff run signoff/posm_top.toml`` on commit ``0cd74ea`` passed every check but the record of
figures, whose cell area had fallen from 3,945 to 3,578 um2 (more than 2%). The same run with
``--record`` renewed ``runs/signoff.csv`` and gave, from its report::

    PASS  slack        63 of 63 items passed, 348 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  mutants      2 of 2 items passed, 3331 s
    PASS  drc          3 of 3 items passed, 3855 s
            note: the deck ran on 404 of the die's 2016 windows; --seed draws others
    figures: ... cell_area_um2=3577.6 wire_length_um=7.7179e+05 power_mw=169.73 period_ns=0.909
             setup_slack_ns=0.028193 hold_slack_ns=0.004963 ...
    SIGNOFF PASS posm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +28.2 ps in ``func`` and ``capture`` and +164 ps in ``shift``; hold is +5.0 ps at
FF. The functional drop is 0.89% at 170 mW. The shift-mode drop (``signoff run
signoff/posm_top_shift_ir.toml --only power,ir``, same commit) is 1.17% at 103 mW. The mean arrival
of ``core_clk`` at the top's registers is 670 ps at SS (696 ps before).

The project's scripts on the same layout: flat timing passes in every mode (setup +20.1 ps, hold
+4.8 ps), 68 of 68 chains shift as mapped, all nine pulse controllers give two pulses on the same
edges, the four-state reset check passes, the routed top is proved equivalent to its RTL, and every
layout target passes (hold buffers 7.72%, SLVT 11.4%, channels 9.99 um; flat ``core_clk``
insertion 713 ps with 158 ps of skew at SS). Global routing ended with no overflow and detailed
routing with no violation.

A clean clone of commit ``a0b0294`` rebuilt both layouts with ``make top`` in 7 minutes, and the
tile's and the top's DEF files came out byte for byte equal to the ones signed off.
