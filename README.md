# Basketry-FEQ

Basketry-FEQ is the front-end correction partition of one channel of a
coherent receiver. Every core cycle it takes 16 samples of each of the four
tributaries (XI, XQ, YI, YQ) from the gearbox, filters them through a 4x4
real MIMO FIR of three taps, and passes 16 corrected samples per tributary
to the dispersion equalizer. Its 48 coefficients adapt by block LMS from the
error that the equalizer returns. It is built on ASAP7 at a 1.0 GHz core
clock as 16 copies of the hardened tile `feq_tile` under the top `feq_top`,
which holds sample distribution, the coefficient store, a regressor history
in three `fakeram7_256x32` SRAMs, the gradient engine and an AHB-Lite
register bank on a 400 MHz fabric clock. Release 1.2 is a 1.125 GHz
grade of the same design, and release 1.3 arms its saturation guard from
reset by a metal-only change of the grade's top. Release 1.4 repairs the
register access of both delivered tops, each by an ECO of its layout.

![The top's floorplan: tiles, SRAMs, strips and the registers of each group of the plan, pins and bump points (release run)](runs/feq_top_floorplan.png)

The routed top of the same run is in `runs/feq_top.png`, and the routed
tile in `runs/feq_tile.png`.

## Release 1.0

Release 1.0 is commit 88d3859 on `main`. From a clean clone of it, with an
empty build folder, `make signoff SIGNOFF_ARGS=--record` built both levels
from the RTL to GDS, gave SIGNOFF PASS at both levels, passed every one
of the project's own checks and gathered both levels' hand-off files, ending in
`signoff: PASS` after 72 minutes; its record is `runs/release_1.rst`. The
release note is `doc/release.rst`, and the integration notes are
`doc/integration.rst`. The release 1.1 run rebuilt release 1.0 with the
same GDS and figures.

## Release 1.1, the saturation guard

Release 1.1 is commit 509c9f0 on `main`. It adds a saturation guard
(specification, section Saturation guard) as an ECO of the routed release
1.0 top. The released RTL, benches, model, cases, constraints and layout
scripts stay as they are, and `eco/guard/` holds the change as patches
that make applies to a copy under `build/eco/guard/src`, with the ECO
script that edits the routed 1.0 top (`make guard-layout`). Its sign-off
configuration is `signoff/feq_top_guard.toml`. The ECO added 18 cells
(estimate 24, goal at most 48), moved none, removed 24 fillers and
rerouted 44 nets below M8. From a clean clone of 509c9f0, with an empty
build folder, `make signoff` rebuilt release 1.0, built the ECO, gave
SIGNOFF PASS at the tile (28 checks), the 1.0 top (30) and the ECO top
(31), passed every project check on the 1.0 layouts and on the ECO layout
and gathered the hand-off of all three, ending in `signoff: PASS` after
132 minutes. Its record is `runs/release_1_1.rst`, and the release note
is `doc/release.rst`. Release 1.0 and release 1.1 are both signed off;
the top of release 1.1 is the ECO top, on release 1.0's tile. Two later
clean runs, of d5421d0 and 170ea9e, passed in the same way with
byte-equal GDS files and the same figures.

## Release 1.2, the 1.125 GHz grade

Release 1.2 is commit 1b7f015 on `main`: release 1.1's function and RTL
laid out again at a core period of 888 ps (1.125 GHz, 18 GS/s per
tributary), as a drop-in for release 1.1: the same outlines, pins, pin
order and bumps at both levels (specification, section Speed grade of
1.125 GHz; physical plan, section Release 1.2). `make GRADE=1125
DESIGN=feq_tile|feq_top ...` builds a level's grade into
`build/feq_tile_1125` or `build/feq_top_1125` from its own settings
(`flow/feq_*/grade_1125.mk`, `constraints/feq_*_1125*.sdc`), and its
configurations are `signoff/feq_tile_1125.toml` (`feq_tile-1125`) and
`signoff/feq_top_1125.toml` (`feq_top-1125`). The grade adds LVT, RVT and
SLVT cells (SLVT 8.1% of the tile's cells, 18.1% of the top's), spare
cells (80 in the tile, 420 at the top in three groups), P5 held in the
east strip by a placement region, and a last repair of the top on the
routed design, which gives the one clock gate fed from a core input port
(the error gate, from `err_valid`) its SLVT flavour. The grade top's bench
is release 1.1's with the grade's one bench change,
`eco/grade/bench_888.patch`, which the specification's limits hold: it
calibrates the delay of a timed write at every phase of the fabric clock
in the core cycle, which release 1.1's bench does only at the two phases
that 1.0 ns gives (`tb/README.rst`). Releases 1.0 and 1.1 build as
before.

From a clean clone of 1b7f015 in its own working tree, with an empty
build folder, `make signoff SIGNOFF_ARGS=--record` built all five levels
from their sources (release 1.0's tile and top, release 1.1's ECO top,
the grade tile and the grade top), gave SIGNOFF PASS at each of them
(feq_tile 27 checks, feq_top 29, feq_top-guard 30, feq_tile-1125 27,
feq_top-1125 29), passed every project check and bad-input task,
`check-grade` in full, and gathered the hand-offs of all five levels,
ending in `signoff: PASS` after 201 minutes (15:07:54 to 18:28:22 UTC on
25 December 2026). The GDS files of all five levels are byte-equal to
those of the clean run of aac0be8, and the released ones (release 1.0's
tile and top, release 1.1's ECO top) to those of the clean run of
170ea9e. The run wrote `runs/signoff.csv`; only the grade top's three new
bench figures were added. On that run's build the sign-off command with
`--release` (nothing may stay open, the record compared) gave SIGNOFF PASS
at the grade tile (28 checks) and the grade top (30). A CI rehearsal of
the same commit from a fresh clone (`.ci/run`) passed in 1,191 s.

The commits after 1b7f015 change documents, the run table and
`runs/signoff.csv` (the rows that this run wrote) only.

The grade's layout pictures are `runs/feq_top_1125.png` (the top's
floorplan with P5's region and the spare groups, drawn from aeb886f's
layout, whose GDS the release run rebuilt byte-equal) and
`runs/feq_tile_1125.png` (the tile with its register families and spare
group, unchanged since ef25789).

At release 1.2, releases 1.0, 1.1 and 1.2 were signed off. Its release record is
`runs/release_1_2.rst`, the release note `doc/release.rst`, and the grade's
hand-off and integration figures are in `doc/integration.rst`, section
Release 1.2.

## Release 1.3, the guard armed from reset

Release 1.3 is commit 377bfa8 on `main`. It arms the saturation guard from
reset (specification, section Guard armed from reset): `CTRL` reads 0x8
after a core reset, a `CTRL` write with bit 3 clear disarms the guard and
ends a trip, and a write of 0x2 while tripped is refused. It is a
metal-only ECO of the grade top of release 1.2 at 888 ps: `eco/armed/`
holds the change as patches to a copy of the grade top's sources
(`build/eco/armed/src`) and the ECO script, which rewires five spare cells
of the south group and reroutes the 16 nets whose pins change on M1 to M4,
holding every other net's wiring (`make armed-layout`; physical plan,
section Release 1.3). No cell is added, removed, moved or resized, and M5
to M9 with every via above M4 are the grade top's. Its configuration is
`signoff/feq_top_armed.toml` (`feq_top-armed`), with the grade top's
locked limits, a [frozen] table on the grade top's final DEF and goals of
0 cells added, removed, moved and resized and at most 32 nets rerouted
(twice the estimate of 16).

