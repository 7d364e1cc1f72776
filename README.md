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

![Routed top level of run top-r12, the layout of release 1.1 (make -f flow/top/Makefile.inc top-image): SRAM rows at the west end, six tiles to the east](runs/top_route_3.png)

## Status

The installed `signoff` command is the project's sign-off tool; only its
SIGNOFF PASS counts as signed off. Release 1.1 (below) is the latest
release. The main branch carries the work towards release 1.2 (section
"Release 1.2 work"), whose clean-checkout run is still to be made. The
following table gives each target against release 1.1 (run clean-3, one
`make signoff` from a clean clone at 87b2483, `runs/clean_build_3.rst`) and
against the level runs of the main branch: tile-r17 and top-r17 at 4e8f119
(`runs/power_1.rst`).

- Release 1.1: tile SIGNOFF PASS (30 checks, `--release` PASS); top SIGNOFF
  OPEN on one item, the mutant draw over all modules (24 of 30 caught
  against 26), `--release` FAIL on that item alone.
- Main branch: tile SIGNOFF PASS (run tile-r17, 29 checks); top SIGNOFF OPEN
  (run top-r17, 29 checks pass), open only on the mutant draw (25 of 30
  against 26, on its `tool:` row). Two own checks fail at the top, the
  register skew share and the hold-buffer area (section "Open items").

## Targets and measured results

"Sign-off" figures come from the `signoff` command on the extracted layout,
"own" figures from the project's checks in `scripts/` on the sign-off
netlists and extraction.

| Target | Limit | Release 1.1 (clean-3, 87b2483) | Main branch (4e8f119) |
|---|---|---|---|
| Sustained rate, 180-position model, 1,024-residue batches | at least 85% | 99.42% (sign-off bench) | 99.42% (sign-off bench, both levels) |
| Workload power at 117.5 MHz, typical corner, top with six tiles | at most 58.2 mW | 77.59 mW (sign-off), tile 8.61 mW | 47.10 mW (sign-off power: the top's own cells and SRAMs 13.15 mW, six tiles of 5.657 mW) |
| Placed cells over both levels | at most 135,000 | 151,119 (6 x 22,293 + 17,361) (own) | 134,885 (6 x 20,074 + 14,441) (own) |
| Setup, slow corner, 8.51 ns, tile | slack >= 0 | +0.015 ns (sign-off) | +0.051 ns (sign-off, tile-r17) |
| Hold, every corner, tile | slack >= 0 | +0.075 ns (sign-off, fast) | +0.084 ns (sign-off, tile-r17) |
| Setup, slow corner, top | slack >= 0 | +0.395 ns (sign-off) | +0.191 ns (sign-off, top-r17) |
| Hold, every corner, top | slack >= 0 | +0.041 ns (sign-off, fast) | +0.048 ns (sign-off, fast, top-r17) |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.150 ns (func slow), hold +0.018 ns (own) | setup +0.017 ns (func slow), hold +0.027 ns (func and shift fast) (own) |
| Clock insertion delay, block-wide | at most 5.1 ns | 4.842 ns slow (own) | 4.883 ns slow (own) |
| Skew over all register clock pins of both levels | 0.7 ns | 0.327 ns slow, 0.140 ns fast (own) | 0.464 ns slow, 0.237 ns fast (own) |
| Skew over the six tile clock taps | 0.1 ns | 0.037 ns slow (own) | 0.023 ns slow (own) |
| Skew inside a tile | 0.3 ns | 0.255 ns slow (own) | 0.193 ns slow (own) |
| Skew inside the top | 0.2 ns | 0.200 ns slow (own) | **0.413 ns slow, 0.226 ns fast, over the share** (own; open) |
| Top mean against the tiles' mean | within 0.2 ns | +0.104 ns slow, +0.032 ns fast (own) | 0.076 ns slow (own) |
| Clock-pin slew, typical corner | at most 150 ps | pass (sign-off clocks) | pass at both levels (sign-off clocks) |
| Hold buffers | under 8% of cell area | tile 2.69%, top 2.33% (own) | tile 2.76%, **top 9.81%, over** (own; open) |
| Static IR drop per level (3% shared), top fed only at its strap ends | 1.5% | tile 0.091%, top 0.400% (VDD) and 0.438% (VSS) (sign-off) | tile 0.043%, top 0.30% (VDD) and 0.31% (VSS) (sign-off) |
| Tile utilization (outline fixed from 58%) | 58% | 58.0% placed (own) | 55.2% placed (own) |
| Top region utilization (outline fixed from 53%) | 53% | 53.5% placed (own) | 52.3% placed (own) |
| Channels between tiles | at most 20 um, crossings within 2 um of the width | 10.08 um, worst crossing 10.92 um (own) | 10.08 um, worst crossing 10.92 um (own) |
| Every shape inside the abstract's outline | both levels | pass (own, `check-outline` and `make views`) | pass, 29 and 40 layers (own, `check-outline`) |
| DRC and LVS | clean | clean at both levels (sign-off) | clean at both levels (sign-off) |
| Die area, tile and top (outlines at RTL freeze) | at most 543,250 and 6,405,200 um2 | 543,240 and 6,405,148 um2 (sign-off) | unchanged outlines |
| Hand-off views repeat sign-off | every slack of each level, mode and corner | within 0.1 ps (`make views`) | not run |
| Mutants, top, all modules | 26 of 30 | 24 of 30 (sign-off; open) | 25 of 30 (sign-off; open, `tool:` row) |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top OPEN | tile PASS (tile-r17); top OPEN, 29 checks pass, mutants open (top-r17) |

The logic-cell figure of the sign-off (`all_levels_cells`, cells without
buffers and ties) was 106,259 in release 1.1 against the estimate of about
111,000 made from synthesis. The placed count adds clock buffers, repair and
hold buffers, ties and scan, and leaves out fill, decap and antenna diodes.

## Release 1.2 work

The main branch carries the changes for release 1.2, which recovers power
and placed cells at the same frequency, outline, function and testbench
(`runs/power_1.rst`). Release 1.2 itself is the clean-checkout run still to
be made; until then the figures of the main branch come from the level runs
named in the table below.

- Clock trees sized by level: `sg13g2_buf_4` leaves and `sg13g2_buf_8`
  branches in place of `sg13g2_buf_16` on every level, no dummy loads, and a
  leaf balance after the tree (VSA Specification, section 8.4).
- Clock gating throughout the top: 18 more gates, 44 in all, hold 2,544 of
  the top's 3,329 flip-flops (VSA Specification, section 8.6), with the cycle
  behaviour unchanged.
- Tie cells shared by up to eight nearby pins at both levels
  (`flow/common/ties.tcl`).
- The hand-off Liberty views give VDD and VSS as `pg_pin` supplies, and
  `make views` fails on a view that lists them as signal pins.

## Open items

On the main branch two targets that release 1.1 met are now missed at the
top, both caused by the clock gates' branches. The top's registers spread
0.413 ns at the slow corner against the top's share of 0.2 ns (the
block-wide skew holds at 0.464 ns against 0.7 ns), and the top's hold
buffers take 9.81% of its cell area against 8%. Every gated group is
delayed to the latest group's mean by buffer stages, and how the added hold
cells divide between the SRAM inputs and the paths between groups is not
yet analysed (`runs/power_1.rst`, section 3). They are the next step
towards release 1.2, together with `make views` on the new layouts.

