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

Both levels are signed off: the whole run of the sign-off command gave SIGNOFF PASS at the tile and
at the top, every project script passes (the bridge stress run with a core clock near the APB
clock, outside the specified clocks, fails as a listed miss), and no item is open ([signoff/pending](signoff/pending) is
empty). The top's floorplan keeps the rows west of the tile column out of global placement, moves
the cross-connect's stage registers towards their tiles, and puts two buffers ahead of the pulse
gate, so that flat timing across the tiles passes on the port paths; its ECO repairs hold in
`shift` as well as in `func` ([specification](doc/spec.rst), sections Floorplan, Tile port budgets
and Closure at the top).

The figures come from layouts built by `make` from commit `1c7c8fa` (the last commit that changes
either layout; the tile's from `c52943a`, byte for byte as before) and from runs on commit
`e276d8e`: the tile's whole run (`signoff run signoff/posm_tile.toml --record`) and then the top's
(`signoff run signoff/posm_top.toml --record`), both SIGNOFF PASS. Runs with the release bars
(`--release`) of both levels on commit `e524e0b`, which changes only documents, passed as well. Figures marked (sign-off) come
from those two runs, the shift-mode drop from the runs `--only power,ir` of
`signoff/posm_tile_shift_ir.toml` and `signoff/posm_top_shift_ir.toml` on the same layouts, and the
others from the project's scripts (`make targets flat-timing shift-sim shift-sim-top capture-sim
xcheck tile-equiv top-equiv tile-budgets`) on the same layouts ([runs](runs/runs.rst), record "Top
placement kept out of the west rows, egress stages moved, tile budgets set").

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +21.9 / +21.9 / +112.3 ps (sign-off) | +52.0 / +52.0 / +99.0 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +3.7 ps (sign-off) | +2.8 ps (sign-off) |
| Flat timing across the tiles, setup / hold | >= 0 | | +17.8 / +1.0 ps, all modes at SS and FF; inside the tiles +17.8 / +2.8, across the boundary +129.2 / +16.2, the top's own +40.6 / +14.9, port paths +58.4 / +1.0 ps (`make flat-timing`) |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles | 100%, 24 cycles |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.43% at 20.2 mW (sign-off) | 1.04% at 169.5 mW, with each tile's 20.2 mW (sign-off) |
| Static IR drop, shift (busiest quarter) | same | 0.24% at 11.1 mW | 0.98% at 98.9 mW, with each tile's 11.1 mW |
| Routed tile utilization | 52% +/- 1 | 51.75% | |
| Tile aspect, outline | <= 1.3 | 1.00, die 128.25 x 128.25 um (16,448 um2) | die 179.44 x 1,111.05 um |
| Channels between tiles | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 42,969 synthesized (sign-off) | 11,638 synthesized of its own (sign-off) |
| SLVT share of cells | <= 28% | 6.7% | 7.8% |
| Hold buffers | < 8% of cell area | 5.07% | 5.53% (2,334 cells, 191 of 3,460 um2) |
| Clock insertion / skew, core_clk at SS | | 295 / 39 ps (sign-off) | 777 / 120 ps (sign-off); 743 ps, 115 ps skew over all registers, tiles included (flat) |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.5% lines, 98.5% branches, 30 of 30 / 20 of 20 | 99.5% lines, 98.7% branches, 29 of 30 / 19 of 20 |
| Tile port budgets against the routed top (`make tile-budgets`) | top's need within the budget | rx 609 / 650 ps, time_count 475 / 500 ps, capture_start 414 / 500 ps, APB inputs 6.12 / 6.5 ns, tx 585 / 700 ps, APB outputs 5.67 / 6.0 ns: all met | |
| Equivalence to the RTL | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses, four-state reset | every chain, two pulses, no X | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers, no X |
| Survivors of the mutant runs | better test or proof | none | 2, both proved not to change any output at the specified clocks (`make mutant-equiv mutant-formal`) |
| APB bridge under random resets of either domain (`make bridge-stress`) | every read answered with its own result | 1,000 of 1,000 seeds at the specified clocks (4.1 million reads); 196 and 191 of 200 with a 10 and a 13 ns core clock (listed weakness), on `d58e179` | same RTL, not run alone |

Closed: both levels' whole sign-off runs, flat timing in every mode, drop in both variants, mutants
and coverage, equivalence, crossings, layout and electrical checks, the tile's utilization, the
tile's port budgets, the scan, capture and four-state simulations, and the hold buffer shares. The
top's hold repair adds buffers only where an end misses the margin ([specification](doc/spec.rst),
section Closure at the top); the tile's flow keeps the padded repair (5.07%).

The top's drop analysis reads the tile's abstract with its supply straps in pieces, because the
analysis draws a block's current at the middle of each pin shape ([specification](doc/spec.rst),
section Power). DRC of the top ran on 404 of its 2,016 windows, as the command draws them. The RTL
is frozen ([specification](doc/spec.rst), section RTL freeze); one change has been made since, for
the top's time stages, with its reason. `NUM_SLOTS` is 4, the allowed value nearest 25,000 cells.
Known limitations: the packer reserve can drain after back-to-back recovered frames with several
0x5E FCS shrinks, and the APB bridge's reset handshake can lose step when the core clock is near the
APB clock, so that an access after short resets of both domains returns another access's result
([specification](doc/spec.rst), section Resets and the APB crossing). The bridge stress simulation
shows that fault with a 10 or 13 ns core clock and not at the specified 909 ps;
`make bridge-stress-near-clocks` fails and stays in as a listed miss. The top's two surviving
mutants are proved not to change any output at the specified clocks, the injector's by the
equivalence checker and the bridge's in two PDR proofs, on commit `d58e179` ([runs](runs/runs.rst),
record "Surviving mutants of the top settled, and the bridge's handshake limited to the specified
clocks"). The third survivor of the run on `0cd74ea` (the bridge of tile 3 issuing an access in the
first APB cycle of a core reset) did change `apb_pready`, and the testbench now catches it.
Weaknesses are listed with their reasons in [doc/verification.rst](doc/verification.rst).

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
Icarus Verilog, Yosys with SymbiYosys and ABC (for the bridge's formal proof), GNU patch and
Python 3. Synthesis, place and route, simulation and equivalence run on the
team's tools, which are named, versioned and wrapped in [tools/](tools/README.rst) only.

The test command, which CI runs (`.ci/run`):

    make ci

It runs the function checks of both levels (bench, mutants, coverage), the model's self-checks,
the four-state reset check, the bridge stress simulation, the injector survivor's proof, the tile flow through placement with its floorplan and scan check, the
equivalence proof of the placed tile against the RTL, and the early constraint checks of both
levels, the top's on its synthesized netlist. Other entry points:

| Target | What it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model in `model/` |
| `make tile-final tile-abstract` | tile from RTL to GDS, LEF and Liberty in `build/tile/final/` |
| `make top` | top from RTL to GDS with the eight tiles, the timing ECO included |
| `make tile-equiv top-equiv` | equivalence of the routed tile and of the routed top against the RTL |
| `make capture-sim shift-sim shift-sim-top xcheck` | capture pulses, scan shift through every chain of the tile and of the top, four-state reset |
| `make bridge-stress` | random resets of either domain against APB reads through one tile's bridge, at the specified clocks |
| `make mutant-equiv mutant-formal` | proofs that the two surviving mutants of the top's mutant run change no output |
| `make targets` | utilization, aspect, SLVT share, hold buffers, channels, clock insertion delay and skew of the routed layouts |
| `make flat-timing` | setup and hold of the top with the eight tiles as routed netlists, in every mode at SS and FF |
| `make tile-budgets` | what the routed top delivers to or needs from each group of tile pins, against the tile's port budgets |
| `make images` | the scaled layout pictures of both levels in `doc/images/` from the routed layouts |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the scripts above |

Run records and the table of runs are in [runs/](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending).
