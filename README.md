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

Both levels pass the sign-off command. The tile's whole run (`signoff run
signoff/posm_tile.toml`) gave SIGNOFF PASS on commit `db61fda`, with the 126.09 um core that
brings its routed utilization to 52%, and the top's whole run (`signoff run
signoff/posm_top.toml`) gave SIGNOFF PASS on commit `2e4fc8c`, with the tile's views of that run.
The design is not signed off yet, because one target that the project's own scripts measure is
missed: hold buffers are 15.5% of the top's cell area against under 8%. Figures marked (sign-off)
come from those two runs, the shift-mode drop from the runs `--only power,ir` of
`signoff/posm_tile_shift_ir.toml` on `db61fda` and of `signoff/posm_top_shift_ir.toml` on
`a42f987`, and the others from the project's scripts (`make targets flat-timing shift-sim
shift-sim-top capture-sim xcheck tile-equiv top-equiv`) on the same layouts.

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +10.8 / +10.8 / +85.4 ps (sign-off) | +20.2 / +20.2 / +176 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +3.0 ps (sign-off) | +12.3 ps (sign-off) |
| Flat timing across the tiles, setup / hold | >= 0 | | +18.2 / +1.4 ps (`make flat-timing`) |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles | 100%, 24 cycles |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.36% at 20.2 mW (sign-off) | 0.88% at 170 mW, with each tile's 20.2 mW (sign-off) |
| Static IR drop, shift (busiest quarter) | same | 0.23% at 11.4 mW | 1.17% at 103 mW, with each tile's 11.4 mW |
| Routed tile utilization | 52% +/- 1 | 51.65% | |
| Tile aspect, outline | <= 1.3 | 1.00, die 128.25 x 128.25 um (16,448 um2) | die 179.44 x 1,111.05 um |
| Channels between tiles | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 42,969 synthesized | 11,882 synthesized of its own |
| SLVT share of cells | <= 28% | 6.0% | 10.1% |
| Hold buffers | < 8% of cell area | 5.0% | 15.5% (miss) |
| Clock insertion / skew, core_clk at SS | | 296 / 35 ps (sign-off) | 696 ps mean at the top's registers (sign-off); 743 ps, 242 ps skew over all registers, tiles included (flat) |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.5% lines, 98.5% branches, 30 of 30 / 20 of 20 | 99.5% lines, 98.7% branches, 29 of 30 / 18 of 20 |
| Equivalence to the RTL | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses, four-state reset | every chain, two pulses, no X | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers, no X |

Closed: both levels' timing, drop in both variants, mutants and coverage, equivalence, crossings,
layout and electrical checks, the tile's utilization, flat timing, and the scan, capture and
four-state simulations. Open, with figure and cause, in [signoff/pending](signoff/pending): the
hold buffer share of the top (15.5% against 8%), after three attempts. The top's drop analysis
reads the tile's abstract with its supply straps in pieces, because the analysis draws a block's
current at the middle of each pin shape ([specification](doc/spec.rst), section Power). The RTL
is frozen ([specification](doc/spec.rst), section RTL freeze); one change has been made since, for
the top's time stages, with its reason. `NUM_SLOTS` is 4, the allowed value nearest 25,000 cells.
Known limitation: the packer reserve can drain after back-to-back recovered frames with several
0x5E FCS shrinks.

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
| `make images` | the scaled layout pictures of both levels in `doc/images/` from the routed layouts |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the scripts above |

Run records and the table of runs are in [runs/](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending).
