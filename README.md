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
register bank on a 400 MHz fabric clock.

![The top after routing, with its 16 tiles and the SRAMs at the south-west (top run 5, the layout of run 6 differs only in net names)](runs/feq_top.png)

![The top's floorplan: tiles and SRAMs by instance name, the west, east and south strips with the registers of each strip's logic, and the pins by edge (drawn by make DESIGN=feq_top record-floorplan-picture from the final DEF of the top's rebuild after run 6, before the fabric bank's reset-tail change a5f29d6)](runs/feq_top_floorplan.png)

**Status.** The sign-off command gives SIGNOFF PASS at both levels: the tile (tile runs 2 to 4) and the top with its 16 tiles (top run 6, commit c8fc498). The design is not yet signed off in full, because one of the project's own checks (the four-state check of the top alone on its bus) fails and `make signoff` has not yet been run as one command from a clean checkout. See [Closed and open](#closed-and-open).

## Targets

Figures name the run that made them. The runs, with the commit that built each, are listed in [runs/README.rst](runs/README.rst). The flat checks ran on the final layout of top run 6.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, setup slack at least 0 | +33.2 ps | +34.1 ps | tile run 4, top run 6 (sign-off) |
| Hold at FF, 8 ps uncertainty | at least 0 | +8.2 ps | +7.3 ps | tile run 4, top run 6 (sign-off) |
| Clock insertion from the corner pin, both levels | at most 595 ps | 131 ps mean at SS (tile alone) | 382.6 ps SS, 229.3 ps FF (flat) | flat check on top run 6's layout |
| Skew over top and tile registers | within 100 ps | 7.2 ps (tile alone) | 38.1 ps SS, 27.6 ps FF (flat) | flat check on top run 6's layout |
| Valid and commit to every tile register, flat | setup and hold met at SS and FF | | worst: broadcast register hold +24.4 ps FF, setup +103.5 ps SS | flat check on top run 6's layout |
| Input-to-output latency | at most 9 cycles | | 5 cycles | testbench, every run |
| Valid and commit in all tiles after entry | same cycle, at most 3 | | 1 cycle, one register to all tiles | specification, testbench |
| Throughput | 16 samples per tributary per cycle | | 16.0 | `+case=workload`, top run 6 (goal check) |
| Outputs against the model on the sustained workload | bit-exact | | bit-exact | `+case=workload` and eight other cases |
| Tile utilization | 58% | 58.0% of synthesized cells (62.9% with scan flops at the floorplan, 67.7% final) | | tile run 2, targets check |
| Channels between tiles | at most 10 um | | 7.0 to 8.2 um | targets check on top run 6's layout |
| Outline | about 1.2:1, wider east-west | | 259.632 x 214.920 um, 1.208:1 | top run 6 |
| SLVT share | at most 35% at each level | 0% | 0% | targets check |
| Static IR drop, 1.5 mW per SRAM | 1% tile, 2% top (3% per rail in all) | 0.14% | 1.15% VDD, 1.69% VSS at the bumps | tile run 4, top run 6 |
| Cells, TAPS 3 | tile 24,000, top 19,000 (estimates) | 6,946 | 13,353 own | synthesis record; off the estimate |
| Sign-off | SIGNOFF PASS at every level | PASS | PASS | tile run 4, top run 6 |

## Closed and open

Closed:

- Both levels sign off: `signoff run signoff/feq_tile.toml` gives SIGNOFF
  PASS (tile runs 2 to 4) and `signoff run signoff/feq_top.toml` gives
  SIGNOFF PASS with the tile as a hardened block (top run 6), mutants,
  coverage, gate simulation, equivalence, crossings, both modes at SS, TT
  and FF, drop, DRC and LVS included.
- The benches of both levels pass every run in the sign-off command, in
  Verilator and in the simulator, on RTL and on the synthesized and final
  netlists from random starts (gate simulation of top run 6). Mutants:
  tile 100%, top 30 of 30 and 19 of 20 in control logic.
- The project's own checks on the final layouts of top run 6: scan shift
  through all nine chains of the top and both of the tile (0 mismatches),
  flat timing of valid and commit to every tile register at SS and FF,
  insertion and skew over both levels, and the 14 layout targets
  (`make check-scan check-flat check-targets`).
- The design review's twelve cases each have their fix and covering run
  (`doc/design_review.rst`).
- RTL freeze is declared in `runs/README.rst`, with the outline.

Open:

- `make signoff` as one command from a clean checkout was not run in this
  form; the runs above were made stage by stage with the same scripts.
  The top's build was rerun from synthesis after run 6 by the same flow
  with the same inputs, and its GDS stream now runs from make.
- The four-state check fails for the top alone on its bus, where
  `ahb_hready` is its own `ahb_hreadyout`: the fabric reset's record flop
  has no reset by design, so its unknown power-up value holds
  `ahb_hreadyout` unknown through the first reset (`signoff/pending`, row
  `xprop-top-single`). It passes on the RTL, on the tile, and with the bank
  beside other subordinates.
- The design is off its cell estimate at TAPS 3, the largest value that
  the 96-bit history row holds: a tile has 6,946 cells against 24,000 and
  the top 13,353 of its own against 19,000 (`runs/synthesis_taps.rst`).
  Nothing was added or cut to move it.
- Control mutant 92 of the top survives. It changes when the core copies
  the held request fields, and no port can show it (`tb/README.rst`).
- Notes that the sign-off command prints and that stay open: ASAP7 has no
  LVS deck, so lvs traces metal and vias to the cells' pins only; the rtl
  check rests the product registers (536 in the tile, 195 in the top) on
  20,000 random cycles; the kit's SRAM has no layout and stays an empty
  cell in the GDS; the kit has one extraction rule set, so the three SPEF
  corners hold the same wires.
- CI does not run the whole flow or the flat timing; `make test` took 15
  minutes in a rehearsal from a clean clone.

## Building and testing

The test of every landing (CI) is

    make test

It runs the reference model's self-test and case check, the sign-off
command's function checks (lock, design, bench, mutants) at both levels,
the tile through global placement with its constraint, floorplan, scan and
equivalence checks and sign-off's early run, and sign-off's early run on
the top's synthesized netlist. `.ci/run` calls it.

A whole build and sign-off of both levels, from a clean checkout to GDS,
followed by the project's own checks on the final layouts (scan shift,
unknowns after reset, layout targets, flat timing), is

    make signoff

It fails if any step fails. The hand-off views of a level (GDS, LEF,
Liberty, netlist, SPEF, SDC and pin order) are gathered by
`make DESIGN=feq_tile handoff` and `make DESIGN=feq_top handoff`.

The flow's stages, databases and variables are in `flow/README.rst`.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (configurations in `signoff/`), and the team's synthesis,
layout, simulation and equivalence tools, whose versions, commands and the
step that each runs are in `tools/README.rst`. Stock OpenROAD, KLayout,
Verilator and Python 3 (with NumPy) do the rest, on the ASAP7 kit of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, verification plan, design review, integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact, cycle-exact reference model and the case generator |
| `tests/cases/` | the generated cases that the top-level testbench plays |
| `tb/` | testbenches of both levels, the SRAM's simulation model and the open items of the benches |
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout flow: shared stage scripts and each block's settings |
| `checks/` | the project's own checks: scan shift, unknowns after reset, targets, flat timing |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records, layout pictures and sign-off figures |
| `tools/` | everything that names the team's tools |
