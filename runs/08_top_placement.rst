Top placement kept out of the west rows, egress stages moved, tile budgets set
==========================================================================

The run record "Tile port budgets measured on the signed-off top" left two questions: why the top
synthesized on a tile with raised budgets got a clock tree 360 to 400 ps later, and how the top can
need no more than the tile's budgets. Both were answered on layouts built in scratch folders, at
eight threads, from the commits named below; ``make`` on the main checkout then rebuilt both
layouts byte for byte.

Cause of the late clock tree
----------------------------

On the netlist that the top's synthesis made on the raised-budget tile (11,646 cells), the clock
tree step gave these depths from ``core_clk`` (buffers on the way to each kind of sink, read from
the DEF of the tree step):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Signed-off top (0cd74ea netlist)
     - New netlist
   * - the eight tiles' ``core_clk`` pins
     - 10 - 11
     - 24 - 26
   * - registers on ``core_clk`` itself
     - 19
     - 33 - 36
   * - tree below the group 2 root mux
     - 8 - 9
     - 16 - 18
   * - pulse gate to the group 0, 1 and 3 root muxes
     - 1 - 4
     - 16 - 20

The group 2 tree had run from the root at mid-height down to the south end of the die and up the
west rows to 840 um, to reach two registers of the time stages and a scan lockup latch that the
global placer had put into the rows west of the tile column. Those rows exist for the rx hold
buffers, and the strip of top logic lies east of the tiles, 128 um away. Balancing then padded
every other branch to the depth of that one. The capture stages sat in the same rows in every
layout so far.

A hard placement blockage over the west rows during global placement, removed again after it,
keeps registers out of them (``scripts/top_west_keepout.tcl``). On the same new netlist the tree
came out at 402.8 - 711.2 ps (depth 10 - 21), against 680.8 - 1,057.7 ps, with flow slack +37.9 ps
setup at the end and 1,845 hold buffers.

Egress stage registers
----------------------

With the keep-out alone, the routed top still needed 740 ps from the raised-budget tile's ``tx``
pins (budget 700 ps), and 726 ps from the signed-off tile's (budget 620 ps). The tile's tx
registers launch about 65 ps after its mean clock arrival and reach the pin 118 ps later, so the
tile cannot give much more than 700 ps. The top's need came from where the placer put the
cross-connect's stage registers: all eight stages lay within 140 um of the output multiplexers at
mid-height (stage 7 at 446 - 571 um, its tile at 11 - 139 um), so each tile's output path carried
almost the whole 480 um to the multiplexers, and the second cycle, from stage to output register,
carried little.

The hook after global placement now moves each stage register, with the reset gate in front of
it, from where the placer put it towards the tile pin that it samples, and spreads the buffers
between the pin and the gate along the way. Three distances were tried, each from the raised-budget
tile, through the clock tree and global route:

.. list-table::
   :header-rows: 1

   * - Stage registers moved
     - ``core_clk`` latency at the tree step
     - Result
   * - beside the tile
     - 366.6 - 699.6 ps
     - global route -62.8 ps: the stages' synchronous reset from the synchronizer at mid-height
       missed setup, with up to ten hold buffers on each short tile-to-stage path (5,789 hold
       buffers)
   * - halfway
     - 751.4 - 1,077.2 ps
     - the tree builder, timing the data paths, delayed the whole core tree; without the data paths
       (its own option) the tree was 479.8 - 803.8 ps, the top closed (+24.7 ps, hold +5.2 ps) and
       needed 458 ps for ``tx``
   * - a quarter of the way
     - 429.9 - 740.4 ps
     - closed with the stock tree settings; kept

Layout on the kept settings
---------------------------

Commits ``c52943a`` (tile budgets) and ``7351193`` (top placement). The tile, built from its new
budgets, has 8,296 um2 of cells at 52% of the core, flow slack +10.2 ps setup and +4.3 ps hold.
The top, from 11,646 synthesized cells:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - placement
     - +37.4
     - +35.7
   * - clock tree
     - +3.4
     - +39.6
   * - global route (no overflow)
     - -31.4 (TNS -214.6)
     - +39.6
   * - routed, before the ECO
     - +2.0
     - +7.9
   * - after the ECO
     - +44.1
     - +7.9

