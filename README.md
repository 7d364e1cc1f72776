# VSA: profile-HMM Viterbi systolic array

The VSA scores protein database residues against a profile hidden Markov
model of up to 512 positions with the Viterbi recurrences, and reports every
sequence that scores at or above a threshold. It is a two-level hard macro
on IHP SG13G2 at 117.5 MHz: six hardened tiles of six processing elements
(`vsa_tile`) in a row, and a top level (`vsa_top`) with the residue feeder,
the parameter loader, the fold buffer, the scoring unit, the register port
and ten SRAMs. Longer models run in folds of 36 positions. The
specification is `doc/spec.rst`, the ports and registers `doc/interface.rst`.

![Routed top level (run top-r9): SRAM rows at the west end, six tiles to the east](runs/top_route_2.png)

## Status

The tile is **signed off**: its whole sign-off run ends in SIGNOFF PASS
(run tile-r11, 28 checks). The top is **not signed off**: its whole
sign-off run (run top-r10) passes 29 checks, DRC, LVS, timing in both
modes at every corner and the tile's level check among them, and leaves
one item open, the mutant draw over the whole design (24 of 30 caught
against 85%; the six survivors are listed with their reasons in
`signoff/pending`). The RTL is frozen at e88f33d and the outline is fixed
from the placed areas (7,149.72 x 895.86 um, 6.405 mm2). `runs/` records
each run with its cause and fix; every open item stands in
`signoff/pending` with its figure.

## Targets and measured results

Each figure names the run and the commit that gave it. "Sign-off" figures
come from the `signoff` command on the extracted layout, "flow" figures
from the flow's own timer, "own" figures from the project's checks in
`scripts/` on the sign-off netlists and extraction.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, 180-position model, 1,024-residue batches | at least 85% | 99.42% | bench, 5f61616 |
| Setup at the slow corner, 8.51 ns, tile | slack >= 0 | +0.015 ns (sign-off) | tile-r11, a5bf5fc |
| Hold, tile, every corner | slack >= 0 | +0.075 ns (sign-off, fast) | tile-r11, a5bf5fc |
| Setup at the slow corner, top | slack >= 0 | +0.688 ns (sign-off) | top-r10, fd59dbb |
| Hold, top, every corner | slack >= 0 | +0.038 ns (sign-off, fast) | top-r10, fd59dbb |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.150 ns, hold +0.034 ns (own, func fast) | top-r10, fd59dbb |
| Tile utilization | 58% | 58.0% | tile-r11, a5bf5fc |
| Top region utilization | 53% | 52.9% (placed) | top-r9/r10, a5bf5fc |
| Channels between tiles | at most 20 um | 10.08 um, crossings within 0.84 um of it (own) | top-r10, fd59dbb |
| Clock insertion delay, block-wide | at most 5.1 ns | 4.867 ns slow, latest register (own) | top-r10, fd59dbb |
| Skew over all register clock pins of both levels | 0.7 ns | 0.388 ns slow, 0.169 fast (own) | top-r10, fd59dbb |
| Skew over the six tile clock taps | 0.1 ns | 0.058 ns slow (own) | top-r10, fd59dbb |
| Skew inside a tile | 0.3 ns | 0.255 ns slow, u_tile_5 (own) | top-r10, fd59dbb |
| Skew inside the top | 0.2 ns | 0.180 ns slow (own) | top-r10, fd59dbb |
| Top mean against the tiles' mean | within 0.2 ns | +0.156 ns slow, +0.068 fast (own) | top-r10, fd59dbb |
| Hold buffers | under 8% of cell area | tile 2.67%, top 2.43% (own) | tile-r11 a5bf5fc, top-r10 fd59dbb |
| Static IR drop per level | 1.5% | tile 0.08%, top 0.09% (sign-off) | tile-r11 a5bf5fc, top-r10 fd59dbb |
| DRC and LVS | clean | clean at both levels (sign-off) | tile-r11 a5bf5fc, top-r10 fd59dbb |
| Die area (outline at RTL freeze; proposed as a goal, not yet in the limits) | 6,405,200 um2 | 6.40515e+06 um2 (sign-off figure, 7,149.72 x 895.86 um) | top-r10, fd59dbb |
| Power, workload at 117.5 MHz | - | top 77.9 mW with six tiles of 8.61 mW (sign-off) | top-r10, fd59dbb |
| Cells per tile at synthesis | 16,500 estimate | 17,568 | 955399a |
| Cells at the top at synthesis | 12,000 estimate | 8,766 | top-r10, fd59dbb |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top OPEN (mutant draw 80%, bar 85%) | tile-r11, top-r10 |

The top's figures come from run top-r10, whose flow ran in a build folder
of its own (`build/top_r10`) with the committed scripts of fd59dbb; its
sign-off was run with `-D top_results=...` on that folder.
`make signoff` runs the same stage targets from a clean checkout in one
chain; in this pass the chain was run from a clean clone through the
tile's ECO and views (layouts and netlists identical to the signed-off runs, `runs/clean_build_1.rst`), not through the top's sign-off.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | self-checking testbench, model-generated cases with their generator, planted faults |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by level, switched by mode (func, shift, and the flow's merged mode) |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts by level |
| `scripts/` | the project's own checks and the outline derivation |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the `signoff` command installed on the machine, which is
its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). Build results go to `build/`, which may
be a link to a cache folder; a stage reruns only when its inputs' content
changes.

## Commands

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks: model tests; lock, design, bench, coverage and mutants; the early sign-off of the top's netlist; the tile through placement with its floorplan and scan check and its early sign-off |
| `make tile-final`, `make top-final` | a level to GDS (`make tile-views` adds the tile's ECO and its views) |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
