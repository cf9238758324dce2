Top timing closure
==================

The routed top of commit ``0c8481b``, rebuilt from an empty build folder, read -16.1 ps of setup and
-12.1 ps of hold in the flow's report at SS. The flow times with ``test_mode`` and ``scan_en`` free,
so we judged the top with sign-off's timing groups instead (``--only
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

The ECO inserts about 2,300 hold buffers at FF on the tile-to-top and ingress paths. With the
flow's own, the top's hold buffers are 13.4% of its cell area against the 8% target; that miss
stays open with its cause in ``signoff/pending``.
