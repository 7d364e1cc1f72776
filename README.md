# VSA: profile-HMM Viterbi systolic array

The VSA scores protein database residues against a profile hidden Markov
model of up to 512 positions with the Viterbi recurrences, and reports every
sequence that scores at or above a threshold. It is a two-level hard macro
on IHP SG13G2 at 117.5 MHz. Six hardened tiles of six processing elements
(`vsa_tile`) run east in one row, and the top level (`vsa_top`) holds the
residue feeder, the parameter loader, the fold buffer, the scoring unit, the
register port and ten SRAMs at the west end. Longer models run in folds of
36 positions. The VSA Specification, the VSA Interface and the VSA
Integration Notes in `doc/` describe the design, its ports and its use on a
chip.

![Routed top level of run clean-2 (make -f flow/top/Makefile.inc top-image): SRAM rows at the west end, six tiles to the east](runs/top_route_clean_2.png)

## Status

The installed `signoff` command is the project's sign-off tool; only its
SIGNOFF PASS counts as signed off. The figures below come from run clean-2,
one `make signoff` from a clean clone of 535441b with an empty build folder
(`runs/clean_build_2.rst`). Its layouts are byte for byte those of runs
tile-r11 and top-r10.

- The tile is **signed off**: SIGNOFF PASS, 30 checks, with the outline
  goal in; the release run (`--release`) also passes.
- The top is **not signed off**: SIGNOFF OPEN, 30 checks passed with the outline goal in, and one item open, the mutant draw over all modules (24 of 30 caught against 26). The release run fails on that item alone.
- Every open item stands in `signoff/pending` with its figure and reason.

## Targets and measured results

