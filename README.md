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
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

Figures come from commit `4274678`: the tile from its whole sign-off run (`signoff run
signoff/posm_tile.toml`, verdict FAIL on the items listed in `signoff/pending`), the top from the
flow's own reports. Neither level is signed off.

| Target | Limit | Tile | Top |
|---|---|---|---|
| Setup slack, SS, func / capture / shift | >= 0 | +38 / +38 / +50 ps (sign-off) | -16.1 ps func (flow, SS) |
| Hold slack, worst of SS and FF, all modes | >= 0 | +4.3 ps (sign-off) | -12.1 ps (flow, SS) |
| Throughput (bench) | >= 100% | 100% | 100% |
| Longest latency (bench) | <= 24 cycles | | 24 cycles |
| Static IR drop, functional | <= 0.6% tile, 1.8% top | 0.36% (sign-off) | not run |
| Static IR drop, shift | same | not run | not run |
| Utilization, routed tile | 52% | 52.9% (sign-off) | |
| Tile aspect | <= 1.3 | 1.00 | |
| Channels between tiles | <= 10 um | | 7.83 um (flow settings) |
| Cells | 50,000 / 32,000 | 42,457 synthesized | about 18,000 of its own |
| SLVT share | <= 28% | 5.8% (flow) | |
| Hold buffers | < 8% of cell area | 3.6% (flow) | |
| DRC, LVS | clean | pass (sign-off) | not run |
| Coverage, mutants | 90%, 85% / 70% | 99.3% lines, 98.3% branches, 30/30, 20/20 | |

Closed: the function checks of both levels (bench, coverage, mutants), and on the tile every
sign-off check but `sdc`, `exceptions` and `record`. Open, with figures, in
[signoff/pending](signoff/pending): the tile's port budget entries and exception reasons, the
whole top (routed with no router violation, timing not yet met, no sign-off run), the shift IR
variant, the equivalence proof of the placed tile (inconclusive), and the early checks. The RTL is
not frozen yet. `NUM_SLOTS` is 4, the allowed value nearest 25,000 cells; the tile has 42,457
cells, far above that estimate, so its core is 123.9 um square instead of 95 um.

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
levels. Other entry points:

| Target | What it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model in `model/` |
| `make tile-final tile-abstract` | tile from RTL to GDS, LEF and Liberty in `build/tile/final/` |
| `make top-final` | top from RTL to GDS with the eight tiles |
| `make capture-sim shift-sim xcheck` | capture pulses, scan shift through every chain, four-state reset |
| `make targets` | utilization, aspect, SLVT share, hold buffers and channels of the routed layouts |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the scripts above |

Run records and the table of runs are in [runs/](runs/runs.rst). Open items stand in
[signoff/pending](signoff/pending).