From a clean clone of 377bfa8 with an empty build folder, `make signoff
SIGNOFF_ARGS=--record` built all six levels from their sources, gave
SIGNOFF PASS at each (feq_tile 27 checks, feq_top 29, feq_top-guard 30, feq_tile-1125 27, feq_top-1125 29, feq_top-armed 30), passed every project check and bad-input
task and gathered the six hand-offs, ending in `signoff: PASS` after
158 minutes (21:29:11 to 00:06:44 UTC, 25 and 26 December 2026). It runs
release 1.0 with its release 1.1 ECO and the grade with its release 1.3 ECO
as two chains side by side. The GDS files of the five earlier levels are
byte-equal to the release 1.2 run's. A CI rehearsal of 377bfa8 from a
fresh clone (`.ci/run`) passed in 1,456 s, beside the clean run. On that
run's build the sign-off command with `--release` (nothing may stay open,
the record compared) gave SIGNOFF PASS at `feq_top-armed` (31 checks,
record 20 of 20), and a CI rehearsal of 59e82e8 passed in 1,129 s.

The ECO's picture is `runs/feq_top_armed.png`: the five spares in use and
the rewired nets in the south strip. Releases 1.0, 1.1, 1.2 and 1.3 are
signed off. The record is `runs/release_1_3.rst`, the release note
`doc/release.rst`, and the hand-off manifest and the notes for firmware are
in `doc/integration.rst`, section Release 1.3.

