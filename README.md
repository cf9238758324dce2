# POS monitor and error injector

The POS monitor and error injector sits behind the OTU4 gearbox of an 8-port 100G transport
tester. Each of its eight identical tiles takes one 96-bit word of the POS byte stream per core
cycle, destuffs it, checks every frame's CRC-32 FCS, counts frames, bytes, FCS errors, aborts and
runts, and injects bit flips, aborts and bad escapes at exact bytes, optionally re-covering the
frame with a regenerated FCS. It restuffs and repacks the stream so that one word leaves for every
word that arrives. The top holds the eight tiles, an 8x8 egress cross-connect, the APB decode and
the shared timebase that time-stamps every injected error. The block is built in ASAP7 at 1.1 GHz
with full scan in four staggered shift groups and at-speed capture.

![Routed top, turned on its side with tile 0 at the left](doc/images/posm_top.png)

The die is shown on its side, north to the left: the column of eight tiles with 10 um channels
between them, and the strip of the top's own logic along the top edge of the picture, with the
cross-connect at mid-height. [The routed tile](doc/images/posm_tile.png) and [a close-up of the
cross-connect](doc/images/posm_top_middle.png) are beside it. The pictures are of release 1.0;
the top of `2c4d31d` differs from it in one buffer's size.

## State

Both levels are signed off on commit `2c4d31d`. On a fresh clone of that commit, with an empty
build folder, one `make release` (8 layout threads, 8 sign-off jobs) rebuilt both levels to GDS,
ran the sign-off command on both with the release bars (`signoff run --release`), ran every
project script and built the hand-off views. The run record is in [runs/](runs/runs.rst), "Tile
input budgets kept by the top's ECO".

- **Signed off:** both levels. The sign-off command gave SIGNOFF PASS at the tile and at the top in
  release runs.
- **Project scripts:** every one passes in that run but `make bridge-formal`, whose whole
  free-clock comparison ran past its 120-minute budget beside the layouts and both sign-off runs,
  as in release 1.0. On `4165f74`, whose RTL and proof files are the same, it passed in 71 min 5 s
  beside that run.
- **Layouts:** the tile's DEF is byte for byte that of release 1.0 (and of `7944e29`). The top's
  differs from release 1.0 in one cell, the buffer that the ECO grew on tile 7's `time_count[12]`
  path, so that `make tile-budgets`, the one script that release 1.0 failed on the layouts, now
  passes (see Known limitations for its margin).

Open: the free-clock proof's time under load, the one row of [signoff/pending](signoff/pending),
and the known limitations below. Commits after `2c4d31d` change only documents.

### Release 1.0

Release 1.0 is commit `d3eeea0` (tag `v1.0`), from one `make release` on a fresh clone in 2 h 19
min (run record "Release 1.0"). Both levels gave SIGNOFF PASS with the release bars; `make
tile-budgets` missed `time_count` by 0.84 ps and `make bridge-formal` ran past its budget in that
run. The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, chain
maps and a manifest) come from `make views`, and [doc/integration.rst](doc/integration.rst) is
written for the chip team that places the block.

## Targets and figures

