POS monitor and error injector: integration
===========================================

The block ``posm_top`` is the POS monitor and error injector of the 8-port 100G transport tester,
built in ASAP7 for a 1.1 GHz core clock. It holds eight copies of the hardened tile ``posm_tile``
(``u_tile0`` to ``u_tile7``) in one column, with the cross-connect, the APB decode and the timebase
in a strip to their east. The chip places ``posm_top`` as one hard macro, feeds it clocks, resets,
the APB bus and the test signals, lays the bumps over it and drops its own process monitor into
each tile. The ports and registers are defined in *POS monitor and error injector: interface*, and
the reasons behind the sizes and budgets are in the specification.

Every figure comes from the run of release 1.0, one ``make release`` on commit ``d3eeea0`` from an
empty build folder, whose layouts are byte for byte those of the tile of ``7944e29`` and the top of
``d680349``. Later layouts differ from these: those of ``0a54fe2`` mend two RTL faults (a
recovered frame of more than 65,535 bytes and the unmapped APB response during an APB reset), and
those of ``60599e1`` keep that RTL and bring the tile back to 52% utilization, and those of
``47f6ecd`` keep that tile and mend the top's hold at FF in its ECO; both levels of ``47f6ecd``
give SIGNOFF PASS. Their figures are in the run
records "Long frames, the APB decode in reset and the top ECO's routing", "Tile utilization and the
hold margin" and "Extraction at the top's ECO", and the views of release 1.0 still carry both
faults. The parts
of the release run are named as follows.

============================  ==========================================================
Run                           What it is
============================  ==========================================================
sign-off run of the tile      whole release run of the sign-off command on ``posm_tile``
sign-off run of the top       whole release run of the sign-off command on ``posm_top``
shift drop runs               power and drop in ``shift``, each level
flat timing                   ``make flat-timing``, routed tiles in place of their views
abstract check                ``make abstract-check``, the tile's views against flat timing
tile budgets                  ``make tile-budgets``
scan and capture simulations  ``make shift-sim shift-sim-top capture-sim``
layout targets                ``make targets``
============================  ==========================================================

Outline and pins
----------------

The die is 179.442 x 1,111.05 um (199,369 um2) with a core margin of 1.08 um on every side. The
tiles stand in one column at x = 10.368 um, tile 0 at the north, all in R0, 138.24 um apart, which
leaves 9.99 um channels between them. West of the column are 9.288 um of rows for the hold buffers
of the ``rx`` inputs, and east of it the 39.744 um strip of the top's own logic. Each tile is
128.25 um square with a core of 126.09 um (467 rows by 2,335 sites).

======  ======================  ===================================
Tile    Origin (um)             Process monitor origin (um)
======  ======================  ===================================
0       (10.368, 978.480)       (125.496, 1,093.536)
1       (10.368, 840.240)       (125.496, 955.296)
2       (10.368, 702.000)       (125.496, 817.056)
3       (10.368, 563.760)       (125.496, 678.816)
4       (10.368, 425.520)       (125.496, 540.576)
5       (10.368, 287.280)       (125.496, 402.336)
6       (10.368, 149.040)       (125.496, 264.096)
7       (10.368, 10.800)        (125.496, 125.856)
======  ======================  ===================================

The pins below are those of the routed top. Every signal pin sits on the die edge,
the west and east ones 0.192 x 0.024 um on M4 and the south ones 0.024 x 0.192 um on M5. The north
edge has none, and the supply pins are the M9 straps described under `Power`_.

=====  =====  =====  =========================================================================
Edge   Layer  Pins   Order and pitch
=====  =====  =====  =========================================================================
West   M4     776    ``rxK_data`` and ``rxK_valid``, each at the height of the tile pin it
                     feeds (about 1.29 um apart, 1.248 um at the least)
East   M4     777    ``tx0`` (north) to ``tx7``, data[0..95] then valid, 0.192 um pitch from y =
                     630.108 to 481.116 um, ``core_clk`` between ports 3 and 4 (y = 555.612)
South  M5     142    x = 12.396 to 134.220 um at 0.864 um, under the tiles: ``test_mode``,
                     ``scan_en``, ``shift_clk[3:0]``, then ``scan_in[c]``, ``scan_out[c]`` in turn
South  M5     88     x = 140.652 to 174.060 um at 0.384 um, under the strip: ``core_rst_n``,
                     ``apb_clk``, ``apb_rst_n``, then the APB control, address and data pins