The router left no violations. The top has 2,814 hold buffers, against 3,276 on the signed-off top.

``make tile-budgets`` on this layout passes in every judged group:

.. code-block:: text

   group rx input clock core_clk measured 552.87 budget 650.00 margin 97.13 tile u_tile5 pin rx_data[2] PASS
   group timebase input clock core_clk measured 429.60 budget 500.00 margin 70.40 tile u_tile0 pin time_count[9] PASS
   group capture input clock core_clk measured 411.42 budget 500.00 margin 88.58 tile u_tile0 pin capture_start PASS
   group apb_in input clock apb_clk measured 6070.21 budget 6500.00 margin 429.79 tile u_tile0 pin apb_pwdata[30] PASS
   group tx output clock core_clk measured 624.18 budget 700.00 margin 75.82 tile u_tile7 pin tx_data[33] PASS
   group apb_out output clock apb_clk measured 5650.73 budget 6000.00 margin 349.27 tile u_tile0 pin apb_prdata[19] PASS

Sign-off
--------

The tile's whole run with ``--record`` on ``e1c6017`` (the tile laid out from ``c52943a``) gave SIGNOFF PASS:
setup +21.9 ps at SS, hold +3.7 ps at FF, drop 0.43% at 20.19 mW, utilization 52.2% as the command
measures it, 30 of 30 and 20 of 20 mutants killed. A first run on the same layout, on ``7351193``, failed only its
``record`` check, where the excepted endpoints had grown from 4,768 to 4,784; the run with
``--record`` wrote the new figures. The shift-mode drop (``--only power,ir`` of the shift variant)
was 0.24% at 11.08 mW.

The top's whole run with ``--record`` on ``e1c6017`` was started five seconds after the tile's
second run, and ran beside it. It passed 28 checks: setup +45.1 ps, hold +4.1 ps, drop 1.02% at
169.5 mW, 29 of 30 and 19 of 20 mutants killed (the same two survivors as before). It failed
``levels`` ("no run of its own has judged this GDS"), because the tile's run was still writing its
results when the top's began; the tile's finished PASS on the GDS that the top reads (SHA-256
``2ed717d4...``), and ``levels`` then passed in a run of its own (``--only levels``). The whole run
is to be repeated. The shift-mode drop of the top was 0.98% at 98.65 mW.

.. code-block:: text

   SIGNOFF PASS posm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail posm_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL posm_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed, 6 s

Flat timing
-----------

``make flat-timing`` on these layouts misses on port paths, where it passed before:

.. code-block:: text

   Mode     Corner  Setup WNS  Setup TNS  Failing   Hold WNS   Hold TNS  Failing
   func     SS           -3.8       -7.0        2      -10.6      -68.8       30
   func     FF          214.1        0.0        0      -24.1    -6787.0      640
   shift    SS           76.8        0.0        0       23.9        0.0        0
   shift    FF          454.5        0.0        0        2.2        0.0        0

The failing setup ends are ``tx7_data`` outputs from the port registers, the failing hold ends the
``rx`` inputs into the tiles' destuffers. Paths inside the tiles, across the boundary and within
the top all pass (worst +17.8 / +2.2 ps, +138.8 / +20.2 ps and +44.1 / +13.5 ps). Flat timing
counts port delays from the mean clock arrival over every register, the tiles' included (673.2 ps
at SS), and the top's sign-off and its ECO from that of the top's own registers, which lies at
754.1 ps on this layout (``make tile-budgets``), 81 ps later. The ECO's ingress hold margin of 25 ps was set for a smaller distance.

Two buffers ahead of the pulse gate
-----------------------------------

The flat-timing misses above come from where the top's own registers are clocked: 81 ps after the
mean arrival of all registers at SS. The pulse gate had four buffers ahead of it, set when the
top's tree was later than it is now. Commit ``7a68623`` sets two. On a layout built in a scratch
folder, flat timing then passed in ``func`` at SS and FF (setup +17.8 / +251.0 ps, hold +7.2 /
+1.0 ps), every tile budget was met, and the top took 2,241 hold buffers against 2,814.

