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
cross-connect](doc/images/posm_top_middle.png) are beside it. The pictures are of the layouts of
`47f6ecd`.

## State

Both levels give SIGNOFF PASS on the layouts that one `make signoff SIGNOFF_RUN_FLAGS=--record`
built on a fresh clone of commit `47f6ecd` with an empty build folder (8 layout threads, 8
sign-off jobs). That run rebuilt both levels to GDS and ran the proofs, the benches and the
sign-off command on both levels; the top's sign-off was stopped in `drc` before it ended, and was
run again whole, with `--record`, on the run's own build folder from a checkout at `e4b0365`,
whose sign-off inputs equal those of `47f6ecd` but for the wording of a pending row. The records
are in [runs/](runs/runs.rst), "Extraction at the top's ECO", and in
[runs/signoff.csv](runs/signoff.csv). The RTL is that of `0a54fe2`; the tile's layout is that of
`60599e1` (same DEF), and the top's changed in its ECO. Commits after `47f6ecd` change the ECO
script's structure and comments (`5c26c83`, `558ef47`; the ECO on the routed top of `60599e1`
gave the same top DEF with them), documents, the layout pictures, the sign-off record and
`signoff/pending`.

- **Sign-off command:** SIGNOFF PASS at the tile (28 checks, in the whole run) and at the top (29
  checks, among them `drc` over the 404 windows that it draws, `lvs`, `slack` with 72 of 72 items
  and `levels`, which reads the tile's report of the same run). In the shift-mode drop runs of both
  levels (`--only power,ir`, own `--out`), the power and ir checks pass.
- **Project scripts:** all pass: equivalence of both routed levels, the shift and capture
  simulations (8 of 8 and 68 of 68 chains, 9 of 9 pulse controllers), xcheck, `make targets`
  (tile 52.35%), flat timing (no miss), `make tile-budgets` (every group) and `make
  abstract-check`, and `make views`. The scripts on the routed levels and the views were run on a
  copy of the build folder at a later commit with the same DEFs, reading sign-off's parasitics of
  the same DEFs (the tile's from the run on `60599e1`, the top's from a slack run on the same top
  DEF), because the run's own script stage comes after the top's sign-off; the proofs, benches
  and the tile's runs are the run's own.
- **Open:** `make bridge-formal`, whose whole free-clock comparison ran past its 120-minute
  budget again (PDR frame 170), as in the four whole runs before it, and took 128 min on
  `e4b0365` with a core of its own; it stands in [signoff/pending](signoff/pending). No release
  run was made on these layouts.
- **Changes since `60599e1`:**
  - The top's ECO extracts its database in OpenROAD instead of the router: the router's own
    extraction, from the same rules, read the nets' capacitances up to a third off sign-off's, and
    the ECO had passed a hold path that sign-off failed by 0.15 ps at FF. With OpenROAD's
    extraction and the platform's via resistances its SPEF equals sign-off's, and the ECO's 5 ps
    hold margin came out at +5.1 ps in sign-off.
  - The ECO gives every judged tile input a path delay limit for its setup repair, so that the
    inputs keep 10 ps inside the tile's budgets on that extraction: `capture_start` of tile 0 had
    arrived 25 ps past its budget, behind 14 small buffers.
  - `make flat-timing` and `make tile-budgets` read sign-off's parasitics instead of the flow's
    own extraction. On the layout of `60599e1`, whose run had passed `tile-budgets`, the timebase
    and capture groups miss their budgets by 7.41 and 9.35 ps on sign-off's parasitics.

### Release 1.0

Release 1.0 is commit `d3eeea0` (tag `v1.0`), from one `make release` on a fresh clone in 2 h 19
min (run record "Release 1.0"). Both levels gave SIGNOFF PASS with the release bars; `make
tile-budgets` missed `time_count` by 0.84 ps and `make bridge-formal` ran past its budget in that
run. The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode, chain
maps and a manifest) come from `make views`, and [doc/integration.rst](doc/integration.rst) is
written for the chip team that places the block. Its RTL has the two faults mended since.