=====  =====  =====  =========================================================================

Process monitor
~~~~~~~~~~~~~~~

Each tile instantiates the process monitor ``posm_procmon`` as ``u_procmon``, and the chip provides
its layout. The tile keeps out a 12.042 x 12.15 um area (223 sites by 45 rows) at the north-east
corner of its core, from (115.128, 115.020) to (127.170, 127.170) in tile coordinates, with a
placement blockage over it. The monitor stands in it in R0 at (115.128, 115.056), 0.036 um above
the keep-out's south edge, because placement put its pins on the routing tracks. The tile was laid
out against this view of the monitor (``views/posm_procmon.lef`` and its Liberty files):

=============  ===============================================================================
Item           In the view
=============  ===============================================================================
Outline        12.0 x 12.0 um, class BLOCK, origin at its south-west corner
``enable``     input on M4, (0, 0.480) to (0.192, 0.504), 0.60 fF
``osc_div``    output on M4, (0, 0.672) to (0.192, 0.696), 23 fF at most, no timing arc (free
               running, synchronized in the tile, bounded with ``enable`` by 909 ps)
``VDD``        four M6 pins of 0.960 x 0.288 um on the west edge, lower edges at y = 1.984,
               4.800, 7.616 and 10.432
``VSS``        four M6 pins of the same size at y = 0.576, 3.392, 6.208 and 9.024
Obstruction    M1 to M6 over the whole body, except the pin shapes on M4 and M6
Liberty        SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, leakage 5,000 pW, no other power
=============  ===============================================================================

- Two of the tile's M6 VDD straps (y = 117.184 and 122.816 um) and two of its VSS straps
  (115.776 and 121.408 um) end on the monitor's pins, joined by short M6 pieces. The monitor is
  fed from its west edge only.
- The tile's GDS refers to ``posm_procmon`` but holds no layout for it. The chip's layout must be
  merged under that cell name, with pins and obstructions exactly as in the view. The sign-off
  run of the tile found no difference between the view and the one the layout was made with.
- The top's M7 supply straps cross every tile, the monitor included, so the monitor's layout must
  stay on M6 and below.

Rows and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

The top's rows (site ``asap7sc7p5t``, 0.054 x 0.27 um) start at (1.08, 1.08) with ``ROW_0`` in N.
The west rows and the strip run the full height and 16 full-width rows lie south of tile 7, but the
tiles, their halos and the channels have none. Every row is filled with tap, decap and filler cells
after routing, so no row inside the die is left to the chip. The top's tracks start at its die
origin with the kit's offsets, so an origin on a multiple of 1.728 um in x and 2.16 um in y keeps
its M4 and M5 pins on the chip's tracks and its rows on the chip's row grid, as the top does with
its tiles.

=====  ==================================================  ===================================
Layer  In the top (routed signal wire)                     Over the tiles
=====  ==================================================  ===================================
M1-M2  rails, and signals on M2 (33.2 mm)                  tile, obstructed
M3-M4  signals (209.0 and 92.5 mm), west and east pins     tile, obstructed
M5-M6  signals (253.2 and 63.1 mm), supply, south pins     tile, obstructed
M7     signals (120.3 mm), supply straps                   top signals and supply straps
M8-M9  supply straps under bump rows and columns only      the same
Pad    unused                                              unused
=====  ==================================================  ===================================

The wire lengths are from the sign-off run of the top, which found no signal net above M7 and no
supply above M9. The tile's abstract obstructs M1 to M6 over its whole outline. No metal layer
over the block is wholly free, because M8 and M9 carry the bump straps, and the Pad layer is unused.

Power
-----

The bump sites lie on a 45 um grid, 4 columns by 25 rows, centred on the die: columns at x =
22.221, 67.221, 112.221 and 157.221 um, rows from y = 15.525 to 1,095.525 um. VDD sits where column
plus row is even (the south-west site is VDD), so the 50 VDD and 50 VSS sites form a checkerboard.
The layout holds no pads or bumps. ``scripts/top_bumps.py`` writes the sites, and sign-off feeds
each net at five points 3 um apart on the M9 strap under each site, 250 points a net, for a 16 um
pad.

- M9 has one strap of each net under every bump column, 1.6 um wide, VDD centred 2 um west of the
  column and VSS 2 um east, so that a pad of either net covers its own strap. M8 has the same pair
  under every bump row. The M9 straps are the block's supply pins.