The top's mutant draw over all modules stays open. The draw follows the
RTL, so the clock gating drew a new sample on the main branch: 25 of 30
caught against a bar of 26 (release 1.1: 24 of 30). The sign-off's proof
of each survivor stops at 20 s of CPU at every patience
(`runs/mutants_2.rst`) and leaves survivor 1, a bit of the positive-clamp
compare, undecided; `make formal` proves a bit of that compare equivalent
on `vsa_pe` (`runs/mutants_formal_1.rst`), though not this draw's bit.
Without it, 25 of 29 are caught (86.2%), so the row in `signoff/pending` is
a `tool:` row. The four other survivors are argued from the RTL to change
no output from any legal input (`runs/mutants_1.rst` for three of them);
none of the four is proved.

The hand-off points that remain open are listed in the VSA Integration
Notes, section 10: the GDS holds no metal fill and no density check was
run, the kit has nominal extraction rules only (the kit's min/max spread is
given as a sensitivity), and the abstracts' antenna data carry no partial
metal areas.

## Release 1.1

Release 1.1 is commit 164aef7 (its README section); its layouts are those of
run clean-3 (87b2483), and the commits after 87b2483 change no input of a
flow stage. It brings every shape inside the outline (two instances may
abut), sizes the top's supply straps for a chip that feeds them at both
ends and signs off the drop with the supply held only there, writes antenna
areas into both abstracts, and builds hand-off views that repeat every
sign-off slack, with shift-mode Liberty. The following table gives the
verdict of each level on the databases of run clean-3.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vsa_tile` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `vsa_top` | SIGNOFF OPEN, 30 checks pass, mutants open | SIGNOFF FAIL on the mutant item alone, 30 checks pass |

The open items are the one row of `signoff/pending`, the top's mutant draw
(24 of 30 caught against 26), and the hand-off points above.

## Release 1.0

Release 1.0 is commit bd5b1e6, with the layouts of run clean-2 (535441b):
tile SIGNOFF PASS (and PASS with `--release`), top SIGNOFF OPEN on the
mutant draw (FAIL with `--release` on that item alone). Its top reached
0.63 um past its outline and had its supply held ideal along the whole
length of its straps; release 1.1 replaces it.

## Rebuilding

To rebuild and hand off from a clean checkout, link `build/` to an empty
folder and run the following commands. The first takes about three and a
half hours on eight cores, and the second about ten minutes once the
layouts and sign-off reports exist.

    make signoff CORES=8
    make views CORES=8

`make views` writes the hand-off views to `build/handoff`, reads each
level alone in plain OpenSTA and compares every slack with the level's
sign-off report, so it follows `make signoff`. `make pin-tables`
regenerates the Pin order documents from the same abstracts.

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
| `make views` | the hand-off views of both levels in `build/handoff` (GDS, abstract LEF with antenna areas, netlist, and per corner SPEF, Liberty of modes func and shift, and stand-alone SDC), each level then read alone in plain OpenSTA against its sign-off report, and every shape checked inside the outline |
| `make pin-tables` | the Pin order documents from the hand-off abstracts |
| `make formal` | the module-level proofs of `tests/formal` (about 15 minutes) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`scripts/checks.mk`) |