The commits after 377bfa8 change documents and `runs/` (the run record,
the run table and the rows of `runs/signoff.csv` that the run wrote), and
add one measurement outside `make signoff`: `make armed-paths`
(`eco/armed/paths.tcl`, from 4d04553), which times the ECO's changed paths
in both modes at SS, TT and FF, with its reporting procedures shared with
the grade's port reference script in `checks/measure.tcl` (548c1b9; the
port reference gives the same lines as before). From a8b58ec,
`make check-armed` also runs `check-armed-wiring`, which compares the
ECO's final DEF with the grade top's (every other net's wiring unchanged,
the shapes removed and added by layer), and `make signoff` its bad task;
they passed on the release run's layout, which the release run itself did
not check so. No source, constraint, layout script or configuration of
the six levels changed. A clean `make signoff` of bcbe5e4 (fresh clone,
empty build folder, no `--record`, so that each level's record check
compares its figures with `runs/signoff.csv`) ended in `signoff: PASS`
after 97 minutes on 26 December 2026: SIGNOFF PASS at all six levels
(28, 30, 31, 28, 30 and 31 checks, every record check passed, the
`feq_top-armed` figures equal to the release run's), every project check
and bad-input task with the wiring check and its bad task, and the six
hand-offs. Its GDS files were not compared byte for byte with the release
run's, whose build was lost with its machine. A CI rehearsal of bcbe5e4
passed in 911 s beside it (`runs/release_1_3.rst`, section Clean run of
bcbe5e4). On a replaced machine a clean `make signoff` of 340e4ae, the
last commit of release 1.3's work, passed in the same way in 113 minutes
on 26 December 2026, each record check passing (`runs/release_1_4.rst`).

## Release 1.4, the register access repair

Release 1.4 mends two faults of the register access in both delivered tops
(specification, section Register access repair): a fabric reset no longer
clears the request's write flag and index, which the core could still be
taking, and a `LATENCY` of 0 counts as 1 in the stale window, so that a
register access is answered within its bound whatever the errors'
cadence. `eco/access/` holds the change as patches that apply to copies of
release 1.1's and release 1.3's patched sources (`make access-sources`
makes `build/eco/access/src_1000` and `src_888`), with tests that fail on
the unrepaired sources: a handshake proof that the request's fields hold
across the request's fall, a proof that no update starts at the edge after
a commit, a control-run case that bounds a `STATUS` read at `BLOCK` 1 and
`LATENCY` 0, and a model check. Each top gets an ECO of its routed layout:

| Top | Level | ECO | Configuration |
|---|---|---|---|
| 1.0 GHz, on release 1.1's | `feq_top-access` | three cells added on freed filler sites, 18 nets rerouted, M6 and above frozen (`make access-layout-1000`) | `signoff/feq_top_access.toml` |
| 888 ps, on release 1.3's | `feq_top-access-1125` | metal-only: ten spares of the south group, 33 nets on M1 to M4, M5 and above frozen (`make access-layout-888`) | `signoff/feq_top_access_1125.toml` |

Both configurations have their grade's locked limits, a [frozen] table on
the start top's final DEF and goals set before their first sign-off runs
(at most 6 cells added and none moved at 1.0 GHz, no cell added, removed,
moved or resized and at most 66 nets rerouted at 888 ps). The physical
plan's section Release 1.4 gives the logic, and the pictures are
`runs/feq_top_access.png` and `runs/feq_top_access_1125.png`.

Release 1.4 is commit c5c1872 on `main`. From a clean clone of it with an
empty build folder, `make signoff SIGNOFF_ARGS=--record` built all eight
levels from their sources, gave SIGNOFF PASS at each (feq_tile 27 checks,
feq_top 29, feq_top-guard 30, feq_top-access 30, feq_tile-1125 27,
feq_top-1125 29, feq_top-armed 30, feq_top-access-1125 30), passed every
project check and bad-input task and gathered the eight hand-offs, ending
in `signoff: PASS` after 136 minutes (15:16:00 to 17:31:47 UTC on 26
December 2026). The GDS files of the six earlier levels are byte-equal to
those of the clean run of 340e4ae earlier that day, and the run wrote only
the 36 rows of the two new levels into `runs/signoff.csv`. Both ECO tops
keep their start tops' timing but for the shift mode's setup at SS:

| Figure | feq_top-access (1.0 GHz) | feq_top-access-1125 (888 ps) |
|---|---|---|
| Setup at SS, func and shift | +25.3 ps, +406.4 ps (was +426.8) | +36.3 ps, +360.9 ps (was +386.6) |
| Hold at FF, func and shift | +8.7 ps, +8.9 ps | +7.9 ps, +7.9 ps |
| Flat check, setup SS and hold FF, both modes | setup +24.8 ps, hold +5.9 ps (shift, `scan_out[0]`) | setup +3.3 ps at the error clock gate, hold +8.4 ps |
| Insertion and skew, flat | 380.1 ps SS, 228.8 ps FF; 44.3 and 37.2 ps | 379.8 ps SS, 228.2 ps FF; 59.3 and 36.7 ps |
| Cells added, removed, moved, resized; nets rerouted | 3, 0, 0, 0; 18 (goals at most 6 added, none moved) | 0, 0, 0, 0; 33 (at most 66) |
| Drop, power at TT, DRC | 1.70%, 87.5 mW, 0 | 1.915%, 101.8 mW, 0 |
| Coverage, mutants | lines 100%, branches 99.4%; 30 of 30, 19 of 20 | the same |
| LEF and pin order | byte-equal to release 1.0's | byte-equal to the grade top's |

A CI rehearsal of c5c1872 from a fresh clone (`.ci/run`) passed in
1,105 s beside the release run. On the release run's build the sign-off
command with `--release` (nothing may stay open, the record compared) gave
SIGNOFF PASS at `feq_top-access` and `feq_top-access-1125` (31 checks
each, record 20 of 20). The commits after c5c1872 add the ECOs' pictures
(`make access-picture-1000 access-picture-888`), the documents, the run
record and the 36 rows of `runs/signoff.csv` that the run wrote.

The scripts of every earlier level stay in the tree and in `make signoff`,
since the ECOs start from their layouts. The run record is
`runs/release_1_4.rst`, the release note `doc/release.rst`, and the notes
for firmware and the hand-off in `doc/integration.rst`, section Release
1.4.

## Targets

Figures are from the release 1.1 run of commit 509c9f0
(`runs/release_1_1.rst`), which equal the release 1.0 run's
(`runs/release_1.rst`) for the tile and the 1.0 top, and the clean runs
of d5421d0 and 170ea9e. The guard cases counted in the table are the
release run's 17; 170ea9e runs 25.

| Target | Required | Tile | Top, release 1.0 | Top, release 1.1 (ECO) | Source |
|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack at least 0 | +66.1 ps | +25.3 ps | +25.3 ps | sign-off |
| Hold at FF, 8 ps uncertainty | at least 0 | +9.7 ps | +8.7 ps | +8.7 ps | sign-off |
| Shift mode at 100 MHz, SS setup and FF hold | at least 0 | +5,721 ps, +9.7 ps | +426.8 ps, +9.5 ps | +426.8 ps, +8.9 ps | sign-off |
| Every endpoint of top and 16 tiles, flat, both modes | setup at SS and hold at FF at least 0 | hold inside tiles +9.9 ps FF (+9.7 ps alone) | setup +24.9 ps SS, hold +5.9 ps FF (shift, at scan_out[0]) | setup +24.8 ps SS, hold +5.9 ps FF (shift, at scan_out[0]) | flat check |
| Clock insertion from the corner pin, both levels | at most 595 ps | | 380.1 ps SS, 228.8 ps FF | 380.1 ps SS, 228.8 ps FF | flat check |
| Skew over top and tile registers | within 100 ps | | 44.3 ps SS, 37.2 ps FF | 44.3 ps SS, 37.2 ps FF | flat check |
| Valid and commit to every tile register, flat | setup and hold met at SS and FF | | worst: broadcast register setup +118.7 ps SS, hold +25.0 ps FF | the same | flat check |
| Input-to-output latency | at most 9 cycles | | 5 cycles | 5 cycles | testbench, every run |
| Valid and commit in all tiles after entry | same cycle, at most 3 | | 1 cycle, one register to all tiles | the same | specification, testbench |
| Throughput | 16 samples per tributary per cycle | | 16.0 | 16.0 | `+case=workload` (goal check) |
| Outputs against the model on the sustained workload | bit-exact | | bit-exact | bit-exact, with the 17 guard cases | `+case=workload`, eight other cases and the control run's model cases |
| Tile utilization | 58% | 58.4% of synthesized cells (63.3% at the floorplan, 67.9% final) | | | targets check |
| Channels between tiles | at most 10 um | | 7.0 to 8.2 um | 7.0 to 8.2 um | targets check |
| Die | about 1.2:1, wider east-west; tile at most 1,930 um2, top at most 56,500 um2 | 52.758 x 36.180 um, 1,908.8 um2 | 259.632 x 214.920 um, 1.208:1, 55,800 um2 | the same outline | sign-off goals, targets check |
| SLVT share | at most 35% at each level | 0% | 0% | 0% | targets check |
| Static IR drop, 1.5 mW per SRAM | 1% tile, 2% top (3% per rail in all) | 0.14% | 1.16% VDD, 1.70% VSS at the bumps | 1.70% (worst rail) | sign-off |
| Synthesized cells, TAPS 3 | planned about 7,000 a tile and 14,000 for the top (at most 14,000 and 28,000); first estimate 24,000 and 19,000 | 7,034 | 13,225 own | 13,336 own (patched RTL, the equivalence reference) | sign-off size check |
| ECO size | cells moved 0, cells added at most 48 (twice the estimate of 24) | | | 18 added, 0 moved, 24 fillers removed, 44 nets rerouted | sign-off goals, frozen |
| Power at the sustained workload, TT | none set | 4.06 mW | 87.47 mW with the tiles and SRAMs | 87.48 mW | sign-off |
| Sign-off | SIGNOFF PASS at every level | PASS (28 checks) | PASS (30 checks) | PASS (31 checks) | release 1.1 run |
| Project checks | pass | scan shift, four-state, targets, flat timing, exceptions, handshake proofs, pin order: all pass | the same | the same on the ECO layout and the patched sources (`check-guard`, `check-formal-guard`), hand-off with LEF and pin order equal to 1.0's | release 1.1 run |

The release 1.2 grade, from the release run of 1b7f015 (sign-off of both
grade levels and `make check-grade` on the tile's layout, unchanged since
ef25789, and the top's, unchanged since aeb886f; `runs/release_1_2.rst`):

| Target | Required | Grade tile | Grade top |
|---|---|---|---|
| Core clock 888 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack at least 0 | +24.8 ps | +36.3 ps |
| Hold at FF, 8 ps uncertainty | at least 0 | +8.8 ps (TT; +9.4 ps FF) | +7.9 ps |
| Every endpoint of top and 16 tiles, flat, both modes | setup at SS and hold at FF at least 0 | | setup +3.3 ps SS at the error clock gate, hold +8.4 ps FF |
| Clock insertion and skew over top and tile registers, flat | at most 595 ps, within 100 ps | | 379.8 ps SS, 228.2 ps FF; skew 59.4 ps SS, 36.7 ps FF |
| Port registers' clock arrival | within 5% of the period of the mean | | at most 20.6 ps (limit 44.4) |
| SLVT share | at most 35% | 8.1% | 18.1% |
| Tile utilization, frozen core | 58% +- 1 | 58.8% of synthesized cells | |
| Spare cells | about 1% of the level's cells | 80, 1.00% | 420 in three groups, 1.03% |
| Static drop, 1.7 mW per SRAM | 1% tile, 2% top | passed | 1.915% VSS, 1.306% VDD |
| Power at the workload, TT | none set | 4.68 mW | 101.8 mW with tiles and SRAMs |
| Die, pins | release 1.0's outlines and pin order | 1,908.8 um2, pin order equal | 55,800 um2, pin order equal |
| Bench at 888 ps, RTL and both netlists | every run passes | 4 runs; gate simulations 8 of 8 | 12 runs, the control run with the grade's bench change; gate simulations 24 of 24 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | lines 27 of 27, branches 4 of 4; 30 of 30, 20 of 20 | lines 100%, branches 178 of 179; 30 of 30, 19 of 20 |
| Sign-off | SIGNOFF PASS | PASS (27 checks) | PASS (29 checks) |

The release 1.3 ECO top, from the release run of 377bfa8 (sign-off of
`feq_top-armed` and `make check-armed`; `runs/release_1_3.rst`):

| Target | Required | ECO top (release 1.3) |
|---|---|---|
| Core clock 888 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | setup slack at least 0 | +36.3 ps (the grade top's) |
| Hold at FF, 8 ps uncertainty | at least 0 | +7.9 ps |
| Every endpoint of top and 16 tiles, flat, both modes | setup at SS and hold at FF at least 0 | setup +3.3 ps SS at the error clock gate, hold +8.4 ps FF |
| Clock insertion and skew over top and tile registers, flat | at most 595 ps, within 100 ps | 379.8 ps SS, 228.2 ps FF; skew 59.3 ps SS, 36.7 ps FF |
| Port registers' clock arrival | within 5% of the period of the mean | at most 20.6 ps (limit 44.4) |
| SLVT share | at most 35% | 18.1% |
| Spare cells | left in each group | 415 left: south 205 (5 in use), west 105, east 105 |
| Static drop, 1.7 mW per SRAM | 2% top | 1.915% |
| Power at the workload, TT | none set | 101.8 mW with tiles and SRAMs |
| Metal-only change | cells added, removed, moved, resized 0; nets rerouted at most 32; M5 to M9 and V4 to V9 frozen | 0, 0, 0, 0; 16 nets; frozen check passed |
| Die, pins | the grade top's | LEF and pin order byte-equal to the grade top's |
| Throughput, bit-exact | 16 samples per tributary per cycle, against the patched model | 16.0, bit-exact in every case (nine armed cases with the 25 guard cases) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% of mutants, 70% in control | 12 runs and gate simulations pass; lines 100%, branches 99.4%; 30 of 30, 19 of 20; the project's armed list 14 of 14 |
| Sign-off | SIGNOFF PASS | PASS (30 checks) |

The two release 1.4 ECO tops, `feq_top-access` at 1.0 GHz and
`feq_top-access-1125` at 888 ps, are measured against the same targets in
section Release 1.4 above, from the release run of c5c1872
(`runs/release_1_4.rst`). Both pass SIGNOFF PASS with their grade's
locked limits, and every target not listed there keeps the figure of the
top that the ECO starts from.

## Closed and open

Closed:

- Both levels sign off in the release run: 27 checks at the tile and 29 at
  the top pass, mutants, coverage, gate simulation, equivalence, crossings,
  both modes at SS, TT and FF, drop, DRC, LVS, the locked limits and the
  die-area goals included, and the top's levels check reads the tile's
  PASS.
- The project's own checks pass on the release layouts: scan shift through
  the nine chains of the top and the two of the tile (0 mismatches), the
  four-state check on the RTL and on the synthesized, placed and final
  netlists of the tile and of the top alone on its bus and beside other
  subordinates, the 14 layout targets, flat timing of every endpoint in
  both modes, the exceptions table with no exception on a register path of
  one clock, the handshake proofs, and the pin order of the tile against
  its LEF and the top's placement.
- The benches of both levels pass every run on RTL and on the synthesized
  and final netlists from random starts and all ones. Mutants: tile 100%,
  top 30 of 30 and 19 of 20 in control logic; the survivor is proved
  unobservable at the ports in mission mode (below).
- The design review's twelve cases each have their fix and covering run
  (`doc/design_review.rst`).
- RTL freeze and its one later change, with the reason, are in
  `runs/README.rst`.

Release 1.1 (saturation guard), closed:

- The release 1.1 run of commit 509c9f0 gives SIGNOFF PASS at the tile,
  the 1.0 top and the ECO top, with the record check comparing each
  level's figures with `runs/signoff.csv`. The ECO configuration's 31
  checks include frozen (0 changes to ports, pins, pin order, outline,
  placement, M8, M9 and their vias), equivalence with the resynthesized
  patched RTL, the bench with the guard cases, mutants, DRC, the goals
  (18 cells added, 0 moved) and the locked limits.
- The project's checks pass on the ECO layout (`make check-guard`: scan
  shift through the nine chains, the one with the new flops included,
  four-state, 14 targets, flat timing in both modes, exceptions), the
  handshake proofs pass on the patched copy (`make check-formal-guard`,
  and each bad task fails), and the ECO top's hand-off has a LEF and pin
  order equal to release 1.0's. Records: `runs/release_1_1.rst`,
  `runs/eco_guard.rst` and `runs/feq_top_guard_south.png`.
- The release 1.1 review's four findings each have their fix and covering
  run (`doc/design_review.rst`).

Release 1.1, listed and not blocking:

- The ECO's frozen check starts from release 1.0's final DEF, not its
  .odb, because the check's OpenROAD cannot read the layout tool's .odb
  schema; the DEF is written by the same finish stage from that database.
  Tried again on 2026-12-24 with the machine's OpenROAD 26Q2: `read_db`
  of release 1.0's `6_final.odb` still stops with "incompatible database
  schema revision 0.139 > 0.129".
- At the release commit the ECO bench has 17 guard cases, run at the end
  of `+test=control`, since the bench already has the twelve runs that
  the design check allows. Only one of the 51 mutants that sign-off draws
  touches the guard logic, so the project's own mutation check
  (`make check-guard-mutants`) mutates the guard's RTL lines one at a time.
  Later commits add eight cases (25 in all): 0x1A and 0x19 in a pause, a
  core reset with no `CTRL` write after it, a release with a clear (0x1C),
  0x1B after a trip, a release while the guard has not tripped, 0x1A
  during traffic and 0x19 taken one edge before a decision. The guard
  mutant check catches 20 of 20 on the bench of 670dfd4; four of those
  mutants survive on the 20-case bench and one (`guard_not_reset`)
  survived until the core reset case came. The case generator now offers
  each write at every line of its window, not only at the two ends, with
  the other writes of a case at their low ends, and once with all at their
  high ends; combinations across windows are not tried. Sign-off's lock,
  design, bench, coverage and mutant checks pass on the ECO configuration
  with these cases (`runs/eco_guard.rst`, section Guard cases for the
  listed release gaps).
- The five `STATUS` read-backs taken during traffic leave the accepted
  count out of the comparison, and four of them `STATUS` bit 2 as well
  (`guard_reset` compares it), because there the masked `STATUS` holds for
  at most 25 edges across the read's window and the specification does
  not fix the core edge at which a read is taken.
  For `guard_release_traffic` and `guard_release_freeze_edge` no guard
  mutant was found that only they catch; what they add is release 1.0's
  timing of a write between decisions.
- The guard mutation check runs RTL mutants only, through the control
  run alone and with one seed. Two probe mutants outside its list survived
  and were judged equivalent to the RTL by reasoning, not by a proof
  (`runs/eco_guard.rst`).
- The new flops add three inversions to one chain (SDFHx1 has QN only),
  which test patterns must allow for; the scan shift check passes with
  them. Four removed fillers were LVT and now hold RVT logic. The kit's
  DRC deck, which the sign-off command runs, has only the rule that Vt
  layers must not overlap (VT.AUX.2) and no width or spacing rule for
  them, so the gaps that the RVT cells leave in the LVT layer are judged
  by no deck on this machine.

Release 1.2 (1.125 GHz grade), closed:

- The release run of 1b7f015 gives SIGNOFF PASS at both grade levels and
  at the three levels of releases 1.0 and 1.1, with every project check,
  `check-grade` in full and the hand-offs of all five levels
  (`runs/release_1_2.rst`, section Release run of 1b7f015).
- The grade top's bench, coverage, mutant and gate simulation checks,
  open while release 1.1's bench stopped its control run at 888 ps in its
  own planner, pass with the locked grade patch; `tb/pending` is gone.
  `make check-grade-bench`, `-same` and `-bad` remain the patch's own
  checks in `make signoff`.
- The project's flat timing check passes at SS at the error clock gate,
  where it failed on 210870f's (-6.4 ps) and 1c3d7de's (-2.1 ps) layouts,
  since aeb886f gives that gate its SLVT flavour (review G1).
- The last repair's port margins are measured against sign-off's and the
  flat check's references (`make grade-port-reference`; physical plan,
  section Port margins of the last repair).

Release 1.2, listed and not blocking:

- The flat timing check passes at SS by 3.3 ps only, at the error clock
  gate from `err_valid`. Its reference for the top's port budgets is the
  register nearest the mean over top and tile registers, 31.4 ps (SS)
  after sign-off's top-only reference; every port-fed cone has 32.1 ps
  less setup slack there than in sign-off's model.
- Of the last repair's port margins, 36.1 of the inputs' 60 ps setup
  margin are derived from the final layout; the rest, and the 25 ps of
  input hold and output setup, are not (physical plan, section Port
  margins of the last repair).
- The last repair gives the outputs no hold margin. It adds its 25 ps to
  the outputs' minimum delay, which eases their hold instead of
  tightening it, while the physical plan said that it tightened it. The
  outputs keep +54.7 ps of hold at FF in sign-off's model and +16.3 ps in
  the flat check's (`eq_data[107]`, `make grade-port-reference` on the
  grade top of the clean run of 340e4ae), from the layout and not from
  the repair. The grade top and both tops at 888 ps built on it keep this
  layout, so the repair was not run again with the sign corrected.