- M7 straps, 0.544 um wide in VDD and VSS pairs every 8.64 um, cross the whole core, tiles
  included, and join the tiles' M6 supply pins (22 VDD and 23 VSS straps of 0.288 um, 5.632 um
  apart per net). Where the top's own cells sit, M5 straps (0.12 um, 2.16 um pitch), M6 straps
  (0.288 um, 4.32 um pitch) and the M1 and M2 rails complete the grid.

The tile's drop is measured from its own M6 pins, and the top's drop analysis takes each tile as a
block that draws its power at its M6 pin pieces, so the drops of the two levels add. Power is at
TT, and the drop is static, with ideal supplies at the feed points, in percent of 0.70 V.

===========  ==================================  ========  ===================================
Mode         Workload                            Tile      Top, tiles included
===========  ==================================  ========  ===================================
``func``     virus, case ``workload``            20.36 mW  171.0 mW, of it 8 x 20.36 mW tiles
``shift``    busiest quarter of a shift cycle    11.31 mW  101.3 mW, of it 8 x 11.31 mW tiles
``capture``  not measured
===========  ==================================  ========  ===================================

The functional figures are from the sign-off runs of the tile and of the top, the shift figures
from the shift drop runs. The virus case keeps every lane busy with injections and recoveries for
8.58 us. The shift window is the first quarter of one shift cycle (646.339 to 647.589 ns of case
``shift``), which the shift simulation found the busiest at both levels.

The chip allows 3% of static drop per rail, and the functional drop must hold at 1.25 times the
virus power. Drop is linear in current, so the block takes the sum of both levels, times 1.25 in
``func``. VDD is the worse rail in both modes.

==========  ===============  ===============  ===============  ===============  ==========
Mode        Tile, VDD / VSS  Top, VDD / VSS   Sum, VDD / VSS   Judged (VDD)     Left of 3%
==========  ===============  ===============  ===============  ===============  ==========
``func``    0.295 / 0.262%   1.031 / 0.810%   1.326 / 1.072%   1.66% (x 1.25)   1.34%
``shift``   0.203 / 0.201%   1.066 / 0.654%   1.269 / 0.855%   1.27%            1.73%
==========  ===============  ===============  ===============  ===============  ==========

What is left covers everything from the feed points outwards. The process monitors draw only
their leakage here.

Clocks and resets
-----------------

The block makes no clock of its own. Each tile and the top gate ``core_clk`` into a pulse clock,
which is always open while ``test_mode`` is 0, and choose per stagger group between it (or
``apb_clk``) and ``shift_clk[g]`` in a root mux. The kit has no clock mux cell, so the root mux is
an inverter and an AO22, which is not glitch free.

================  ========================  =====================  ===============================
Clock             Period                    Modes                  Mean arrival at the top's port
                                                                   registers, SS / TT / FF
================  ========================  =====================  ===============================
``core_clk``      909 ps                    ``func``, ``capture``  717.4 / 547.3 / 450.5 ps
``apb_clk``       10 ns, asynchronous       ``func``, ``capture``  537.5 / 427.3 / 362.0 ps
``shift_clk[0]``  5 ns, rising at 0 ns      ``shift``              706.1 / 545.8 / 454.6 ps
``shift_clk[1]``  5 ns, rising at 1.25 ns   ``shift``
``shift_clk[2]``  5 ns, rising at 2.5 ns    ``shift``
``shift_clk[3]``  5 ns, rising at 3.75 ns   ``shift``              764.3 / 592.0 / 493.7 ps
================  ========================  =====================  ===============================

The arrivals are from the sign-off run of the top, over 776 port registers on ``core_clk``, 81 on
``apb_clk`` and 4 on each of the two shift clocks that time the scan ports. The worst ``core_clk``
port register lies 27.0 ps from the mean at SS, against a limit of 45.45 ps (5% of the period).
Over all registers, tiles included, ``core_clk`` has 749.9 ps of insertion and 113.4 ps of skew at
SS (layout targets). ``core_clk`` must run in ``capture``, where the pulse controllers count on
it, and both clocks ran in the shift drop runs, as the reset synchronizers and the bridges' link
resets stay on them.

