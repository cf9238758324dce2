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
[doc/design_review.rst](doc/design_review.rst).

![Routed top, turned on its side with tile 0 at the left](doc/images/posm_top.png)

The top's die is shown on its side, north to the left: the column of eight tiles with the 10 um
channels between them, the strip to the east (at the top of the picture) with the cross-connect
at mid-height, which [doc/images/posm_top_middle.png](doc/images/posm_top_middle.png) shows close
up between tiles 3 and 4.

## Status

Both levels are signed off on the closure's RTL: the whole run of the sign-off command gave SIGNOFF
PASS at the tile and at the top, every project script passes but `make tile-budgets`, which
misses the `time_count` budget by 0.84 ps (below), and no sign-off item is open
([signoff/pending](signoff/pending) is empty). The closure fixed two weaknesses at their cause: a
FLAG lane may now send up to four extra flags, so that a tester repeating one recovered frame
whose escaped FCS bytes regenerate as 0x5E can no longer drain the packer's reserve, and the APB
bridge has link resets in both domains, so that its reset handshake holds at any ratio of the two
clocks. A review of both changes before their RTL added a third, the injector's bound, which now
keeps a recovery reserve until the frame's closing flag ([design review](doc/design_review.rst),
section Closure review; [specification](doc/spec.rst), sections Packer, Latency and backlog, and
Resets and the APB crossing). Each fix has a test that fails on the RTL as frozen and passes now
([runs](runs/runs.rst), record "Closure: packer reserve, injector bound and bridge link resets").

The figures come from layouts built by `make`: the tile from commit `7944e29` and the top from
commit `d680349` (with that tile), and from the whole runs `signoff run signoff/posm_tile.toml
--record` on `7944e29` and `signoff run signoff/posm_top.toml --record` on `d680349`; the top's run
checks (its `levels` item) that the tile's run still stands on `d680349`, since none of the tile's
inputs changed between the two commits. Figures marked (sign-off) come from those runs, the
shift-mode drop from the runs `--only power,ir` of `signoff/posm_tile_shift_ir.toml` and
`signoff/posm_top_shift_ir.toml` on the same layouts, and the others from the project's scripts on
the same layouts (`make targets flat-timing shift-sim shift-sim-top capture-sim xcheck tile-equiv
top-equiv tile-budgets`). Commits after `d680349` change only documents, pictures, survivor
evidence, settings that no layout or sign-off run reads, and one more item of the floorplan check,
which passes on the same tile.

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack at SS, func / capture / shift | >= 0 | +10.9 / +10.9 / +134.7 ps (sign-off) | +41.7 / +41.7 / +170.3 ps (sign-off) |
| Hold slack, worst of SS, TT and FF, all modes | >= 0 | +6.4 ps (sign-off) | +8.5 ps (sign-off) |
| Flat timing across the tiles, setup / hold | >= 0 | | +24.4 / +7.5 ps, all modes at SS and FF; inside the tiles +24.4 / +11.5, across the boundary +133.5 / +10.8, the top's own +34.8 / +12.3, port paths +58.4 / +7.5 ps (`make flat-timing`) |
| Throughput, longest latency (bench) | 100%, <= 24 cycles | 100%, 24 cycles | 100%, 24 cycles |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.30% at 20.4 mW (sign-off) | 1.03% at 169.6 mW, with each tile's 20.4 mW (sign-off) |
| Static IR drop, shift (busiest quarter) | same | 0.20% at 11.3 mW | 1.06% at 99.5 mW, with each tile's 11.3 mW |
| Routed tile utilization | 52% +/- 1 | 52.34% (`make targets`) | |
| Tile aspect, outline | <= 1.3, die <= 16,449 um2 | 1.00, die 128.25 x 128.25 um (16,448 um2) | die 179.44 x 1,111.05 um |
| Channels between tiles | <= 10 um | | 9.99 um |
| Cells | 50,000 / 32,000 | 44,516 synthesized (sign-off) | 11,774 synthesized of its own (sign-off) |
| SLVT share of cells | <= 28% | 7.4% | 9.6% |
| Hold buffers | < 8% of cell area | 4.72% | 6.24% (2,729 cells, 219 of 3,514 um2) |
| Clock insertion / skew, core_clk at SS (`make targets`) | | 322.8 / 52.3 ps, tile alone | 749.9 / 113.4 ps over all registers, tiles included |
| DRC, LVS | clean | pass (sign-off) | pass (sign-off) |
| Coverage, mutants | 90%, 26 of 30 / 14 of 20 | 99.6% lines, 98.7% branches, 27 of 30 (one more equivalent) / 19 of 20 | 99.6% lines, 98.9% branches, 28 of 30 / 16 of 20 |
| Tile port budgets against the routed top (`make tile-budgets`) | top's need within the budget | rx 624 / 650 ps, time_count 500.8 / 500 ps (missed by 0.84 ps), capture_start 476 / 500 ps, APB inputs 6.20 / 6.5 ns, tx 598 / 700 ps, APB outputs 5.74 / 6.0 ns | |
| Equivalence to the RTL | proved | routed tile proved | routed top proved (tiles as black boxes) |
| Scan shift, capture pulses, four-state reset | every chain, two pulses, no X | 8 of 8 chains | 68 of 68 chains, 9 of 9 controllers, no X |
| Repeated recovered frames (bench, case `repeat`) | no short word | passes (sign-off bench); fails on the RTL as frozen, `58be0b0` | same |
| APB bridge under random resets of either domain (`make bridge-stress bridge-stress-near-clocks`) | every access answered with its own result | 200 of 200 seeds with core clocks of 909 ps, 10, 13, 25 and 100 ns (2.2 million accesses checked); the first bridge fails 12 and 15 of 100 seeds at 10 and 13 ns (stress bench of `8526aa4`) | same RTL, not run alone |
| Bridge proofs with free clocks (`make bridge-formal`) | proved within the budget | `lemma_any_ratio` 34 s, `any_ratio` 86 min 40 s of 120 (bridge of `bdafb28`, unchanged since) | |
| Survivors of the mutant runs | better test or proof | 4, all settled (below) | 6: five settled, one (101) open |