On that layout, the top's sign-off slack check (``--only slack``) found five scan inputs of the
egress stages, fed from the APB bridge, up to 9.5 ps short of hold in ``shift`` at FF, a mode the
ECO did not time. Commit ``cf7dddb`` gives the ECO a second session in ``shift``, which keeps the
clock network and setup and repairs hold alone, to 20 ps, since sign-off read these paths about
13 ps worse than the session; the slack check then passed 63 of 63 items, for 93 more buffers.

``make`` on commit ``1c7c8fa`` rebuilt both levels from an empty build folder; the tile came out
byte for byte as before. The top's flow after the ECO: setup +40.7 ps, hold +5.2 ps in ``func``,
hold +20.1 ps in ``shift``, no router violations, 2,334 hold buffers (5.53% of cell area, ``make
targets``), SLVT 7.8% of cells.

``make tile-budgets`` on this layout:

.. code-block:: text

   group rx input clock core_clk measured 609.47 budget 650.00 margin 40.53 tile u_tile5 pin rx_data[2] pins 776 unmeasured 0 PASS
   group timebase input clock core_clk measured 475.49 budget 500.00 margin 24.51 tile u_tile7 pin time_count[47] pins 392 unmeasured 0 PASS
   group capture input clock core_clk measured 413.68 budget 500.00 margin 86.32 tile u_tile0 pin capture_start pins 8 unmeasured 0 PASS
   group apb_in input clock apb_clk measured 6121.88 budget 6500.00 margin 378.12 tile u_tile0 pin apb_pwdata[31] pins 376 unmeasured 0 PASS
   group tx output clock core_clk measured 584.99 budget 700.00 margin 115.01 tile u_tile7 pin tx_data[8] pins 776 unmeasured 0 PASS
   group apb_out output clock apb_clk measured 5665.39 budget 6000.00 margin 334.61 tile u_tile0 pin apb_pslverr pins 272 unmeasured 0 PASS

``make flat-timing``:

.. code-block:: text

   Mode     Corner  Setup WNS  Setup TNS  Failing   Hold WNS   Hold TNS  Failing
   func     SS           17.8        0.0        0        7.2        0.0        0
   func     FF          245.8        0.0        0        1.0        0.0        0
   capture  SS           17.8        0.0        0        7.2        0.0        0
   capture  FF          245.8        0.0        0        1.0        0.0        0
   shift    SS           77.2        0.0        0       24.8        0.0        0
   shift    FF          437.6        0.0        0        2.8        0.0        0
   FLAT TIMING READ: 6 sessions, 0 MISS

Sign-off of the rebuilt layouts
-------------------------------

Both whole runs were made on commit ``e276d8e``, one after the other: the tile's first (34 minutes
at six cores), then the top's (62 minutes at eight). Both wrote their figures with ``--record``.

.. code-block:: text

   SIGNOFF PASS posm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3685 s
   SIGNOFF PASS posm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal those of the run on ``e1c6017``: setup +21.9 ps, hold +3.7 ps, drop 0.43%
at 20.19 mW. The top's: setup +52.0 ps in ``func`` and ``capture`` and +99.0 ps in ``shift`` at SS,
hold +2.8 ps (``func`` at FF), drop 1.04% at 169.5 mW, ``core_clk`` latency 777 ps and skew 120 ps,
29 of 30 and 19 of 20 mutants killed (the same two survivors). The shift-mode drop, from the runs
``--only power,ir`` of the shift variants, was 0.24% at 11.08 mW (tile) and 0.98% at 98.89 mW (top).
The top's scan shift (68 of 68 chains), the capture pulses (9 of 9 controllers), the four-state
reset check and both equivalence proofs passed on the same layouts.

Runs with the release bars (``--release``, each with its own ``--out``) followed on commit
``e524e0b``, which changes only documents: the tile's (7 cores) and then the top's (8 cores) gave
SIGNOFF PASS, the record check included, with nothing open.

.. code-block:: text

   SIGNOFF PASS posm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS posm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