Each tile and the top have one APB bridge, which crosses with a request and an acknowledge toggle
through two-flop synchronizers and holds address and data while they settle. The constraints bound
these crossings by one core period. The bridge's reset handshake is proved for any ratio of the two
clocks (``make bridge-formal`` on ``bdafb28``, and again on ``d3eeea0`` when run alone), and the stress
simulation passes 200 of 200 seeds with core clocks of 909 ps, 10, 13, 25 and 100 ns against a
10 ns ``apb_clk``. Timing is closed for a 10 ns ``apb_clk`` only. An access takes five to six APB
cycles.

``core_rst_n`` and ``apb_rst_n`` are active low and asserted asynchronously. Each domain is released
through its own two-flop synchronizer in the top and in every tile. Every other flop has a
synchronous reset or none, because the kit's scan flops have no asynchronous reset, so the clocks
must run while a reset is held. The assertion crosses the full height of the die to the north tiles
and is bounded by 1,818 ps (two core periods) from the pin. The release is judged at the
synchronizers.

- A core reset alone zeroes ``tx`` from the first ``core_clk`` edge after ``core_rst_n`` falls,
  returns every ``XC_SEL_p`` to ``p`` at that edge and ignores ``rx``. Every new APB access
  completes with PSLVERR, and one in flight leaves no effect. After the release every register,
  counter and slot holds its reset value, the event FIFOs are empty, the timebase starts at 0 and
  the tiles hunt for a flag.
- An APB reset alone refuses every access and holds ``apb_prdata``, ``apb_pready`` and
  ``apb_pslverr`` at 0. Traffic, counters and registers carry on. An access cut by the reset may
  still run once on the core side, so a write may take effect and an EVENT0 read may pop.

The interface specification gives the cases in full (section Reset behaviour). At power-up the
benches run this sequence:

#. Hold ``core_rst_n`` and ``apb_rst_n`` low, ``test_mode`` and ``scan_en`` low and all four shift
   clocks low.
#. Start ``core_clk`` and ``apb_clk`` with both resets still low. The four-state reset check holds
   them for 20 APB cycles (220 core cycles) from an all-X start and finds every control output of
   the top known afterwards. The testbench releases ``apb_rst_n`` after 8 APB cycles and
   ``core_rst_n`` at core cycle 220. A shorter reset has not been run.
#. Release the resets, in either order.
#. Start APB accesses. An access within two core and three APB cycles of the core reset's release
   may still be refused with PSLVERR and must be repeated. Later accesses wait with ``apb_pready``
   low until the link is up, within four cycles of each clock. The process monitors stay off until
   software sets PROCMON_EN.

Test
----

The chip's tester drives the four shift clocks at 5 ns, each a quarter period (1.25 ns) after the
one before, as in the clock table. Each flop belongs to one of four groups, and group ``g`` shifts
on ``shift_clk[g]`` in every tile and in the top. The tester's duties are these:

- Hold every shift clock low across each ``scan_en`` edge, and low outside ``shift``. The
  functional and capture constraints take them as 0.
- The root muxes select on ``test_mode & scan_en``, and the select may only change while both clock
  inputs of every root mux are low. So ``scan_en`` must move while the shift clocks, the gated core
  clock and ``apb_clk`` are all low, and ``test_mode`` only while ``scan_en`` is low. The testbench
  raises ``test_mode`` four core cycles ahead of ``scan_en``, which closes the pulse gate first, and
  moves ``scan_en`` at a falling ``core_clk`` edge while ``apb_clk`` is low.
- After ``scan_en`` falls, keep it low and the shift clocks low until both capture pulses are over.
  ``scan_en`` reaches the scan enable pins without a synchronizer and has at least 5.4 ns to settle
  before the launch pulse.

For capture the top synchronizes ``scan_en`` into ``core_clk`` once and sends it through two
register stages, as ``capture_start``, to each tile and to its own pulse controller, so all nine
controllers see its fall in the same cycle. Four cycles later each opens its pulse gate for two
cycles, and two ``core_clk`` pulses reach every group. A controller gives no more pulses until
``scan_en`` has been high again. In the capture simulation of the top the pulses came on the 10th
and 11th rising ``core_clk`` edges after ``scan_en`` fell (9.2 to 9.9 core periods after it), on
the same edges in all nine controllers, in each of four captures. The testbench waits 24 core
cycles after the fall and the capture simulation 60.