- The drop is 1.915% against 2% (VSS, at SRAM `g_macro[0]`). The grade's
  LEFs equal release 1.0's but for SLVT implant obstructions over the
  outline (pins and pin order equal). The first full sign-off of the grade
  tile failed its rtl check once (728 product and sum registers without a
  partner, cause not found); every later run paired all 1,220 registers
  and passed.
- The grade patch measures each fabric phase past the first four once,
  so the bench's check that two measures of a phase agree does not apply
  to them; the gate simulations take the cells with no delay, so no timed
  simulation is made at 888 ps.
- Work done twice, not mended because it would touch the released levels'
  shared stage scripts or re-stamp the grade's last stage: the finish
  session reads both modes' constraints and the grade's last repair reads
  them again (the layout tool warns that the scenes exist); the grade
  bench's copy rule repeats the guard's copy and patch steps; the last
  repair's Vt match captures a value it does not use; `make signoff-level`
  reads the verdict from the command's last printed line, not from its
  report.

Release 1.3 (the guard armed from reset), closed:

- The release run of 377bfa8 gives SIGNOFF PASS at all six levels, with
  every project check and bad-input task and the six hand-offs
  (`runs/release_1_3.rst`). The ECO configuration's frozen check keeps
  ports, pins, pin order, outline, placement, base layers, the clock tree
  and M5 to M9 with V4 to V9, and equivalence proves the ECO's netlist
  equal to the resynthesized patched RTL.
