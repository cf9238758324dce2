# POS monitor and error injector

The POS monitor and error injector sits behind the OTU4 gearbox of an 8-port 100G transport
tester. Each of its eight identical tiles takes one 96-bit word of the POS byte stream per core
cycle, destuffs it, checks every frame's CRC-32 FCS, counts frames, bytes, FCS errors, aborts and
runts, and injects bit flips, aborts and bad escapes at exact bytes, optionally re-covering the
frame with a regenerated FCS. It restuffs and repacks the stream so that one word leaves for every
word that arrives. The top holds the eight tiles, an 8x8 egress cross-connect, the APB decode and
the shared timebase that time-stamps every injected error. The block is built in ASAP7 at 1.1 GHz
with full scan in four staggered shift groups and at-speed capture.

![Routed tile](doc/images/posm_tile.png)

The specification and plan are in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). The top's layout picture is
[doc/images/posm_top.png](doc/images/posm_top.png).

## Status

The tile is signed off: its whole run (`signoff run signoff/posm_tile.toml`) gave SIGNOFF PASS on
commit `4830def`, and again on `166de12` with the same layout and the hand-off GDS that the top
now merges. The top is not signed off: its whole run on commit `e7849c6` gave SIGNOFF
FAIL on mutants (15 of 30) and levels (the tile's GDS had been merged again since the tile's run;
`--only levels` passes after the tile's second run),
with setup at SS 9.3 ps short on 104 time-stage paths open in `signoff/pending`. Every other check
of the top passed, DRC, LVS, gate-level simulation, equivalence and crossings among them. Figures
marked (sign-off) come from those two runs; the drop figures from the runs `--only power,ir` of
`signoff/posm_*.toml` and `signoff/posm_*_shift_ir.toml` on commit `42ddf5a`; the others from the
project's scripts on the same layouts.

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +9.9 / +9.9 / +101 ps (sign-off) | -9.3 / -9.3 / +161 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +7.6 ps (sign-off) | +9.9 ps (sign-off) |
| Flat timing across the tiles, setup / hold | >= 0 | | -13.7 / +2.9 ps (`make flat-timing`) |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles | 100%, 24 cycles |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.35% at 20.2 mW (sign-off) | 2.54% at 170 mW, with each tile's 20.18 mW (miss) |
| Static IR drop, shift (busiest quarter) | same | 0.22% at 11.0 mW | 1.40% at 99.6 mW, with each tile's 10.99 mW |
| Routed tile utilization | 52% | 53.5% (miss) | |
| Tile aspect, outline | <= 1.3 | 1.00, die 126.09 x 126.09 um (15,899 um2) | die 177.28 x 1,093.77 um |
| Channels between tiles | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 42,969 synthesized | 10,806 synthesized of its own |
| SLVT share of cells | <= 28% | 7.4% | 9.3% |
| Hold buffers | < 8% of cell area | 5.1% | 21.4% (miss) |
| Clock insertion / skew, core_clk at SS | | 294 / 36 ps (sign-off) | 821 / 100 ps (sign-off, own registers) |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.3% lines, 98.3% branches, 30 of 30 / 20 of 20 | 99.4% lines, 98.5% branches, 15 of 30 / 12 of 20 (miss) |
| Equivalence to the RTL | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses | every chain, two pulses | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers |

Closed: the tile, signed off with the port budgets that the routed top sets; the top's function,
crossing, equivalence, electrical, clock, constraint and layout checks; the tile's drop in both
variants and the top's in shift mode; the scan, capture and four-state simulations; the early checks of both levels. Open, with
figures and causes, in [signoff/pending](signoff/pending): the top's setup on the time stages, its
mutants (the cases drive tiles 1 to 7 with less variety than tile 0), its functional drop once the
tiles' power is counted, its hold buffer share, and the routed tile's utilization. The RTL is frozen
([specification](doc/spec.rst), section RTL freeze). `NUM_SLOTS` is 4, the allowed value nearest
25,000 cells; the tile has 42,969 cells, so its core is 123.93 um square. Known limitation: the
packer reserve can drain after back-to-back recovered frames with several 0x5E FCS shrinks.

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
Icarus Verilog and Python 3. Synthesis, place and route, simulation and equivalence run on the
team's tools, which are named, versioned and wrapped in [tools/](tools/README.rst) only.

The test command, which CI runs (`.ci/run`):

    make ci

It runs the function checks of both levels (bench, mutants, coverage), the model's self-checks,
the four-state reset check, the tile flow through placement with its floorplan and scan check, the
equivalence proof of the placed tile against the RTL, and the early constraint checks of both
levels, the top's on its synthesized netlist. Other entry points:

| Target | What it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model in `model/` |
| `make tile-final tile-abstract` | tile from RTL to GDS, LEF and Liberty in `build/tile/final/` |
| `make top` | top from RTL to GDS with the eight tiles, the timing ECO included |
| `make tile-equiv top-equiv` | equivalence of the routed tile and of the routed top against the RTL |
| `make capture-sim shift-sim shift-sim-top xcheck` | capture pulses, scan shift through every chain of the tile and of the top, four-state reset |
| `make targets` | utilization, aspect, SLVT share, hold buffers, channels, clock insertion delay and skew of the routed layouts |
| `make flat-timing` | setup and hold of the top with the eight tiles as routed netlists, in every mode at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the scripts above |

Run records and the table of runs are in [runs/](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending).