"Sign-off" figures come from the `signoff` command on the extracted layout,
"own" figures from the project's checks in `scripts/` on the sign-off
netlists and extraction. Every figure is from run clean-2 at 535441b
unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, 180-position model, 1,024-residue batches | at least 85% | 99.42% (sign-off bench) | clean-2, 535441b |
| Setup, slow corner, 8.51 ns, tile | slack >= 0 | +0.015 ns (sign-off) | clean-2, 535441b |
| Hold, every corner, tile | slack >= 0 | +0.075 ns (sign-off, fast) | clean-2, 535441b |
| Setup, slow corner, top | slack >= 0 | +0.688 ns (sign-off) | clean-2, 535441b |
| Hold, every corner, top | slack >= 0 | +0.038 ns (sign-off, fast) | clean-2, 535441b |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.150 ns (func slow), hold +0.034 ns (func and shift fast) (own) | clean-2, 535441b |
| Tile utilization | 58% | 58.0% placed (own) | clean-2, 535441b |
| Top region utilization | 53% | 52.9% placed (own) | clean-2, 535441b |
| Channels between tiles | at most 20 um, crossings within 2 um of the width | 10.08 um, worst crossing 10.92 um (own) | clean-2, 535441b |
| Clock insertion delay, block-wide | at most 5.1 ns | 4.867 ns slow, latest register (own) | clean-2, 535441b |
| Skew over all register clock pins of both levels | 0.7 ns | 0.388 ns slow, 0.169 ns fast (own) | clean-2, 535441b |
| Skew over the six tile clock taps | 0.1 ns | 0.058 ns slow (own) | clean-2, 535441b |
| Skew inside a tile | 0.3 ns | 0.255 ns slow, u_tile_5 (own) | clean-2, 535441b |
| Skew inside the top | 0.2 ns | 0.180 ns slow (own) | clean-2, 535441b |
| Top mean against the tiles' mean | within 0.2 ns | +0.156 ns slow, +0.068 ns fast (own) | clean-2, 535441b |
| Hold buffers | under 8% of cell area | tile 2.69%, top 2.43% (own, ECO'd tile) | clean-2 checks rerun, 83230fe |
| Static IR drop per level (3% shared) | 1.5% | tile 0.091%, top 0.092% (sign-off) | clean-2, 535441b |
| DRC and LVS | clean | clean at both levels (sign-off) | clean-2, 535441b |
| Die area, tile (outline at RTL freeze) | at most 543,250 um2 | 543,240 um2, 616.80 x 880.74 um (sign-off) | clean-2, 535441b |
| Die area, top (outline at RTL freeze) | at most 6,405,200 um2 | 6,405,148 um2, 7,149.72 x 895.86 um (sign-off) | clean-2, 535441b |
| Power, workload at 117.5 MHz | none | top 77.9 mW with six tiles of 8.61 mW (sign-off, typical) | clean-2, 535441b |
| Placed cells, whole block | about 111,000 (estimate) | 151,126 (6 x 22,293 + 17,368) (own, ECO'd tile) | clean-2 checks rerun, 83230fe |
| Mutants, top, all modules | 26 of 30 | 24 of 30 (sign-off; open, see below) | clean-2, 535441b |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top OPEN | clean-2, 535441b |

The placed-cell figure counts standard cells without fill, decap and
antenna diodes, after clock tree, repair, hold buffers and scan. It is
above the estimate, which was made from synthesis (about 16,500 cells a
tile before scan and repair).

## Open items

The top's one open item is its mutant draw over all modules, 24 of 30
caught against a bar of 26. Three attempts are recorded. No legal input
exposes any of the six survivors (`runs/mutants_1.rst`). More patience
settles none, since the sign-off's proof of each survivor stops at 20 s of
CPU at every setting (`runs/mutants_2.rst`). Module-level proofs show
survivor 1 equivalent and survivor 9 invisible at the loader's outputs,
under three input rules argued from the RTL, and at every tile output
(`make formal`, `runs/mutants_formal_1.rst`). Without those two, 24 of 28
are caught (85.7%), so the row in `signoff/pending` is a `tool:` row. The
four other survivors stay counted.

The hand-off views carry further open points, listed in the VSA Integration
Notes, section 10: the tile's worst setup path reads -3.7 ps on the
hand-off's scaled slow parasitics (sign-off +15 ps), the GDS holds no metal
fill, the abstracts carry no antenna values, the layout reaches 0.63 um past
the outline, and the supply straps need feeding at both ends.

## Release 1.0

Release 1.0 is commit bd5b1e6. Its layouts are those of run clean-2
(535441b); the commits between change no input of a flow stage. The
following table gives the verdict of each level on those databases.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vsa_tile` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `vsa_top` | SIGNOFF OPEN, 30 checks pass, mutants open | SIGNOFF FAIL on the mutant item alone, 30 checks pass |

The open item is the one row of `signoff/pending`, the top's mutant draw
(24 of 30 caught against 26), with the three attempts given above. The
hand-off points in the VSA Integration Notes, section 10, stay open too.

To rebuild and hand off from a clean checkout, link `build/` to an empty
folder and run the following commands. The first takes about three hours
on eight cores, and the second about ten minutes once the layouts exist.

    make signoff CORES=8
    make views CORES=8

`make views` writes the hand-off views to `build/handoff` and reads each
level alone in plain OpenSTA. `make pin-tables` regenerates the Pin order
documents from the same abstracts.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | self-checking testbench, model-generated cases with their generator, planted faults |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by level, switched by mode (func, shift, and the flow's merged mode) |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts by level, and the hand-off views (`flow/handoff`) |
| `scripts/` | the project's own checks, the outline derivation and the pin-order generator |
| `tests/formal/` | module-level proofs of two mutants (`make formal`) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, pin order, design review |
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
| `make views` | the hand-off views of both levels in `build/handoff` (GDS, abstract LEF, netlist, and per corner SPEF, Liberty and stand-alone SDC), each level then read alone in plain OpenSTA |
| `make pin-tables` | the Pin order documents from the hand-off abstracts |
| `make formal` | the module-level proofs of `tests/formal` (about 15 minutes) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`scripts/checks.mk`) |