- The design review's findings A1 and A2 each have their fix and covering
  run (`doc/design_review.rst`).

Release 1.3, listed and not blocking:

- `make signoff` runs two chains side by side, and both may write
  `runs/signoff.csv` with `--record`. After the release run it held every
  level's rows, but nothing keeps two levels from writing it at once.
- The changed paths' own timing (`make armed-paths`, both modes at SS, TT
  and FF: setup +306.4 ps or more, hold +72.0 ps or more) is a measurement
  added after the release commit, at 4d04553, and run on the development
  build, whose inputs are byte-equal to the release run's; it judges no
  slack (the sign-off command times the paths with the whole top) and is
  not part of `make signoff`.
- The ECO script repeats four netlist queries of release 1.1's ECO script
  (finding an instance, a pin's net, a net's driver, copies behind
  repeaters), since that script stays as released; it also sets one
  variable that it does not use (`tech`), left so that the release
  commit's layout scripts stay those of the release run.
- The bench's control run takes 14.2 s in Verilator, where the grade top's
  took 6.6 s, so the ECO's design file gives 15 s.
- The duplicate finder, run over the change from release 1.2
  (1b7f015) to this commit, reports besides the repeated queries above:
  `eco/armed/formal.mk` and `tools/armed_mutants.mk` have the shape of the
  guard's files (the same rules for the other level), and two of the ECO
  script's netlist procedures (`driver`, `output_net`) have the same
  shape. They are left so that the release commit's scripts stay those of
  the release run and the guard's files stay as released.

