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

![Routed and filled top level of run clean-6, the layout of release 1.3 (scripts/layout_image.py on the top's final GDS): SRAM rows at the west end, six tiles to the east, metal fill over the whole die](runs/fill_top.png)

## Status

The installed `signoff` command is the project's sign-off tool; only its
SIGNOFF PASS counts as signed off. Release 1.5 (below) is the latest
release: the layouts of run dev-8, built by `make top-fill` from commit
472d5a8, then each level's sign-off, its `--release` run and the own
checks one by one in the same checkout (`runs/antenna_1.rst`, section 5;
it is not a clean-clone `make signoff` in one invocation, see "Open
items"). The following table gives each target against release 1.4 (run
clean-7, 5e82598, `runs/clean_build_7.rst`) and release 1.5; release 1.3's
figures stand in `runs/clean_build_6.rst`.

- Release 1.4: tile SIGNOFF PASS (30 checks, `--release` PASS); top
  SIGNOFF PASS (31 checks, `--release` PASS), and every own check of
  `make signoff` passed. Rebuilt from its flow inputs (run base-8), its top
  fails the own antenna check of release 1.5 on five SRAM input nets
  (cumulative ratio 205.5 to 248.0 against 200). `make views` failed its
  slack comparison at the top, on hold through a tile output (hand-off
  +0.060 ns against sign-off's +0.077 ns at fast), which stands in
  `signoff/pending` and in section "Open items".
- Release 1.5: tile SIGNOFF PASS (30 checks, `--release` PASS; release
  1.4's tile, its databases equal to base-8's byte for byte); top SIGNOFF PASS (30 checks with the
  record check not applicable in its `--record` run; `--release` PASS with 31 checks, the record check among them against the recorded figures), and
  every own check passed, `check-antenna` with no item at either level.
  `make views` then failed its slack comparison at the top on hold, as in
  release 1.4 (hand-off +0.064 ns against sign-off's +0.074 ns at fast;
  `signoff/pending`).

## Targets and measured results

"Sign-off" figures come from the `signoff` command on the extracted layout,
"own" figures from the project's checks in `scripts/` on the sign-off
netlists and extraction. Sign-off's extraction reads no fill, so its timing
and the own timing checks are of the layout without its fill; the row
"Timing with fill" gives the fill's measured effect beside them. Every
release 1.4 figure is from run clean-7 (5e82598), and every release 1.5
figure from run dev-8 (472d5a8), unless the row says otherwise.

| Target | Limit | Release 1.4 (clean-7, 5e82598) | Release 1.5 (dev-8, 472d5a8) |
|---|---|---|---|
| Sustained rate, 180-position model, 1,024-residue batches | at least 85% | 99.42% (sign-off bench, both levels) | 99.42% (sign-off bench, both levels) |
| Workload power at 117.5 MHz, typical corner, top with six tiles | at most 58.2 mW | 48.01 mW (sign-off), tile 5.858 mW | 48.01 mW (sign-off), tile 5.858 mW |
| Placed cells over both levels, spares beside | at most 135,000 | 133,608 (6 x 20,050 + 13,308) (own); spares 1,340 beside (6 x 200 + 140) | 133,601 (6 x 20,050 + 13,301) (own); spares 1,340 beside (6 x 200 + 140); antenna diodes beside (6 x 954 + 3,376) |
| Setup, slow corner, 8.51 ns, tile | slack >= 0 | +0.178 ns (sign-off, unfilled) | +0.178 ns (sign-off, unfilled; the tile of release 1.4) |
| Hold, every corner, tile | slack >= 0 | +0.063 ns (sign-off, fast, unfilled) | +0.063 ns (sign-off, fast, unfilled) |
| Setup, slow corner, top | slack >= 0 | +0.474 ns (sign-off, unfilled) | +0.550 ns (sign-off, unfilled) |
| Hold, every corner, top | slack >= 0 | +0.077 ns (sign-off, fast, unfilled; +0.060 ns with the hand-off views, see "Open items") | +0.074 ns (sign-off, fast, unfilled) |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.507 ns (func slow), hold +0.068 ns (func and shift fast) (own, unfilled; platform Liberty) | setup +0.580 ns (func slow), hold +0.072 ns (func and shift fast) (own, unfilled; platform Liberty) |
| Timing with fill (grounded, an upper bound): tile, top and flat | slack >= 0 at every level, mode and corner | met: tile setup +0.168, hold +0.061 ns; top setup +0.366, hold +0.102 ns; flat setup +0.352, hold +0.093 ns; typical corner and shift mode too (own, `check-fill-timing`) | met: tile setup +0.168, hold +0.061 ns; top setup +0.380, hold +0.087 ns; flat setup +0.328, hold +0.087 ns; typical corner and shift mode too (own, `check-fill-timing`) |
| Clock insertion delay, block-wide | at most 5.1 ns | 4.943 ns slow, 5.029 ns with grounded fill (own) | 4.968 ns slow, 5.058 ns with grounded fill (own) |
| Skew over all register clock pins of both levels | 0.7 ns | 0.441 ns slow, 0.252 ns fast; 0.369 and 0.219 ns with grounded fill (own) | 0.416 ns slow, 0.245 ns fast; 0.339 and 0.211 ns with grounded fill (own) |
| Skew over the six tile clock taps | 0.1 ns | 0.023 ns slow; 0.021 ns with grounded fill (own) | 0.023 ns slow; 0.021 ns with grounded fill (own) |
| Skew inside a tile | 0.3 ns | 0.223 ns slow; 0.233 ns with grounded fill (own) | 0.223 ns slow; 0.233 ns with grounded fill (own) |
| Skew inside the top | 0.45 ns (re-derived in release 1.2) | 0.441 ns slow, 0.252 ns fast; 0.336 and 0.219 ns with grounded fill (own) | 0.416 ns slow, 0.245 ns fast; 0.313 and 0.211 ns with grounded fill (own) |
| Top mean against the tiles' mean | within 0.1 ns | 0.040 ns slow, 0.019 ns fast; 0.047 and 0.010 ns with grounded fill (own) | 0.037 ns slow, 0.018 ns fast; 0.042 and 0.008 ns with grounded fill (own) |
| Clock-pin slew, typical corner | at most 150 ps | pass at both levels (sign-off clocks) | pass at both levels (sign-off clocks) |
| Hold buffers | under 8% of cell area | tile 1.78%, top 5.21% (own) | tile 1.78%, top 5.12% (own) |
| Static IR drop per level (3% shared), top fed only at its strap ends | 1.5% | tile 0.046% (VDD) and 0.035% (VSS), top 0.273% (VDD) and 0.291% (VSS) (sign-off) | tile 0.046% (VDD) and 0.035% (VSS), top 0.273% (VDD) and 0.291% (VSS) (sign-off) |
| Density, every layer that the kit's rules judge, global and in windows | the kit's rules | clean at both levels (sign-off `drc` with the density deck); lowest margins tile Metal2 35.54% and TopMetal2 25.56% against 35% and 25%, highest die Metal5 55.23% against 60% | clean at both levels (sign-off `drc` with the density deck); lowest margins tile Metal2 35.54% and TopMetal2 25.56% against 35% and 25%, highest die Metal5 55.13% against 60% |
| Spare cells | about 1% of each level's logic cells, a group within reach of every logic cell | tile 20 groups, 200 cells, every logic cell within 167.1 um of a group; top 14 groups, 140 cells, within 363.9 um (own, `check-spares`) | tile 20 groups, 200 cells, every logic cell within 167.1 um of a group; top 14 groups, 140 cells, within 363.9 um (own, `check-spares`) |
| Tile utilization (outline fixed from 58%) | 58% | 55.9% placed (own) | 55.9% placed (own) |
| Top region utilization (outline fixed from 53%) | 53% | 52.4% placed (own) | 52.4% placed (own) |
| Channels between tiles | at most 20 um, crossings within 2 um of the width | 10.08 um, worst crossing 10.92 um (own) | 10.08 um, worst crossing 10.92 um (own) |
| Every shape, fill included, inside the abstract's outline | both levels | pass, 37 and 48 layers (own, `check-outline`; the views stopped before their own outline check) | pass, 37 and 48 layers (own, `check-outline`) |
| DRC and LVS | clean | clean at both levels, DRC with the density deck (sign-off) | clean at both levels, DRC with the density deck (sign-off) |
| Routing check with the fill in the database | no short, no open | clean at both levels (sign-off `routing`) | clean at both levels (sign-off `routing`) |
| Die area, tile and top (outlines at RTL freeze) | at most 543,250 and 6,405,200 um2 | 543,240 and 6,405,148 um2 (sign-off; outlines unchanged) | 543,240 and 6,405,148 um2 (sign-off; outlines unchanged) |
| Hand-off views repeat sign-off | every slack of each level, mode and corner | **missed at the top**: tile within 0.1 ps; top hold +0.0604 against +0.0773 ns (fast) and +0.3221 against +0.2791 ns (slow), setup within 0.1 ps (`make views`) | **missed at the top**: tile within 2 ps; top hold +0.0639 against +0.0737 ns (fast) and +0.3209 against +0.2848 ns (slow), setup within 0.1 ps (`make views`, run dev-8, 07:10 to 07:16) |
| Mutants, top, all modules | 26 of 30 | 26 of 30 (sign-off; pass) | 26 of 30 (sign-off; pass) |
| Sequential equivalence of the release 1.2 clock gating against release 1.1 | each gated unit decided | RTL unchanged since release 1.3; `make formal` passed again, 19 runs (working checkout at 29a55e9, same RTL and proofs as 5e82598) | RTL unchanged since release 1.3; not run again |
| Antenna ratio in the GDS, a diode or driver counting only from the metal that joins it | 200 metal, 20 via (technology LEF, cumulative) | **missed at the top**: five SRAM input nets at 205.5 to 248.0 (own, run base-8, acca1e4, the layouts of release 1.4 rebuilt) | no item at either level (own, `check-antenna`) |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top PASS | tile PASS, `--release` PASS; top PASS, `--release` PASS (31 checks) |

The logic-cell figure of the sign-off (`all_levels_cells`, cells without
buffers and ties) was 106,084 in releases 1.2, 1.3 and 1.4,
against the estimate of about 111,000 made from synthesis. The placed
count adds clock buffers, repair and hold buffers, ties and scan, and
leaves out fill, decap, antenna diodes and spare cells.

## Release 1.5

Release 1.5 protects every SRAM input against the antenna faults that the
layout of release 1.4 carried in its GDS and that sign-off's antenna check
cannot see: in release 1.4 five nets into SRAM address inputs stood at
cumulative ratios of 205.5 to 248.0 against the limit of 200, measured on
the GDS with the SRAMs' own metal and gates, a diode or driver counting only
from the metal that joins it (run base-8, `runs/antenna_1.rst`). Its
layouts are those of run dev-8, built from commit 472d5a8: the tile's flow
is release 1.4's, and the tile and the top's placement and clock tree
equal byte for byte those of release 1.4 as run base-8 rebuilt them; the
top then places 3,363 diodes after
its clock tree. The following table gives the verdict of each level on the
databases of run dev-8, each run in a folder of its own
(`runs/dev8_signoff.txt`).

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vsa_tile` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `vsa_top` | SIGNOFF PASS, 30 checks, record not applicable (`--record`) | SIGNOFF PASS, 31 checks |

The changes of release 1.5:

- Diodes at the hardened blocks' pins (`flow/top/antenna.tcl`,
  `flow/common/diodes.tcl`): after the clock tree and before global
  routing, the top places a diode beside each of the 2,568 SRAM input pins,
  tied pins included (9.1 um from the pin at the median, 22.4 um at most,
  outside the keep-out ring across from the pin's Metal2 escape), beside
  each of the 449 gates that a tile or SRAM output drives (73 in release
  1.4, at the tiles' outputs only), and at its own ports: beside each of
  its 123 input pins and the 223 gates and drivers of its ports. Each
  diode takes the free sites nearest to its point, so no placed cell or
  clock buffer moves. With the router's repair the top holds 3,376 diodes
  (161 in release 1.4); the tile keeps its 954.
- Own check `check-antenna` (`scripts/antenna_strict.py`) in `make
  signoff`: a copy, made at run time, of the kit's KLayout antenna deck in
  which a layer counts only while no diffusion is joined to the gate
  through that layer and the ones below it, and every net is held to the
  limits without a diode (200 metal, 20 via), on each level's final GDS
  with the SRAMs and tiles inside. It fails on release 1.4's top (five
  nets) and passes release 1.5 at both levels. `make test` runs its
  self-test on three generated layouts (`make antenna-selftest`), of which
  two must fail, one of those passing the kit's own deck.
- The tile is unchanged. A tile with a diode beside each input pin (run
  dev-6) signed off at both levels, but moved the top's clock tree past
  the top's share of skew (0.533 ns against 0.45 ns); section "Open
  items" and `runs/antenna_1.rst` give the figures.

![Window of 40 x 24 um below the pin edge of u_loader.g_bank[0]'s SRAM in run dev-8 (scripts/layout_image.py; Activ, Metal1 to Metal3, Via1 and cell outlines): the SRAM's edge at the top, the 5 um keep-out ring with the Metal2 pin escapes below it, then the row of diodes; the red box marks the diode of A_ADDR[5], the pin whose net stood at 248.0 against 200 in release 1.4](runs/antenna_sram_pin.png)

## Release 1.4

Release 1.4 signs off the filled macro with every own check of `make
signoff` passing, though its hand-off views miss the top's hold by 17 ps
(section "Open items"): the tile's outputs are launched by registers beside their pins, the tile flow
limits transitions so that fill costs little, the clock figures are
measured with fill and met, and the top's lone SRAM read path is fixed
(run record `runs/fill_2.rst`, release run `runs/clean_build_7.rst`). Its
layouts are those of run clean-7, built from commit 5e82598. The following
table gives the verdict of each level on the databases of run clean-7,
each run in a folder of its own (`runs/clean7_signoff.txt`).

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vsa_tile` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `vsa_top` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

The changes of release 1.4:

- Tile outputs at their pins (VSA Specification, section 8.3): every net
  between a clocked tile output's launching register and its pin keeps
  within 300 um of the pin. The broadcast registers, which stood in a band
  at the west side and drove the east-edge outputs across the tile, stand
  by their pins; loads of a launch net beyond 150 um hang on a branch
  buffer beside the register; each scan chain ends on the flip-flop
  nearest its scan output with a local output net. The floorplan check
  holds the rule and fails on the release 1.3 tile (238 of 386 outputs).
- Transition limit in the tile flow: 0.75 ns at the slow corner, in the
  flow's merged mode only, so that repair upsizes drive-1 cells on long
  nets, where grounded fill cost one path 0.31 ns (run dev-1).
- Clock figures with fill: `check-fill-timing` runs the own clock checks
  on the flat extraction unfilled and with grounded fill, at slow and
  fast, and times the flat netlist at the typical corner too. The top's
  fill keeps 1.5 um beside clock wires on every signal layer, and the top's
  tree aims its mean 0.044 ns after the tiles' at slow (0.014 ns at fast),
  half of what grounded fill moves the tiles later.
- The top's SRAM capture registers stand in front of their SRAM pins: the
  fold read `u_fold.read_data[15]` stood 452 um away behind two buffers
  and set the top's worst setup (+0.121 ns in release 1.3).
- The top's Metal5 fill keeps 1.0 um between squares, since the faster
  tile keeps less fill clear and the die's Metal5 reached 60.24% against
  60% (run dev-2).
- The flat own checks read the platform's Liberty, as sign-off does (they
  read the kit's newer revision before), and the tile's abstract states
  the fill keep-out as the top's does.

![South-west corner of a tile of run clean-7, 130 x 110 um (scripts/layout_image.py; runs/fill_1.rst, section 7): Metal3 wires (solid) and Metal3 fill (hatched squares between them), Activ of the cells, Activ fill along the edges, TopMetal2 fill in the lowest row; the red box holds spare group spare_g00, which the narrower west band moved 9 um west of its place in release 1.3](runs/fill_tile_corner.png)

Density by layer, from sign-off's DRC with the kit's density deck on the
final GDS of each level (run clean-7; the whole die for the top, the
tiles' and SRAMs' shapes included). No window of the deck's local rules
fails at either level.

| Layer | Tile, 1.3 | Tile, 1.4 | Top, 1.3 | Top, 1.4 | Rule (min to max) |
|---|---|---|---|---|---|
| Activ | 36.36% | 36.18% | 37.23% | 37.14% | 35 to 55% |
| GatPoly | 21.88% | 21.87% | 24.01% | 24.02% | at least 15% |
| Metal1 | 45.86% | 45.99% | 44.26% | 44.34% | 35 to 60% |
| Metal2 | 35.91% | 35.54% | 41.59% | 40.80% | 35 to 60% |
| Metal3 | 37.25% | 37.33% | 41.04% | 40.13% | 35 to 60% |
| Metal4 | 36.21% | 45.89% | 45.80% | 50.70% | 35 to 60% |
| Metal5 | 37.90% | 53.33% | 52.44% | 55.23% | 35 to 60% |
| TopMetal1 | 45.17% | 45.17% | 44.81% | 44.81% | 25 to 70% |
| TopMetal2 | 25.56% | 25.56% | 57.83% | 57.83% | 25 to 70% |

The tile's Metal4 and Metal5 rose because fewer nets of the faster tile
keep fill clear; the top's Metal5 fill keeps 1.0 um between squares for
that reason (`runs/fill_2.rst`, section 8).

Timing with fill (`check-fill-timing`, run clean-7): worst slack of each
level, unfilled as sign-off times it and with every fill shape grounded,
an upper bound on the fill's capacitance (VSA Specification, section 9.8).
The check also times each level and the flat netlist at the typical
corner and in shift mode, and all of them pass.

| Level | Check | Release 1.3, unfilled | Release 1.3, grounded | Release 1.4, unfilled | Release 1.4, grounded |
|---|---|---|---|---|---|
| Tile | setup, func slow | +0.0059 ns | -0.0208 ns | +0.1784 ns | +0.1676 ns |
| Tile | hold, func fast | +0.0656 ns | +0.0710 ns | +0.0630 ns | +0.0608 ns |
| Top | setup, func slow | +0.1214 ns | +0.2733 ns | +0.4743 ns | +0.3663 ns |
| Top | hold, func fast | +0.0711 ns | +0.1015 ns | +0.0773 ns | +0.1024 ns |
| Flat | setup, func slow | +0.0882 ns | +0.2402 ns | +0.5072 ns | +0.3517 ns |
| Flat | hold, fast (func and shift) | +0.0521 ns | +0.0580 ns | +0.0684 ns | +0.0929 ns |

The release 1.3 flat figures read the kit's Liberty, the release 1.4 ones
the platform's, as sign-off does. Release 1.3's top and flat setup gained
0.15 ns with grounded fill because a 2 mm clock leaf net took most of the
fill's capacitance and delayed the capture clock of the worst path
(`runs/fill_2.rst`, section 5); in release 1.4 the fill costs setup, as it
should.

Clock figures on the flat extraction of both levels (`check-fill-timing`,
run clean-7), at the slow corner with the fast corner in brackets:

| Figure | Limit | Unfilled | Grounded fill |
|---|---|---|---|
| Insertion delay, block-wide | 5.1 ns | 4.943 (2.045) ns | 5.029 (2.062) ns |
| Skew over all register clock pins | 0.7 ns | 0.441 (0.252) ns | 0.369 (0.219) ns |
| Skew over the six tile taps | 0.1 ns | 0.023 (0.012) ns | 0.021 (0.012) ns |
| Skew inside a tile | 0.3 ns | 0.223 (0.084) ns | 0.233 (0.084) ns |
| Skew inside the top | 0.45 ns | 0.441 (0.252) ns | 0.336 (0.219) ns |
| Top mean against the tiles' mean | 0.1 ns | 0.040 (0.019) ns | 0.047 (0.010) ns |

On the release 1.3 layouts grounded fill took the insertion delay to
5.269 ns and the distance between the means to 0.136 ns, both over their
limits; release 1.3 did not measure them with fill.

Workload power by group (sign-off, typical corner):

| Group | Release 1.3 (clean-6) | Release 1.4 (clean-7) |
|---|---|---|
| Tile, clock network | 1.928 mW | 1.900 mW |
| Tile, sequential | 2.687 mW | 2.671 mW |
| Tile, combinational | 1.224 mW | 1.287 mW |
| Tile, total | 5.839 mW | 5.858 mW |
| Top, clock network | 5.10 mW | 4.82 mW |
| Top, sequential | 4.72 mW | 4.73 mW |
| Top, combinational | 0.81 mW | 0.74 mW |
| Macros: six tiles and ten SRAMs | 37.60 mW | 37.71 mW |
| Whole block | 48.23 mW | 48.01 mW |

The top's decap cells (81,758 in clean-7) are physical cells outside the
netlist that sign-off's power reads; their leakage, 0.063 mW for 81,527
cells in release 1.3, was not measured again.

## Release 1.3

Release 1.3 makes the macro ready to place on a die: both levels carry
metal and Activ fill and are signed off with the kit's density rules, the
fill's effect on timing is measured (covered by the slack at the top and
in the flat timing, but not at two of the tile's outputs), both levels
carry spare
cells for metal-only changes, and the clock gating of release 1.2 is
proved against release 1.1 (run records `runs/fill_1.rst`,
`runs/spares_1.rst`, `runs/formal_gating_1.rst`, release run
`runs/clean_build_6.rst`). Its layouts are those of run clean-6, built from
commit f4747b0. The following table gives the verdict of each level
on the databases of run clean-6, each run in a folder of its own
(`runs/clean6_signoff.txt`).

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vsa_tile` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `vsa_top` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

The changes of release 1.3:

- Fill (`flow/fill`, VSA Specification, section 9.7): a stage after routing
  at each level puts metal fill on Metal1 to TopMetal2 into the database,
  where sign-off's routing check traces it for shorts, and Activ fill into
  the GDS alone. Fill keeps the rule's spacing of 0.42 um from other metal,
  and more round the nets of slow paths and, at the top, round the clock
  nets. The tile fills TopMetal2 in rows between the top's straps, 5 um
  from each, and its abstract obstructs only those rows. At the top, fill cells give way to
  decap cells where no signal Metal1 crosses them, for the die-wide Activ
  rule.
- Timing with fill: sign-off's extraction reads no fill (its SPEF of the
  filled tile equals that of the unfilled one), so sign-off's timing is of
  the unfilled layout. The own check `check-fill-timing` measures the
  difference with the fill grounded, an upper bound, at both levels and
  flat (table below); it fails at two of the tile's outputs (section "Open
  items").
- Spare cells (`flow/common/spares.tcl`, VSA Specification, section 9.6):
  groups of NAND, NOR, inverter, AOI21, OAI21, 2:1 mux, a scan flip-flop on
  the level's clock and tie cells, placed after global placement, inputs
  tied and `dont_touch`; `make check-spares` lists them and fails on a
  missing group.
- `make formal` proves the release 1.2 gating equal to release 1.1 in all
  six gated units by induction (VSA Specification, section 8.7).

Density by layer, from sign-off's DRC with the kit's density deck on the
final GDS of each level (run clean-6; the whole die for the top, the
tiles' and SRAMs' shapes included). No window of the deck's local rules
fails at either level.

| Layer | Tile | Top, whole die | Rule (min to max) |
|---|---|---|---|
| Activ | 36.36% | 37.23% | 35 to 55% |
| GatPoly | 21.88% | 24.01% | at least 15% |
| Metal1 | 45.86% | 44.26% | 35 to 60% |
| Metal2 | 35.91% | 41.59% | 35 to 60% |
| Metal3 | 37.25% | 41.04% | 35 to 60% |
| Metal4 | 36.21% | 45.80% | 35 to 60% |
| Metal5 | 37.90% | 52.44% | 35 to 60% |
| TopMetal1 | 45.17% | 44.81% | 25 to 70% |
| TopMetal2 | 25.56% | 57.83% | 25 to 70% |

Timing with fill (`check-fill-timing`, run clean-6): worst slack of each
level, unfilled as sign-off times it and with every fill shape grounded,
an upper bound on the fill's capacitance (VSA Specification, section 9.8).

| Level | Check | Unfilled (sign-off) | Grounded fill | Change |
|---|---|---|---|---|
| Tile | setup, func slow | +0.0059 ns | -0.0208 ns | -0.0266 ns |
| Tile | hold, func fast | +0.0656 ns | +0.0710 ns | +0.0054 ns |
| Top | setup, func slow | +0.1214 ns | +0.2733 ns | +0.1519 ns |
| Top | hold, func fast | +0.0711 ns | +0.1015 ns | +0.0304 ns |
| Flat | setup, func slow | +0.0882 ns | +0.2402 ns | +0.1520 ns |
| Flat | hold, fast (func and shift) | +0.0521 ns | +0.0580 ns | +0.0059 ns |

The tile misses with grounded fill at two clocked outputs, against the
tile's own output budget; the whole paths through those outputs meet with
fill in the flat timing (section "Open items"). The top's worst setup and
the flat worst setup are 0.15 ns better with grounded fill than without;
the clock nets keep fill off, and the endpoint-by-endpoint cause of the
gain was not traced, so no margin is taken from it.

Spare cells by level and cell (`make check-spares`, run clean-6). Every
group holds one each of `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_inv_1`,
`sg13g2_a21oi_1`, `sg13g2_o21ai_1`, `sg13g2_mux2_1`, `sg13g2_sdfrbpq_1`,
`sg13g2_tiehi` and two `sg13g2_tielo`. The spare flip-flops hang on leaf
nets of `clk` after the clock tree (ungated leaves in the tile), with
their data, scan and reset inputs tied. Their clock pins draw 100.5 uW a
tile and 19.3 uW at the top, 0.62 mW over the whole block, and the
clock network that reaches them moved the skew inside a tile from 0.193 to
0.235 ns and inside the top within its share (`runs/spares_1.rst`).

| Level | Groups | Cells a group | Cells | Logic cells of the level | Reach (x plus y) |
|---|---|---|---|---|---|
| Tile (each of six) | 20 | 10 | 200 | 16,352 | every logic cell within 176.3 um (200 um set) |
| Top | 14 | 10 | 140 | 7,972 | every logic cell within 369.0 um (400 um set) |
| Whole block | 134 | | 1,340 | 106,084 | |

Workload power by level and group (sign-off, typical corner):

| Group | Release 1.2 (clean-4) | Release 1.3 (clean-6) |
|---|---|---|
| Tile, clock network | 1.854 mW | 1.928 mW |
| Tile, sequential | 2.586 mW | 2.687 mW |
| Tile, combinational | 1.217 mW | 1.224 mW |
| Tile, total | 5.657 mW | 5.839 mW |
| Six tiles | 33.94 mW | 35.03 mW |
| Top, clock network | 5.24 mW | 5.10 mW |
| Top, sequential | 4.72 mW | 4.72 mW |
| Top, combinational | 0.71 mW | 0.81 mW |
| Ten SRAMs | 2.57 mW | 2.57 mW |
| Whole block | 47.18 mW | 48.23 mW |

The tile's power rose 0.18 mW from release 1.2: 0.10 mW for the clock
pins of its 20 spare flip-flops, and 0.08 mW in the clock network that
reaches them and in repair that differs (`runs/spares_1.rst`). Fill adds
no power in sign-off's figures, whose extraction reads no fill. The top's
81,527 decap cells (78,737 `sg13g2_decap_8` and 2,790 `sg13g2_decap_4`)
are physical cells outside the netlist that sign-off's power reads; their
Liberty leakage at the typical corner adds 0.063 mW, which takes the whole
block to 48.29 mW against 58.2 mW.

## Release 1.2

Release 1.2 recovers power and placed cells at the same frequency,
outline, function and testbench (run records `runs/power_1.rst` and
`runs/power_2.rst`, release run `runs/clean_build_4.rst`). Its layouts are
those of run clean-4, built from commit 941a03d; the commits after 941a03d
change documents, run records, the CI script's environment defaults
and `signoff/pending` (its one row removed, since nothing fails under
it), and no input of a flow stage or of a sign-off check's verdict. The
following table gives the verdict of each level on the databases of run clean-4, each run in a
folder of its own (`runs/clean4_signoff.txt`).

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `vsa_tile` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `vsa_top` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Run clean-4 took 1 h 13 min for `make signoff CORES=14` and 4 min for
`make views`, on a machine faster than that of release 1.1 (3 h 10 min on
eight cores). Every sign-off figure of the tile equals run tile-r17's, and
every one of the top equals run top-r20's.

The changes of release 1.2:

- Clock trees sized by level: `sg13g2_buf_4` leaves and `sg13g2_buf_8`
  branches in place of `sg13g2_buf_16` on every level, no dummy loads, and a
  leaf balance after the tree (VSA Specification, section 8.4).
- Clock gating throughout the top: 18 more gates, 44 in all, hold 2,544 of
  the top's 3,329 flip-flops (VSA Specification, section 8.6), with the cycle
  behaviour unchanged.
- Tie cells shared by up to eight nearby pins at both levels
  (`flow/common/ties.tcl`).
- The top's scan bands are chained clock branch by clock branch, so that
  few shift paths join two branches; with a hold uncertainty of 0.10 ns more
  at the flip-flops whose scan input crosses branches, this took the top's
  hold cells from 2,037 (run top-r17) to 1,046 (run clean-4;
  `runs/power_2.rst`).
- The hand-off Liberty views give VDD and VSS as `pg_pin` supplies, and
  `make views` fails on a view that lists them as signal pins.
- The top's skew shares are re-derived from the block-wide 0.7 ns (VSA
  Specification, section 8.4): 0.45 ns inside the top and 0.1 ns between
  the top's mean and the tiles' mean, in place of 0.2 ns and 0.2 ns. With
  clock gating throughout the top, every gated branch is padded to the
  latest group's mean and the groups keep a spread around it; release 1.1's
  share of 0.2 ns inside the top is not met (0.382 ns at the slow corner in
  run clean-4). The block-wide skew and insertion delay limits are
  unchanged and met.

Workload power by level and group (sign-off, typical corner; the tile's
groups and the top's are the sign-off's clock, sequential and
combinational figures of each level, and the SRAMs are the top's macro
power less the six tiles):

| Group | Release 1.1 (clean-3) | Release 1.2 (clean-4) |
|---|---|---|
| Tile, clock network | 4.78 mW | 1.85 mW |
| Tile, sequential | 2.61 mW | 2.59 mW |
| Tile, combinational | 1.23 mW | 1.22 mW |
| Tile, total | 8.61 mW | 5.66 mW |
| Six tiles | 51.67 mW | 33.94 mW |
| Top, clock network | 13.38 mW | 5.24 mW |
| Top, sequential | 9.40 mW | 4.72 mW |
| Top, combinational | 0.59 mW | 0.71 mW |
| Ten SRAMs | 2.57 mW | 2.57 mW |
| Whole block | 77.59 mW | 47.18 mW |

## Open items

Release 1.5: both levels are signed off (SIGNOFF PASS) and every own check
passes, `check-antenna` among them. `signoff/pending` holds one row, the
hand-off views' slack comparison, measured again on release 1.5. The following
items are open or weak, each with its reason.

- **Tile input pins carry no diode at the pin.** The tile keeps release
  1.4's diodes, one beside the gate that each input reaches (its port
  buffer) and one beside each output's driver; the nearest diode on the
  net of an input lies 20.1 um from its pin at the median and 285 um at
  most (`res_code_in[3]`). The own antenna check finds no item in the
  tile's GDS nor in the top's, which holds the tiles and the wires between
  them. A tile with a diode fixed beside each of its 388 input pins was
  built and signed off at the tile (run dev-6: setup +0.253 ns, hold
  +0.058 ns, 6.053 mW); its top passed sign-off and the antenna check, but
  the top's clock tree, built over the changed tile views, spread the top's
  registers 0.533 ns at slow against the top's share of 0.45 ns, so
  release 1.5 does not carry it (`runs/antenna_1.rst`, sections 3 and 4).
  The slot search's procedures for diodes fixed at placement
  (`diodes::reserve`, `diodes::reserve_input_pins`) stay in
  `flow/common/diodes.tcl` from that run; neither level calls them.
- **Release 1.5 is not a clean-clone run in one invocation.** Its layouts
  were built by `make top-fill` in a checkout of 472d5a8 whose build folder
  held run base-8's tile (release 1.4's inputs): the tile's synthesis was
  reused and every later stage of both levels ran again. Each level's
  sign-off, `--release` run and the own checks then ran one by one in that
  checkout (`runs/antenna_1.rst`, section 5). The tile's placed, clock-tree
  and final databases equal base-8's byte for byte, as do the top's placed
  and clock-tree databases, so the flow repeated release 1.4 up to the new
  diodes.
- **The hand-off views do not repeat the top's hold (missed, one
  attempt).** On release 1.5 (run dev-8) `make views` gives the top hold +0.0639 ns at fast and +0.3209 ns at slow against sign-off's +0.0737 and +0.2848 ns, with the tile's views unchanged. On release 1.4 `make views` read the top alone with the handed-off views and
  gets hold +0.0604 ns at fast and +0.3221 ns at slow against sign-off's
  +0.0773 and +0.2791 ns, on the path `u_tile_0/ret_data_out[1]` into
  `boundary_ret_data[1]` (`runs/clean_build_7.rst`, section 6). The tile
  views that the top's flow and sign-off read are written from the tile
  flow's extraction at nominal capacitance for every corner; the hand-off
  writes the tile's Liberty from an extraction with sign-off's corner
  scaling (0.88 at fast, 1.12 at slow), whose clock-to-output at that pin
  is 14 ps shorter at fast. The top's sign-off is therefore about 17 ps
  optimistic on hold through tile outputs at fast; the own flat timing,
  which reads the tile's netlist with sign-off's scaled extraction, gives
  +0.068 ns. One attempt is recorded (`runs/fill_2.rst`, section 10):
  with the tile's views written from the hand-off's extraction (7fd84d8)
  the top rebuilt over them (run dev-5) repeats every slack in the
  hand-off within 0.1 ps, hold +0.079 ns at fast, but its registers spread
  0.451 ns at slow against the top's share of 0.45 ns. The change is
  reverted at the head (763960e) until the top's spread has margin. The
  item is the row `make-views` of `signoff/pending`.
- **Branch buffers instead of duplicated registers.** The broadcast
  registers that launch tile outputs also feed the parameter registers of
  all six elements. Duplicating the 232 of them would add 1,392
  flip-flops over the six tiles, with their clock leaves and scan, where
  release 1.3 left 500 cells under the limit of 135,000 (release 1.4
  leaves 1,392). A branch buffer beside each register carries the far
  loads instead, which keeps them off the launch net as a duplicate would
  (`runs/fill_2.rst`, section 2.3); the RTL is unchanged.
- **Thin margins, and a clock tree that moves with the tile.** The top's
  register spread is 0.416 ns at slow against its share of 0.45 ns
  (0.441 ns in release 1.4, whose placement and clock tree release 1.5
  keeps; the new diodes' wires moved it); the top's hold is +0.074 ns at
  sign-off, and +0.060 ns with release 1.4's hand-off views; the tile's
  Metal2 is at 35.54% and its TopMetal2 at 25.56% against 35% and 25%. The
  clock balance lands the top's mean 0.037 ns after the tiles' unfilled at
  slow, in a window of about 0.11 ns; the shift that it assumes from
  placement to routing is the mean of earlier runs, and runs dev-1 to
  dev-4 put it between +0.177 and +0.246 ns at slow. The top's gate
  padding aims at the latest gated group's estimated mean, so a tile change
  that moves one group's estimate moves the whole tree: run dev-6's tile
  took the top to 0.533 ns (`runs/antenna_1.rst`, section 3).
- **The recorded figures are of two runs.** `runs/signoff.csv`, against
  which sign-off's record check compares, holds run dev-2's figures of the
  tile (release 1.4's tile, which release 1.5 keeps; its figures repeat
  them to the last digit) and run dev-8's of the top, written by the top's
  `--record` run.
- **The top's mutant draw follows the speed of the machine.** It passed
  again (26 of 30). The draw follows the RTL and is the same as in run
  top-r17 (4e8f119): survivors 1, 15, 25 and 27, with 9 and 28 set aside
  by the sign-off's rule. Mutant 0 (`u_feeder.ready_q` never reset)
  decides the verdict: the sign-off proves each survivor equivalent under
  a fixed limit of 20 s of CPU (`runs/mutants_2.rst`); in top-r17 that
  proof stopped at the limit and the draw was 25 of 30 (83.3%, bar 85%).
  On a machine too slow for that proof the top's sign-off, and the mutant
  step of `make test`, fail on this item; it would then go back into
  `signoff/pending` as a `tool:` row. Survivor 1, bit 1 of `side_sum` in
  the positive clamp of `best_match`, is the bit that `make formal` proves
  equivalent on `vsa_pe` (`runs/mutants_formal_1.rst`). The three other
  survivors are argued from the RTL to change no output from any legal
  input (`runs/mutants_1.rst`); none of the three is proved.
- **Sequential equivalence leaves out power-up values and scan.** The
  gating proofs of `make formal` start both designs from reset, with the
  registers that have no reset at zero in both, and hold scan enable low.
  Read from the RTL, the loader's `par_data` of the two releases can
  differ before the first read after power-up, in a broadcast of inactive
  positions, since the gated capture keeps its power-up value where
  release 1.1 copied the SRAM output in every cycle. With scan enable high
  every gate is open, and the units load in cycles where release 1.1 held
  (`runs/formal_gating_1.rst`, section "Not covered").
- **No own check compares the top's straps with the plan.** In release
  1.3 the top's grid generator cut a VDD strap short of the tiles, and only
  sign-off's `ir` check showed it (run rec-6).
- **The bench holds the register reset by the former minimum.** The
  bench, a file under the sign-off's lock, holds `reg_rst_n` low for the
  greater of 4 `reg_clk` and 3 `clk` cycles, where the VSA Specification,
  section 6.3, now gives 4 `reg_clk` and 5 `clk` cycles. At the bench's
  clocks (8.51 ns and 20 ns) both give 80 ns; they differ only for `clk`
  periods above 16 ns, which no bench run uses.
- **Decap leakage not measured again.** The top's 81,758 decap cells lie
  outside the netlist that sign-off's power reads; release 1.3 measured
  0.063 mW for 81,527 of them.

Weaknesses kept from release 1.2:

- Hold at the fast corner is thin at the top: +0.074 ns at sign-off and
  +0.072 ns in the flat timing (release 1.5), against the flow's repair margin of
  0.13 ns. The flow's estimate reads the gate pads' skew more kindly than
  the extracted layout, which the branch-crossing hold uncertainty of
  `flow/top/post_cts.tcl` only partly covers.
- Hold repair puts the delay for the short paths from `hit_ready` ahead of
  the long paths into the hit data registers (`runs/power_2.rst`, sections
  4 and 5); the flow counts 0.5 ns more setup uncertainty there so that the
  delay stays small, which is a rule for this port, not a general one.
- Sizing for power was tried once (run tile-t1, `runs/power_3.rst`) and not
  adopted; the power goal is met without it.
- The top's register spread meets the re-derived share of 0.45 ns (0.416
  ns in release 1.5) but not release 1.1's 0.2 ns.

The hand-off points that remain open are listed in the VSA Integration
Notes, section 10: the kit has nominal extraction rules only (the kit's
min/max spread is given as a sensitivity), the abstracts' antenna data
carry no partial metal areas, and the timing with fill is measured by the
project's own check, not by sign-off's extraction.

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
folder and run the following commands. Release 1.5 was not rebuilt in one
invocation: its layouts took 1 h 21 min (`make top-fill`, the tile's
synthesis reused), the top's sign-off 52 min and the own antenna check
31 min, on a machine that other runs shared (`runs/antenna_1.rst`,
section 5). For release 1.4 the first took
1 h 38 min on 14 cores, on a machine that other runs shared, and ended
with exit status 0; the second took 4 min and ended with exit status 2 at
the top's slack comparison (run clean-7, section "Open items"). Release 1.3
took 1 h 56 min and 5 min (run clean-6), release 1.2 1 h 13 min and 4 min
(run clean-4). The flows pin their own thread counts (six for the tile,
eight for the top), so `CORES` changes the sign-off's and the views'
parallelism but not the layouts.

    make signoff CORES=14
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
| `flow/` | OpenROAD-flow-scripts settings and hook scripts by level, the fill stage of both levels (`flow/fill`) and the hand-off views (`flow/handoff`) |
| `scripts/` | the project's own checks, the outline derivation and the pin-order generator |
| `tests/formal/` | module-level proofs of two mutants and of the clock gating against release 1.1 (`make formal`) |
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
| `make test` | the continuous-integration checks: model tests; the antenna check's self-test (`make antenna-selftest`); lock, design, bench, coverage and mutants; the early sign-off of the top's netlist; the tile through placement with its floorplan and scan check and its early sign-off. `.ci/run` calls it with `CORES=15`; at ab5d7cf it passed in 7 min 16 s from a clean clone with an empty HOME and a stripped environment, the mutant draw and the antenna self-test among its checks |
| `make tile-final`, `make top-final` | a level to GDS (`make tile-views` adds the tile's ECO, its fill and its views; `make top-fill` the top's fill) |
| `make views` | the hand-off views of both levels in `build/handoff` (GDS, abstract LEF with antenna areas, netlist, and per corner SPEF, Liberty of modes func and shift, and stand-alone SDC), each level then read alone in plain OpenSTA against its sign-off report, and every shape checked inside the outline |
| `make pin-tables` | the Pin order documents from the hand-off abstracts |
| `make formal` | the proofs of `tests/formal`: two mutants, and the six gated units of release 1.2 against release 1.1 with a failing gate-enable mutant for each (19 runs, 185 s on three threads; needs commit 164aef7 in the clone) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks (`scripts/checks.mk`) |
| `make checks` | the project's own checks on the signed-off databases, four side by side (`CHECK_JOBS`): four-state outputs, scan shift, flat timing, clock tree, hold area, channels, floorplans, cell count, outline, `check-spares` (every spare cell by name, group and place in `build/scripts/spares/LEVEL.txt`; fails on a missing group) `check-fill-timing` (each level and the flat timing at the slow, typical and fast corners, unfilled and with grounded fill, and the clock checks of the flat extraction both ways) and `check-antenna` (each level's final GDS with the kit's antenna deck, a diode or driver counting only from the metal that joins it; about half an hour for the top on `ANTENNA_THREADS` threads); `check-floorplans` holds each clocked tile output within 300 um of its launching register |
| `klayout -zz ... -r scripts/layout_image.py` | the layout pictures of `runs/` from a final GDS (command lines in `runs/fill_1.rst`) |
| `$PYTHON_EXE scripts/edge_distances.py GDS TOPCELL DEF` | the distance from each edge of the outline to the nearest shape of each layer (VSA Integration Notes, section 2.3) |
