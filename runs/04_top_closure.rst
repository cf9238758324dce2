Top timing closure
==================

The routed top of commit ``0c8481b``, rebuilt from an empty build folder, read -16.1 ps of setup and
-12.1 ps of hold in the flow's report at SS. The flow times with ``test_mode`` and ``scan_en`` free,
so the top was judged with sign-off's timing groups instead (``--only
slack,clocks,electrical,sdc,constrained,exceptions``, about 13 minutes).

First sign-off timing
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, ``func`` SS
     - -1.65 ns
     - ``scan_in`` to the tile pins, timed on ``core_clk`` with a 100 ps budget across 1 mm
   * - setup, ``shift`` SS
     - -3.34 ns
     - APB inputs to ``u_tile0`` on the tile view's ``apb_clk`` arc, under a 909 ps crossing bound
   * - port skew, ``func``
     - 71 ps over a 45 ps limit
     - ``g_time_stage[7].time_q[11]`` at the south edge, on the only leaf of its group there
   * - constrained, sdc
     - 4 failures
     - shift clocks undriven in ``func``, no port entries for scan and shift-mode ports
   * - exceptions
     - 4 match no path
     - APB to core crossings in ``shift``, where neither clock reaches a scanned flop

Hold passed in every mode (FF +15.1 ps), so the flow's hold figure was the free ``test_mode``.

Fixes
-----

- Constraints by mode (``9d2847b``): the shift clocks are held low outside ``shift``; the scan
  ports in ``func`` and ``capture`` and the functional ports in ``shift`` carry no function there
  and are bounded by one shift period; crossings between the shift clocks and ``core_clk`` or
  ``apb_clk`` are bounded by one shift period, because the tile views carry arcs that ``shift``
  lacks; the reset assertion is bounded by two core periods. False paths in place of these bounds
  failed ``constrained``, which wants every crossing bounded.
- The tree hook moves registers more than 30 ps after the mean onto the net ahead of their leaf
  buffer (two passes). The late register came to within the limit, and port skew passed.
- A timing ECO on the routed top in ``func`` at both corners. The ingress paths carried up to six
  hold buffers from the flow's repair and missed setup by 47 ps. The first ECO read the SDC before
  the parasitics, picked another reference register for the port budgets and left a 27 ps
  difference to sign-off; reading the SDC after the SPEF removed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tile
     - Setup SS (ps)
     - Hold (ps)
     - Timing groups
   * - first sign-off timing
     - ``0c8481b``
     - -1,652
     - +15.1
     - 1 of 6 pass
   * - constraints, late sinks, ECO (SDC before SPEF)
     - ``0c8481b``
     - -31.2
     - +14.6
     - slack fails
   * - ECO with the SDC after the SPEF
     - ``0c8481b``
     - -22.2
     - pass
     - slack fails
   * - tile with budgets from the top, margins 0 / 10 ps
     - ``9d2847b``
     - +4.3
     - +14.5
     - 6 of 6 pass
   * - tile with margins 10 / 15 ps
     - ``4830def``
     - pass
     - pass
     - slack and electrical pass

Whole runs
----------

The first whole run of the top (commit ``4830def``) failed structure (its own twelve lockup latches
were not listed), crossings (no entries), gatesim (the tile's RTL, run from a random start, fired
the packer's assertions at 0 ns) and clocks (one sink at 61.2 ps of slew against 60 ps at TT).
Lockup latches and crossings were listed, the tile's routed netlist became its model in gate-level
simulation, and the ECO now upsizes a leaf buffer whose sinks see more than 45 ps. The second run
(commit ``ab4d2f6``) then failed setup by 18.4 ps on the synchronous reset tree of the top's
registers, which the ECO mends by clocking the reset synchronizer three buffers earlier and by
repairing setup with 40 ps in hand.

The third run (commit ``e7849c6``) gave SIGNOFF FAIL: mutants (15 of 30 and 12 of 20 caught) and
levels (the tile's GDS had been merged again after the tile's run, with a new time stamp), with
setup at SS open at -9.3 ps on 104 time-stage endpoints. DRC (396 of 1,980 windows), LVS, gatesim
(20 of 20), equivalence, RTL, crossings, clocks, constraints, power and routing passed, and hold
read +9.9 ps.

The top's drop analysis counted no tile current until ``power.macro_mw`` gave each tile its own
run's power. With it the functional drop is 2.54% (VDD) and 2.17% (VSS) against 1.8% at 170 mW,
and the shift drop 1.40% at 99.6 mW.

Left open
---------

- Setup -9.3 ps behind the timebase's increment: the ECO gets no further, and the time stages
  should take a registered copy of the count.
- Mutants: most survivors sit in tiles 1 to 7, which the cases drive with less variety than tile 0.
- Functional drop with the tiles' current.
- Hold buffers: 21.4% of the top's cell area (11,005 cells) against 8%. Of these, 8,000 sit in the
  strip on tile-to-top and cross-connect paths. The top's core clock has 821 ps of insertion and
  100 ps of skew among its own registers, and with 5% derates those paths need buffers at FF.
  Letting repair use the HB delay cells raised the share to 21.6% on an earlier ECO and missed
  setup by 25 ps, so it was dropped.