Release 1.4 (the register access repair), closed:

- The release run of c5c1872 gives SIGNOFF PASS at all eight levels, with
  every project check (`check-access-1000`, `check-access-888` with the
  wiring check, `check-formal-access`) and bad-input task and the eight
  hand-offs (`runs/release_1_4.rst`). Each ECO configuration's frozen
  check keeps the start top's ports, pins, pin order, outline, placement
  and clock tree, with M6 and above at 1.0 GHz and M5 and above at 888 ps,
  and equivalence proves each ECO's netlist equal to the resynthesized
  repaired RTL.
- The four new tests fail on release 1.1's and release 1.3's sources and
  pass on the repaired copies (`runs/release_1_4.rst`, section The tests),
  and the proofs' bad tasks put each fault back and fail.
- The grade top's last repair gives the outputs no hold margin, which the
  physical plan said it tightened; the plan and the listed item of
  release 1.2 now say so with the outputs' measured hold.

Release 1.4, listed and not blocking:

- The first fault has a proof only. It assumes that the core end samples
  the request's fields for at most two core periods after the request
  falls, which ends before the next fabric edge at both grades; that rests
  on the clocks' periods, not on the proof, and no timed simulation of the
  crossing was made. In RTL simulation all the request's flops change at
  one instant, so the bench cannot show the fault.