Every figure comes from the whole run on `2c4d31d`: (sign-off) from the whole release runs of
`signoff/posm_tile.toml` and `signoff/posm_top.toml`, the shift-mode drop from the runs `--only
power,ir` of `signoff/posm_tile_shift_ir.toml` and `signoff/posm_top_shift_ir.toml`, and the rest
from the project script named in the row.

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +10.9 / +10.9 / +134.7 ps (sign-off) | +41.7 / +41.7 / +171.0 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +6.4 ps (sign-off) | +8.5 ps (sign-off) |
| Flat timing across the tiles, setup / hold (`make flat-timing`) | >= 0 | | +24.4 / +7.5 ps in all modes at SS and FF; inside the tiles +24.4 / +11.5, across the boundary +133.5 / +10.8, the top's own +34.8 / +12.3, port paths +58.3 / +7.5 ps |
| Tile Liberty view against flat timing at every tile pin (`make abstract-check`) | no violation hidden | | none hidden; on clock-edge paths setup +2.2 / -10.4 ps and hold +9.4 / -10.9 ps (view minus flat) |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles (sign-off) | 100%, 24 cycles (sign-off) |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.30% at 20.4 mW (sign-off) | 1.03% at 171.0 mW, with each tile's 20.4 mW (sign-off) |
| Static IR drop, shift (busiest quarter) | same | 0.20% at 11.3 mW | 1.07% at 101.3 mW, with each tile's 11.3 mW |
| Routed tile utilization (`make targets`) | 52% +/- 1 | 52.34% | |
| Tile aspect, outline | <= 1.3, die <= 16,449 um2 | 1.00, die 128.25 x 128.25 um (16,448 um2) (sign-off) | die 179.44 x 1,111.05 um |
| Channels between tiles (`make targets`) | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 44,516 synthesized (sign-off) | 11,774 synthesized of its own (sign-off) |
| SLVT share of cells (`make targets`) | <= 28% | 7.4% | 9.6% |
| Hold buffers (`make targets`) | < 8% of cell area | 4.72% | 6.24% (2,729 cells, 219 of 3,514 um2) |
| Clock insertion / skew, core_clk at SS (`make targets`) | | 322.8 / 52.3 ps, tile alone | 749.9 / 113.4 ps over all registers, tiles included |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.6% lines, 98.7% branches, 27 of 30 (one more equivalent) / 19 of 20 (sign-off) | 99.6% lines, 98.9% branches, 28 of 30 / 17 of 20 (sign-off) |
| Surviving mutants (`make survivors`) | better test or proof | 4, each unreachable, proved or caught by the stress bench | 5, the same |
| Tile port budgets against the routed top (`make tile-budgets`) | top's need within the budget | rx 623 / 650 ps, time_count 495.8 / 500 ps, capture_start 475 / 500 ps, APB inputs 6.20 / 6.5 ns, tx 598 / 700 ps, APB outputs 5.74 / 6.0 ns | |
| Equivalence to the RTL (`make tile-equiv top-equiv`) | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses, four-state reset (`make shift-sim shift-sim-top capture-sim xcheck`) | every chain, two pulses, no X | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers, no X |
| APB bridge under random resets of either domain (`make bridge-stress bridge-stress-near-clocks`) | every access answered with its own result | 200 of 200 seeds with core clocks of 909 ps, 10, 13, 25 and 100 ns | same RTL |
| Bridge proofs with free clocks (`make bridge-formal`) | proved within 120 min | `lemma_any_ratio` 26 s; `any_ratio` stopped at the 120-minute budget in the whole run, beside the layouts; on `4165f74` (same RTL and proof files) beside that run, 21 s and 71 min 5 s | |
| Hand-off views (`make views`) | every view checked | 30 files and the manifest, commit `2c4d31d` | |

## Known limitations

- **Free-clock proof time:** the bridge's whole free-clock comparison (`make bridge-formal`) passed
  alone in 86 min 40 s and 82 min 35 s, and in 71 min 5 s on `4165f74` (same RTL and proof files)
  beside the whole run on `2c4d31d`, but ran past its 120-minute budget inside both
  whole runs (release 1.0 and `2c4d31d`), where its PDR engine did not repeat its earlier course.
  The proof stands; its time under the load of `make signoff` does not. It is the one row of
  [signoff/pending](signoff/pending).
- **Tile input budgets in the ECO:** the top's ECO keeps each tile input 10 ps inside its budget
  in its own timing, which reads before the changed nets are routed again. `make tile-budgets`
  then found `time_count[10]` of tile 0, which the ECO had read inside 490 ps, at 495.84 ps:
  the check passes with 4.16 ps in hand, not 10.
- **The top ECO's slew screen:** its twin pass repeats the screen of the resize pass just above
  it, and could be one loop. Folding them changes the order of the ECO's edits and so the top's
  layout; the change of `2c4d31d` kept the order, so that the top's layout moved by one cell.
- **Liberty abstract of the tile:** against flat timing at the 2,728 tile pins it is within
  +2.2 / -10.4 ps on setup paths timed against a clock edge, but its hold can be up to 9.4 ps
  optimistic (a `scan_in` pin in shift mode), so a hold slack under 10 ps at a tile pin in a run
  on the views needs flat timing (`make abstract-check`). On paths under a `set_max_delay` bound
  the difference reaches hundreds of ps, because the view folds the tile's clock latency into its
  pin checks; those pins have over 2 ns of slack. The hold of `scan_in[1]` is unconstrained in
  functional and capture mode in both analyses.