Every chain passes groups 0, 1, 2 and 3 in that order, with a lockup latch (DLLx1) at each group
boundary. Top chain ``8k + c`` is chain ``c`` of tile ``k`` on ``scan_in[8k+c]`` and
``scan_out[8k+c]``, and chains 64 to 67 are the top's own. The chains invert, because the scan flops
(SDFH) have only a QN output.

===========  ======  ===============  ================  =============================
Chains       Count   Flops a chain    Latches a chain   Flops in all
===========  ======  ===============  ================  =============================
tile         8       1,364 to 1,368   3                 10,933
top, own     4       624 to 627       3                 2,501
top, all     68      up to 1,368      3                 89,965 (and 204 latches)
===========  ======  ===============  ================  =============================

The counts are from the chain maps of the release run. The
shift simulation of the top passed 68 of 68 chains, with ``scan_out`` following ``scan_in`` after
exactly as many shift cycles as the chain has flops, so a load takes 1,368 shift cycles (6.84 us).
Each map (``*_scan_map.tsv``) gives every element's chain, position, group, instance and cell,
whether it inverts, and whether its bit is inverted at ``scan_out``.

Timing at the ports
-------------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of setup and 8 ps of hold
uncertainty and a 5% derate each way. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 5 fF. Port delays count from the mean clock arrival at the top's own registers of
that clock (see `Clocks and resets`_), not from the clock pin. A bound is a maximum delay that
replaces the clock's check and keeps the hold check.

=============================  ===================================  ==============================
Ports                          ``func`` and ``capture``             ``shift``
=============================  ===================================  ==============================
``rx*_data``, ``rx*_valid``    input 455 ps on ``core_clk``         input 1.0 ns on shift_clk0,
                                                                    bounded by 5 ns
``tx*_data``, ``tx*_valid``    output 410 ps on ``core_clk``        output 1.0 ns on shift_clk3,
                                                                    bounded by 5 ns
APB inputs                     input 4.0 ns (40%) on ``apb_clk``    as ``rx``
APB outputs                    output 4.0 ns (40%) on ``apb_clk``   as ``tx``
``scan_in``                    100 ps, bounded by 5 ns              input 1.5 ns on shift_clk0
``scan_out``                   100 ps, bounded by 5 ns              output 1.5 ns on shift_clk3
``core_rst_n``, ``apb_rst_n``  assertion bounded by 1,818 ps        the same
``test_mode``, ``scan_en``     static                               static
=============================  ===================================  ==============================

The minimum delays are 0 throughout, and inside, an ``rx`` input has 427 ps left to the tile's
ingress register. The scan ports carry no function in ``func`` and ``capture``, nor the functional
ports in ``shift`` (as the equivalence proofs and the shift simulation show), so both are bounded
by one shift period.

===============================  =============================  ============================
Path                             Sign-off run of the top        Flat timing
===============================  =============================  ============================
inputs, setup at SS              +41.7 ps (``rx7_data[9]``)     +58.4 ps (port paths)
inputs and outputs, hold at FF                                  +7.5 ps (port paths)
outputs, setup at SS             +191.9 ps (``tx0_data[59]``)
outputs, hold at FF              +48.0 ps (``tx4_data[54]``)
===============================  =============================  ============================

Address map
-----------

The APB slave is APB3, 32 bits wide, with byte addresses on ``apb_paddr[15:0]``. The top decodes
``apb_paddr[15:12]``:

=================  ==========================  ======================================
Addresses          Target                      Response
=================  ==========================  ======================================
0x0000 to 0x7FFF   tile ``apb_paddr[14:12]``   through the tile's bridge
0x8000 to 0x8FFF   top registers               through the top's bridge
0x9000 to 0xFFFF   none                        PSLVERR at once, reads 0, no
                                               response in an APB reset
=================  ==========================  ======================================

The registers are given in *POS monitor and error injector: interface*, sections Address map, Tile
registers and Top registers. The ID register reads 0x504F534D in a tile and 0x504F5354 in the top.

Hand-off views
--------------