- The bench's `LATENCY` 0 case offers its read at one point of an update
  and is not swept, and no case has errors decided on consecutive edges
  during an access. Verilator stops at the bench's first error, so the
  count check's failure on the unrepaired sources was seen in the
  project's simulator only.
- The benches of the repaired copies read their cases from release 1.1's
  and release 1.3's copies (`build/eco/guard/src`, `build/eco/armed/src`),
  which `make access-sources` makes first.
- At 1.0 GHz M5 and V4 are not frozen, because three of the changed
  latency nets had short M5 jogs that go with their old wiring, so the
  masks M1 to M5 and V1 to V4 change there. The shift mode's setup at SS
  drops by 20.4 ps at 1.0 GHz and 25.7 ps at 888 ps on the bus inputs'
  path to `request_q` (+406.4 and +360.9 ps remain).
- The duplicate finder, run over the change from 340e4ae, reports the ECO
  scripts' netlist queries, placement and routing steps repeated from
  release 1.1's and release 1.3's ECO scripts and between the two new
  ones, and the layout, hand-off and wiring rules in the shape of the
  earlier ECOs' rules. They are left so that the released scripts stay as
  released and the release commit's scripts stay those of the release run.

Open, listed and not blocking release 1.0 (they hold for releases 1.1 and 1.2 too):

- Top control mutant 92 survives the sign-off command's mutant check. The
  handshake proofs (`make check-formal`) show that it gives the same port
  behaviour from every reachable state in mission mode. The proof of the
  coefficient store that carries that to the ports assumes that no update
  or apply starts while the store is busy. Since commit 2c39f4a that
  assumption is proved too, on the adaptation block and the core end as
  connected in the top, for the release and the patched RTL
  (`runs/formal_store_assumption.rst`). The proofs are of the RTL in
  mission mode; with `scan_en` at 1 the mutant can reach a coefficient.
- Not covered by the bench: the other counts' saturation (each needs
  262,140 cycles or more), `scan_en` at 1 and `scan_out` in the functional
  bench (the specification defines them only in shift), a write lost to a
  fabric reset (allowed, never seen in either simulator), and register
  writes other than freeze timed against the model during traffic
  (`tb/README.rst`). Branch coverage at the top is 176 of 177 (178 of 179 with the guard).
- Notes that the sign-off command prints and that stay open: ASAP7 has no
  LVS deck, so lvs traces metal and vias to the cells' pins only; the rtl
  check rests the product registers on random cycles; the kit's SRAM has
  no layout and a typical view only, so figures that rest on it are
  estimates; the kit has one extraction rule set, so the three SPEF
  corners hold the same wires.
- The placer put part of P5 in the channel between tile columns 2 and 3
  and the SRAM capture logic beside P0, not in the regions of the physical
  plan; timing is met with them there.
- Commits after 509c9f0 change tests, proofs and build bookkeeping only:
  eight guard cases, the guard mutant check, the store environment proof,
  the bad-input tasks as steps of `make signoff` (d5421d0), the macros'
  views in the synthesis stamp (f352add) and `tb/README.rst` in the ECO's
  patched sources (4781418), and a helper in the case generator (5d23d78,
  generated cases unchanged, no clean run after it). Clean `make signoff` runs of d5421d0 and of
  170ea9e (the latter with `--record`, which renewed `runs/signoff.csv`)
  both passed at all three levels with every project check, and their GDS
  files are byte-equal to the release run's (`runs/release_1_1.rst`,
  section After the release). On the second run's build the sign-off
  command with `--release` (the release bars, nothing open) gave SIGNOFF
  PASS at all three levels. CI passed in 1,080 s at the last landing,
  and a rehearsal from a fresh clone of 77dc44a (`.ci/run`, beside the
  second clean run) passed in 1,383 s. There is no `signoff/pending` or
  `tb/pending` file, since no check of the sign-off command fails.
