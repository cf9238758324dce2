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

Both levels pass the sign-off command, and every target that the project's own scripts measure is
met but one: the tile's port budgets, which the routed top now measures, are below what the top
needs in four pin groups (see below). The tile's whole run (`signoff run signoff/posm_tile.toml`)
gave SIGNOFF PASS on commit `fe972a1`, with the 126.09 um core that brings its routed utilization
to 52%. The top's whole run (`signoff run signoff/posm_top.toml --record`) gave SIGNOFF PASS on
commit `ecb4670`, with the tile's views of the tile's run. Both layouts are those first signed off
on `db61fda` (tile) and `0cd74ea` (top): the flow rebuilt them byte for byte, and the runs were
repeated for the testbench's new APB checks. Figures marked (sign-off) come from those two runs,
the shift-mode drop from the runs `--only power,ir` of `signoff/posm_tile_shift_ir.toml` on
`db61fda` and of `signoff/posm_top_shift_ir.toml` on `0cd74ea`, and the others from the project's
scripts (`make targets flat-timing shift-sim shift-sim-top capture-sim xcheck tile-equiv
top-equiv tile-budgets`) on the same layouts; for the tile these are the runs of the second pass
([runs/05_second_pass.rst](runs/05_second_pass.rst)), for the top those of
[runs/06_hold_repair.rst](runs/06_hold_repair.rst) and
[runs/07_tile_budgets.rst](runs/07_tile_budgets.rst).

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +10.8 / +10.8 / +85.4 ps (sign-off) | +28.2 / +28.2 / +164 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +3.0 ps (sign-off) | +5.0 ps (sign-off) |
| Flat timing across the tiles, setup / hold | >= 0 | | +20.1 / +4.8 ps (`make flat-timing`) |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles | 100%, 24 cycles |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.36% at 20.2 mW (sign-off) | 0.89% at 170 mW, with each tile's 20.2 mW (sign-off) |
| Static IR drop, shift (busiest quarter) | same | 0.23% at 11.4 mW | 1.17% at 103 mW, with each tile's 11.4 mW |
| Routed tile utilization | 52% +/- 1 | 51.65% | |
| Tile aspect, outline | <= 1.3 | 1.00, die 128.25 x 128.25 um (16,448 um2) | die 179.44 x 1,111.05 um |
| Channels between tiles | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 42,969 synthesized | 11,882 synthesized of its own |
| SLVT share of cells | <= 28% | 6.0% | 11.4% |
| Hold buffers | < 8% of cell area | 5.0% | 7.72% (3,276 cells, 276 of 3,578 um2) |
| Clock insertion / skew, core_clk at SS | | 296 / 35 ps (sign-off) | 670 ps mean at the top's registers (sign-off); 713 ps, 158 ps skew over all registers, tiles included (flat) |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.5% lines, 98.5% branches, 30 of 30 / 20 of 20 | 99.5% lines, 98.7% branches, 29 of 30 / 19 of 20 |
| Tile port budgets against the routed top (`make tile-budgets`) | top's need within the budget | time_count 478 / 470 ps, capture_start 471 / 470 ps, tx 683 / 620 ps, APB outputs 5.91 / 5.6 ns: over, each covered by the tile's own slack; rx 638 / 650 ps, APB inputs 6.35 / 6.5 ns: met | |
| Equivalence to the RTL | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses, four-state reset | every chain, two pulses, no X | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers, no X |

Closed: both levels' timing, drop in both variants, mutants and coverage, equivalence, crossings,
layout and electrical checks, the tile's utilization, flat timing, the scan, capture and four-state
simulations, and the top's hold buffer share. The share had stood at 15.5%, because the router's
hold repair also padded ends that already met the hold margin; the top now repairs only ends that
miss it ([specification](doc/spec.rst), section Closure at the top). The tile was laid out before
that change and keeps its padded hold buffers (5.0%).

Open: the tile's port budgets, the one row in [signoff/pending](signoff/pending). They were set
from an earlier top, and measured again by script on the signed-off top, four groups need more
than their budget. The tile's own slack covers each, so the top's timing and the flat timing
pass. Budgets set to the new figures gave a tile that met them, but the top synthesized on that
tile's views came out with a clock tree 360 to 400 ps later and missed setup by 138 ps, so the
budgets were put back ([specification](doc/spec.rst), section Tile port budgets).

The top's drop analysis reads the tile's abstract with its supply straps in pieces, because the
analysis draws a block's current at the middle of each pin shape ([specification](doc/spec.rst),
section Power). DRC of the top ran on 404 of its 2,016 windows, as the command draws them. The RTL
is frozen ([specification](doc/spec.rst), section RTL freeze); one change has been made since, for
the top's time stages, with its reason. `NUM_SLOTS` is 4, the allowed value nearest 25,000 cells.
Known limitation: the packer reserve can drain after back-to-back recovered frames with several 0x5E
FCS shrinks. Weaknesses listed with their reasons in [doc/verification.rst](doc/verification.rst):
two surviving mutants of the top. The third survivor of the run on `0cd74ea` (the bridge of tile 3
issuing an access in the first APB cycle of a core reset) did change `apb_pready`, and the testbench
now catches it.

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
| `make tile-budgets` | what the routed top delivers to or needs from each group of tile pins, against the tile's port budgets |
| `make images` | the scaled layout pictures of both levels in `doc/images/` from the routed layouts |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the scripts above |

Run records and the table of runs are in [runs/](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending).