- **Parasitics:** the kit has one set of RC rules, so the SPEF of every corner is the same
  extraction and wire capacitance does not change with the corner.
- **Sampled checks:** DRC runs on 36 of the tile's 169 windows and 404 of the top's 2,016, as the
  sign-off command draws them. The process monitor has no layout in the GDS and draws only its
  leakage.
- **Power and drop:** static drop only, on activity from runs without cell delays, so glitch power
  is left out. Capture-mode power is not measured.
- **Views:** the constraints that the views carry source the sign-off command's SDC helper for the
  mean clock arrival of their port budgets, and the top's LEF declares the M7 and M8 strap ends at
  the die edge as supply pins as well as the M9 straps under the bumps.
- **Scan stitch:** a reading of the stitch script shows that its structural test for a
  synchronizer stage cannot fire where it is used, because each flop's scan input still hangs on
  its own output at that point. Its name patterns alone keep synchronizers off the ends of group
  segments. The floorplan check and the chain map check the result, and both pass.

Known weaknesses of the verification are listed with their reasons in the
[verification plan](doc/verification.rst).

## Documents

The specification and plan are in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), and the review of the plan and of later changes in
[doc/design_review.rst](doc/design_review.rst). Run records and the table of runs are in
[runs/](runs/runs.rst).

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
Icarus Verilog, Yosys with SymbiYosys and ABC (for the bridge's formal proof), GNU patch and
Python 3. Synthesis, place and route, simulation and equivalence run on the
team's tools, which are named, versioned and wrapped in [tools/](tools/README.rst) only.

The test command, which CI runs (`.ci/run`):

    make ci

It runs the function checks of both levels (bench, mutants, coverage), the model's self-checks,
the four-state reset check, the bridge stress simulation at the specified clocks, the injector
survivor's proof, the tile flow through placement with its floorplan and scan check, the
equivalence proof of the placed tile against the RTL, the chain map's self-test, and the early constraint checks of both
levels, the top's on its synthesized netlist. Other entry points:

| Target | What it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model in `model/` |
| `make tile-final tile-abstract` | tile from RTL to GDS, LEF and Liberty in `build/tile/final/` |
| `make top` | top from RTL to GDS with the eight tiles, the timing ECO included |
| `make tile-equiv top-equiv` | equivalence of the routed tile and of the routed top against the RTL |
| `make capture-sim shift-sim shift-sim-top xcheck` | capture pulses, scan shift through every chain of the tile and of the top, four-state reset |
| `make bridge-stress bridge-stress-near-clocks` | random resets of either domain against APB reads and writes through one tile's bridge, at the specified clocks and with core clocks of 10 to 100 ns |
| `make mutant-equiv mutant-formal bridge-formal` | proofs that surviving mutants change no output (`MUTANT_PATCH`, `MUTANT_FORMAL_PATCH` choose the mutant), the bridge's at the specified and at free clocks |
| `make targets` | utilization, aspect, SLVT share, hold buffers, channels, clock insertion delay and skew of the routed layouts |
| `make flat-timing` | setup and hold of the top with the eight tiles as routed netlists, in every mode at SS and FF |
| `make tile-budgets` | what the routed top delivers to or needs from each group of tile pins, against the tile's port budgets |
| `make images` | the layout pictures in `doc/images/`: the tile, the top on its side and the cross-connect close up |
| `make tile-loop-timing TILE_STAGE=3_place` | setup of the packer's fill-level loop and decision paths at a stage of the tile |
| `make survivors` | the state searches, proofs and stress runs that settle the surviving mutants of the sign-off runs |
| `make abstract-check` | every path through a tile pin timed with the tile's Liberty view and flat, in every mode at SS, TT and FF |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty, netlist, SPEF, SDC, chain maps and a manifest |
| `make chain-map-test` | the chain map's generator on small netlists made by hand and on bad copies of them |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the scripts above and the views |
| `make release` | the same from an empty build folder, with the release bars on both whole runs of the sign-off command |

Run records and the table of runs are in [runs/](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending).