``make views`` builds the hand-off into ``build/views/``, for the tile and for the top alike: the
GDS (the top's with the eight tiles merged), the LEF abstract, Liberty at SS, TT and FF, the routed
netlist with its scan chains, SPEF at SS, TT and FF, the SDC of each mode, the chain map, and
``MANIFEST.tsv`` with the SHA-256 of every file, the commit and the make target that built it. The
process monitor's LEF and Liberty views stay in ``views/``. Some points to note:

- The top's LEF gives the supply pins on M9 under the bumps, and also the ends of the M7 and M8
  straps at the die edge, as the layout's DEF declares them. It obstructs M1 to M9 over the die.
- The three SPEF files of a level are the same file, because the kit has one set of RC rules.
- The constraints are the ones that sign-off reads. Their port delays count from the mean clock
  arrival at the block's registers, which they compute with the sign-off command's SDC helper
  (``at_mean_arrival``). The mean arrivals are given under `Clocks and resets`_.
- The top's Liberty model leaves out the exceptions with ``-through`` or ``-to`` (the bounds
  between ``apb_clk`` and ``core_clk``), which makes it tighter than the constraints.
- The chain map of each level has three tables: every chain element in shift order with its
  group, shift clock and inversion, lockup latches included (``*_chains.tsv``), each chain's
  ports and length (``*_chain_lengths.tsv``), and every register left off the chains with its
  rule (``*_unchained.tsv``).

Known limitations and open items
--------------------------------

==============================  ====================================================================
Item                            Figure and run
==============================  ====================================================================
Free-clock proof time           The bridge's whole free-clock comparison ran past its 120-minute
                                budget inside both whole runs (release 1.0 and ``2c4d31d``). It
                                passed alone in 82 min 35 s, and in 71 min 5 s on the same RTL
                                beside the run on ``2c4d31d``. Its time under the load of
                                ``make signoff`` is not bounded.
Slew screen of the top's ECO    The twin pass repeats the screen of the resize pass. In the top's
                                layout twins went to the time stages beside tiles 5
                                and 7 (50.1 and 53.4 ps in the ECO's timing), and the sign-off run
                                of the top read 37.6 ps of clock slew at TT against 60 ps. Noted,
                                not changed.
Process monitor                 No layout in the GDS and no power but 5,000 pW of leakage. DRC and
                                LVS take it as its LEF pins (sign-off run of the tile).
DRC and LVS coverage            The deck ran on 36 of 169 windows of the tile and 404 of 2,016 of
                                the top. The kit has no antenna rules and no LVS deck, so the metal
                                was traced to the cells' pins (sign-off runs of the release).
Parasitics by corner            One set of RC rules serves every corner, so the wire capacitance is
                                the same at SS, TT and FF (44.36 pF tile, 133.65 pF top, sign-off
                                runs of the release).
Power and drop                  Static drop only, on activity from runs without cell delays, so
                                glitch power is left out. Capture power is not measured.
==============================  ====================================================================

Liberty abstract against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make abstract-check`` times every path through each of the 2,728 data pins of the eight tiles
twice in each mode and corner, once with the tile's Liberty view and once flat, on the same
extraction, and compares the worst slack at each pin. A positive difference means that the view
is optimistic. No pin passes with the view and fails flat, in any mode or corner.

=========  ======  ====================  ====================  ========================
Mode       Corner  Setup, clock-edge     Hold                  Setup, bounded paths
                   paths (ps)            (ps)                  (ps)
=========  ======  ====================  ====================  ========================
``func``   SS      +2.2 / -10.4          +7.2 / -10.9          +270.1 / -325.7
``func``   TT      +1.7 / -6.6           +5.1 / -7.5           +193.2 / -230.8
``func``   FF      +0.7 / -4.0           +3.2 / -5.4           +148.8 / -177.2
``shift``  SS      +1.5 / -4.1           +9.4 / -8.7           +207.4 / -591.8
``shift``  TT      +1.1 / -2.6           +6.7 / -5.9           +147.9 / -444.9
``shift``  FF      +0.7 / -2.3           +4.4 / -4.2           +115.3 / -361.3
=========  ======  ====================  ====================  ========================

Each cell gives the most optimistic and the most pessimistic difference. ``capture`` gives the
same figures as ``func``. The large differences are all on paths under a ``set_max_delay``
bound (the scan ports in ``func`` and ``capture``, the data ports in ``shift``), where the view
folds the tile's clock latency into its pin checks and the bound drops it only in flat timing.
Every such pin has more than 2 ns of slack. The hold of the view can be 9.4 ps optimistic (at a
``scan_in`` pin in ``shift``), so a hold slack below 10 ps at a tile pin in a timing run on the
views should be confirmed flat. The hold check of ``scan_in[1]`` is unconstrained in ``func`` and
``capture`` in both analyses. The figures are from the abstract check of the release run.