## Targets and figures

The tile's figures, the proofs and the benches come from the whole run on `47f6ecd`: (sign-off)
from its run of `signoff/posm_tile.toml`, (drop run) from its shift-mode drop run (`--only
power,ir`, own `--out`). The top's come from the layouts of that run (top DEF md5 `c3afc860`):
(sign-off) from the top's whole sign-off run with `--record` on that run's build folder, (drop
run) from the shift-mode drop run after it on the same folder. The rest comes from the project
script named in the row, run on a copy of the build folder with the same DEFs.

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +3.6 / +3.6 / +151.1 ps (sign-off) | +40.1 / +40.1 / +185.4 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +8.1 ps (sign-off) | +5.1 ps at FF (sign-off) |
| Flat timing across the tiles, setup / hold (`make flat-timing`) | >= 0 | | +27.1 / +5.2 ps in all modes at SS and FF; inside the tiles +27.1 / +9.0, across the boundary +126.5 / +38.9, the top's own +39.6 / +5.2, ports +60.9 / +5.4 ps |
| Tile Liberty view against flat timing at every tile pin (`make abstract-check`) | no violation hidden | | PASS: no pin hidden, none over the 25 ps limit, in every mode at SS, TT and FF |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles (sign-off) | 100%, 24 cycles (sign-off) |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.36% at 20.45 mW (sign-off) | 0.86% at 171.7 mW (sign-off) |
| Static IR drop, shift (busiest quarter) | same | 0.22% at 11.87 mW (drop run) | 0.98% at 106.8 mW (drop run) |
| Routed tile utilization (`make targets`) | 52% +/- 1 | 52.35% | |
| Tile aspect, outline | <= 1.3, die <= 16,449 um2 | 1.00, die 128.25 x 128.25 um (16,448 um2) (sign-off) | die 179.44 x 1,111.05 um |
| Channels between tiles (`make targets`) | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 45,277 synthesized (sign-off) | 11,675 synthesized of its own (the same netlist as on `60599e1`) |
| SLVT share of cells (`make targets`) | <= 28% | 8.3% | 7.3% |
| Hold buffers (`make targets`) | < 8% of cell area | 3.86% (3,940 cells) | 5.16% (2,117 cells, 178 of 3,443 um2) |
| Clock insertion / skew, core_clk at SS on sign-off's parasitics (`make targets`) | | 316.3 / 55.1 ps, tile alone | 721.7 / 120.1 ps over all registers, tiles included |
| DRC, LVS | clean | pass (sign-off) | pass: DRC over the 404 windows drawn, LVS (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.6% lines, 99.0% branches, 27 of 30 / 19 of 20 (sign-off) | 99.65% lines, 99.12% branches, 28 of 30 / 17 of 20 (sign-off) |
| Surviving mutants (`make survivors`) | better test or proof | searches, proofs and stress runs pass | the same |
| Tile port budgets against the routed top, on sign-off's parasitics (`make tile-budgets`) | top's need within the budget | rx 623 / 650 ps, time_count and time_snap 482 / 500 ps, capture_start 467 / 500 ps, APB inputs 6.39 / 6.5 ns, tx 614 / 700 ps, APB outputs 5.79 / 6.0 ns | |
| Equivalence to the RTL (`make tile-equiv top-equiv`) | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses, four-state reset (`make shift-sim shift-sim-top capture-sim xcheck`) | every chain, two pulses, no X | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers, no X |
| APB bridge under random resets of either domain (`make bridge-stress bridge-stress-near-clocks`) | every access answered with its own result | 200 of 200 seeds with core clocks of 909 ps, 10, 13, 25 and 100 ns | same RTL |
| Bridge proofs with free clocks (`make bridge-formal`) | proved within 120 min | `lemma_any_ratio` 103 s; `any_ratio` stopped at the 120-minute budget (PDR frame 170) | |
| Hand-off views (`make views`) | every view checked | PASS: Liberty at SS, TT and FF of both levels, a manifest of 30 files | |

## Known limitations

- **Free-clock proof time:** the bridge's whole free-clock comparison (`make bridge-formal`) passed
  alone in 86 min 40 s and 82 min 35 s, and in 71 min 5 s beside a whole run, but ran past its
  120-minute budget inside the last six whole runs (release 1.0, `2c4d31d`, `180f954`, `0a54fe2`,
  `60599e1` and `47f6ecd`), in the last four with the layout and sign-off steps at a lower
  priority, and took 128 min 10 s on `e4b0365` with a core of its own (a budget of 180 min given
  on the command line). The proof's AIG is the same in every run compared, but the PDR engine's
  anytime schedule gives its outputs time slices, so its course changes from run to run. With
  that schedule off the course repeats exactly, but the engine stayed at frame 33 for over an
  hour; with the outputs joined into one it still times out on slices (passed once in 106 min
  47 s). The proof stands; its time does not. It is one of the rows of
  [signoff/pending](signoff/pending).
- **Tile's setup and hold margins:** the tile of `47f6ecd` (the layout of `60599e1`) meets setup at SS by +3.6 ps in the
  sign-off run (release 1.0's tile by +10.9 ps), while the flow's own timing read +12.6 ps at its
  end. Its worst hold, +8.1 ps at FF on an end inside the injector, is what the 12 ps margin of
  its repairs leaves; with 15 ps the worst end inside the tile kept 13.1 ps, at 53.37% utilization.
- **Tile's hold repair:** the router's hold repair pads every end, also those that meet the
  margin, so the tile's area follows the margin. Padding only the ends that miss, as at the top,
  left a scan input at +2.1 ps on the tile alone, and the top laid out on that tile's views missed
  a `time_count` budget; the tile has no ECO that repairs hold on extracted wires, as the top has.
- **Shift case out of the bench list:** the sign-off command takes twelve bench runs, so the
  `shift` case, which checks nothing and gives the shift-mode drop its activity, is run only by
  the shift-mode drop runs.
- **The top ECO's slew screen:** its twin pass repeats the screen of the resize pass just above
  it, and could be one loop. Folding them changes the order of the ECO's edits and so the top's
  layout.
- **Liberty abstract of the tile:** against flat timing at the 2,728 tile pins of `47f6ecd` it
  is within +2.8 / -8.8 ps on setup paths timed against a clock edge, but its hold can be up to
  6.9 ps optimistic (`scan_in[5]` of tile 5 in shift mode at SS; up to 9.4 ps on earlier
  layouts), so a hold slack under 10 ps at a tile pin in a run on the views needs flat timing
  (`make abstract-check`). On paths under a `set_max_delay` bound
  the difference reaches hundreds of ps, because the view folds the tile's clock latency into its
  pin checks; those pins have over 2 ns of slack. The hold of `scan_in[1]` is unconstrained in
  functional and capture mode in both analyses.
- **Parasitics:** the kit has one set of RC rules, so the SPEF of every corner is the same
  extraction and wire capacitance does not change with the corner. The router's own extraction
  reads other capacitances than sign-off's from those rules, so the flow's stages up to the ECO,
  and the `6_final.spef` that the flow writes, time on parasitics that sign-off does not read; the
  top's ECO and the project's timing checks use OpenROAD's or sign-off's extraction. The tile has
  no ECO, and its Liberty views are written from the flow's own extraction, which `make
  abstract-check` compares against flat timing on sign-off's parasitics.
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
levels, the top's on its synthesized netlist. CI passed in 2,188 s on the landing of `df275df`. Other entry points:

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
| `make flat-timing` | setup and hold of the top with the eight tiles as routed netlists, in every mode at SS and FF, on the parasitics of both levels' sign-off runs |
| `make tile-budgets` | what the routed top delivers to or needs from each group of tile pins, against the tile's port budgets, on the parasitics of the top's sign-off run |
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