Open: the top's mutant 101 (below), and the tile port budget of `time_count`, which the routed top
needs 0.84 ps later than the tile's 500 ps (`make tile-budgets` fails on it and stays in as a listed
miss). The tile's own sign-off slack on those inputs and flat timing across the boundary (+133.5 ps
setup) cover it; the budget was not raised, because that would change the tile's constraints after
its sign-off.

The tile's survivors: one (a first-byte write of lane 10 at output byte 7) is unreachable, as a
search of every state of the packer from reset shows (`tests/mutants/2_lane_start.py`); one (the
core side's outstanding flag never set) is proved to change no output (`make mutant-formal
MUTANT_FORMAL_PATCH=tests/mutants/17_outstanding.patch`); and two in the bridge's link-up are caught
by the stress simulation at 909 ps, which the sign-off bench cannot do, as it never resets one
domain within a few cycles of the other. Of the top's six, one (an open-frame byte of lane 8 at
offset 2) is unreachable (`tests/mutants/8_open_offset.py`), three are proved to change no output
(`make mutant-equiv` with `tests/mutants/20_clamp.patch` and `102_entry_valid.patch`, and the
bridge's `req_addr` mutant by `make mutant-formal bridge-formal`), one is caught by the stress
simulation at 909 ps, and one, `new_recover` of tile 2's lane stream inverted at stage 6, is open:
no case sends tile 2 a recovery frame of 12 to 15 bytes whose FCS starts in its first word. A frame
added to tile 2 of the `recover` case kills it in a bench built with the mutation, and is left for
the next change of the cases, as it would change the bench after both sign-off runs ([verification
plan](doc/verification.rst), section Mutants).

The hold margin of every repair and ECO step is stated with its reason ([specification](doc/spec.rst),
section Hold margins). Flat timing's port paths now keep +7.5 ps of hold, above the tile's own
+6.4 ps; a larger ingress margin at the top was tried and cost the `rx` inputs their setup. DRC of
the top runs on 404 of its 2,016 windows, as the command draws them. Known weaknesses are listed
with their reasons in [doc/verification.rst](doc/verification.rst).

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
equivalence proof of the placed tile against the RTL, and the early constraint checks of both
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