- The design holds about 126,000 cells in all (7,034 a tile and 13,225 of
  the top's own), against the first estimate of 403,000; the planned size
  was corrected to it after the first synthesis, and nothing was added or
  cut to move it (`runs/synthesis_taps.rst`).

## Building and testing

The test of every landing (CI) is

    make test

It runs the reference model's self-test and case check, the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both
levels, the tile through global placement with its constraint, floorplan,
scan and equivalence checks and sign-off's early run, sign-off's early run
on the top's synthesized netlist, the handshake proofs, and the lock,
design and bench checks of the release 1.1 ECO configuration on the
patched copy (`make guard-sources`). `.ci/run` calls it; from a fresh
clone with an empty HOME it passed in 1,011 s at commit 88d3859 and in
1,002 s at 3b32236, with the ECO's part.

`make test` also runs the lock, design and bench checks of the grade tile's
configuration, builds the grade top's bench (`make grade-bench-sources`)
and runs the lock and design checks of the grade top's configuration, and
takes the grade tile through global placement with sign-off's early run; a
rehearsal from a fresh clone of ef25789 (`.ci/run`) passed in 1,351 s, one
of 9c61eb3 in 1,193 s and one of 1b7f015 in 1,191 s.

A whole build and sign-off of both levels, from a clean checkout to GDS,
followed by the project's own checks on the final layouts (scan shift,
unknowns after reset, layout targets, flat timing, timing exceptions, the
handshake proofs) and the hand-off of both levels, then the same for the
release 1.1 ECO built on the routed release 1.0 top (its synthesis,
layout, sign-off, `check-guard`, `check-formal-guard`, `check-guard-mutants`
since ef8040b, and hand-off), is

    make signoff

Since commit ee7cc6a it also builds and judges both levels of the release
1.2 grade (`make grade-layout`, then the sign-off command on
`signoff/feq_tile_1125.toml` and `signoff/feq_top_1125.toml`), runs
`check-grade` (the project's checks on the grade's layouts),
`check-grade-bench` and `check-grade-bench-same` (the grade bench
change's own checks: the control run at 888 ps in the project's simulator,
and the same lines as release 1.1's bench at 1.0 ns) and their bad inputs,
and gathers the grade's hand-off
(`make DESIGN=feq_tile GRADE=1125 handoff`, and the same for the top).
Since commit 2a2c494 it also builds and judges release 1.3's ECO top
(`make armed-synth armed-layout`, the sign-off command on
`signoff/feq_top_armed.toml`, `check-armed`, `check-formal-armed`,
`check-armed-mutants` with their bad inputs, and `make armed-handoff`;
since a8b58ec `check-armed` includes `check-armed-wiring`, with its bad
input `check-armed-wiring-bad`),
and runs release 1.0 with its ECO and the grade with its ECO as two
chains side by side, each logged in `build/signoff_runs`. `make test`
adds the lock and design checks of the ECO's configuration on its patched
copy (`make armed-sources`). `make armed-picture` draws
`runs/feq_top_armed.png`.
Since commit 03e8759 it also builds and judges release 1.4's two ECO tops
(`make access-synth-1000 access-layout-1000` in the first chain and
`make access-synth-888 access-layout-888` in the second, the sign-off
command on `signoff/feq_top_access.toml` and
`signoff/feq_top_access_1125.toml`, `check-access-1000`,
`check-access-888` with the wiring check, `check-formal-access` on both
repaired copies, the bad inputs `check-formal-access-bad` and
`check-access-wiring-888-bad`, and `make access-handoff-1000` and
`access-handoff-888`). `make test` adds the repaired copies' model
self-tests and the lock, design and bench checks of both configurations;
a rehearsal from a fresh clone of c5c1872 (`.ci/run`) passed in 1,105 s.
`make access-picture-1000 access-picture-888` draws the ECOs' pictures.
`make grade-paths LEVEL=feq_top_1125` writes the slack by path class at
each stage, `make grade-port-reference` the grade top's port-budget
references and port-fed cones in sign-off's and the flat check's timing
models, and `make grade-pictures` the grade's pictures in `runs/`.

It fails if any step fails, and a level counts as passed only on the
verdict SIGNOFF PASS (`make signoff-level SIGNOFF_LEVEL=NAME` runs one
level so, with its output in `build/signoff_runs`; the command itself
exits 0 on SIGNOFF OPEN); `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. The hand-off views of a level (GDS, LEF, Liberty,
netlist, SPEF, SDC and pin order) are gathered by
`make DESIGN=feq_tile handoff` and `make DESIGN=feq_top handoff`, and
`make DESIGN=feq_top record-picture record-floorplan-picture` draws the
pictures above.

The flow's stages, databases and variables are in `flow/README.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (configurations in `signoff/`), and the team's synthesis,
layout, simulation and equivalence tools, whose versions, commands and the
step that each runs are in `tools/README.rst`. Stock OpenROAD, KLayout,
Verilator, Yosys with sby (the proofs) and Python 3 with KLayout's module
(`$PYTHON_EXE`, for the GDS stream and the pictures) do the rest, on the
ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No
script imports any other Python package.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, verification plan, design review, integration notes, release note |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact, cycle-exact reference model and the case generator |
| `tests/cases/` | the generated cases that the top-level testbench plays |
| `tb/` | testbenches of both levels and the SRAM's simulation model (`tb/pending` lists a bench's open items when there are any; there are none) |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout flow: shared stage scripts and each block's settings |
| `checks/` | the project's own checks: scan shift, unknowns after reset, targets, flat timing, timing exceptions, pin order, the handshake proofs, the guard mutants and the armed guard's |
| `eco/guard/` | release 1.1's saturation guard: patches to a copy of the sources, the ECO script, its make rules and its design description |
| `eco/armed/` | release 1.3's guard armed from reset: patches to a copy of the grade top's sources, the metal-only ECO script with its splice and finish steps, its make rules and its design description |
| `eco/access/` | release 1.4's register access repair: patches to copies of both tops' patched sources, both ECO scripts, their make rules, proofs and design descriptions |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures and sign-off figures |
| `tools/` | everything that names the team's tools |
