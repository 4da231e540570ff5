# Squall-CFG

Squall-CFG is the partial-reconfiguration frame engine of one FPGA die. It
takes 32-bit configuration packets, decrypts them with AES-256 in counter
mode, authenticates each 16-frame block with GHASH before any of it leaves
staging, expands zero runs and multi-frame writes, adds each 48-word
frame's SEC-DED check word, and writes the frames to eight fabric rows,
reading every frame back and comparing it under a mask of dynamic bits.
When idle it scrubs configuration memory. The block is one flat level
(`squall_cfg`) in ASAP7 at 1.0 GHz (`cfg_clk`), with 15 SRAM macros and a
100 MHz scan clock (`scan_clk`) in the `shift` mode.

![Final layout of run 31](doc/layout.png)

The picture is run 31's final layout (release 1.4), with the registers,
clock gates and ties of each unit in its colour, the spare cells in magenta
and all other cells grey (wires left out): staging macros in three
back-to-back pairs in the middle band, row macros on the north and south
edges with the mask macro between rows 1 and 2, the cipher engine (red) and
GHASH (orange) in the west region, row writers (olive) beside their macros.

## Status

| Release | Commit | State |
|---|---|---|
| 1.2 | cd09c88 | **signed off** (run 19) |
| 1.3, 1.3.1 | cb27ab3, b5b116a | not signed off, replaced by release 1.4 |
| 1.4 | 59c1b40 | **signed off** (run 31): `SIGNOFF PASS`, every own check passed |

Release 1.4 is a new layout (release notes, section 1). It takes release
1.3.1's change of `sts_busy` and of the scrubber's start into `rtl/`, and
mends three faults: a load that changed the scrub range but staged no frame
left the scrubber walking the old range, and with two or three cipher
engines the frame rate did not scale, because the encoder's input FIFO was
too small and, when rows answered readbacks early, because the verify
prefetch kept the encoder off the mask port. The bench case `scrub_range`,
`make bench-engines` and the mask store's unit test fail on the unmended RTL
and pass on release 1.4. The macros' setup and hold checks carry the 10%
derate of their typical-only views, and the power and IR checks run at SS,
as the limits file sets.

Run 31 laid release 1.4 out from a clean clone of 3d1d2e7 with an empty
build folder, and `make signoff SIGNOFF_FLAGS=--record` ran in the same
clone at 59c1b40, whose later commits change no flow input
(`runs/031_mask_port_priority.rst`). Every stage was kept. The sign-off
ended `SIGNOFF PASS` with 28 checks passed and renewed `runs/signoff.csv`,
and every own check passed. Runs 26 and 30 laid out the RTL before the mask
port change, and their records stay in `runs/`. The run with the release
bars (`--release`) has not been made.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +14.0 ps at SS in the functional mode (+184.1 at TT, +249.9 at FF), +954.1 ps in shift, pass (extracted) | run 31 (sign-off) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +29.1 / +23.1 / +14.8 ps at SS / TT / FF in the functional mode, +15.0 ps at FF in shift, pass | run 31 (sign-off) |
| Setup and hold at the macros' data, address and enable pins, with their checks derated by 10% | slack not negative | setup +48.3 ps at SS, hold +75.7 ps at SS and +15.1 ps at FF (functional mode; shift alike), pass | run 31 (`scripts/macro_slack.tcl`) |
| Clock insertion at flops and SRAM clock pins | at most 350 ps | at most 328.1 ps, extracted, pass (flow target 340 ps) | run 31 (`scripts/clock_table.tcl`) |
| Clock skew | at most 80 ps | 59.5 ps, pass, extracted (flow target 70 ps) | run 31 (`scripts/clock_table.tcl`) |
| Idle power, without the macro estimate | at most 18.6 mW | 10.16 mW, no unit or macro gate running | run 31 (`make power-modes`, TT) |
| Scrubbing-only power, without the macro estimate | at most 26.5 mW | 19.74 mW | run 31 (`make power-modes`, TT) |
| Workload power, without the macro estimate | not above 61.0 mW | 31.01 mW (83.0 mW with the estimate) | run 31 (`make power-modes`, TT) |
| Hold buffer area | under 10% of cell area | 2.73% (3,075 hold cells, 313.8 um2) | run 31 (`scripts/cell_report.tcl`) |
| SLVT cells | at most 35% | 9.70% (7,382 of 76,104) | run 31 (`scripts/cell_report.tcl`) |
| Starting utilization | 52% | 51.19%, 51.81% with the spare cells | run 31 (`scripts/utilization.tcl`) |
| Spare cells within reach of every logic cell | at most 16 um to a group's centre | 15.04 um at the tree stage, 135 groups of 13 cells (specification, section 6.9) | run 21 (`scripts/check_floorplan.py`) |
| Static IR drop per rail, at SS | at most 3% | 1.72% on VDD, 2.36% on VSS, on the workload's power, pass | run 31 (sign-off) |
| Frame interval x engines | at most 384 cycles | 366.0 x 1 (built design); 183.5 x 2 and 123.6 x 3 at the workload's latency, at most 187.8 x 2 and 127.1 x 3 over the runs of `make bench-engines` (specification, section 3) | run 31 (sign-off's bench); `make bench-engines` at 9b5caf6 |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 68,986 synthesized, 76,104 routed with 1,755 spare cells | run 31 |
| RTL line and branch coverage | 90% | 98.2% lines, 96.7% branches by the design's own bench | run 31 (sign-off) |
| Mutants caught, all modules | 85% | 27 of 30 (90.0%) by the design's own bench, all control logic mutants caught, pass; the survivors are those that specification, section 8 lists | run 31 (sign-off) |
| RTL against final netlist | every register and output equal | pass: every output and 12,224 of 12,271 registers' next states proved, 47 of 39,033 compare points on 20,000 random cycles | run 31 (sign-off) |
| Scan shift through all 16 chains | pattern through every chain | pass on the final netlist, 16 chains, 820 cycles | run 31 (`scripts/scan_shift.sh`) |
| Four-state reset run | no control output or gated clock unknown after reset | pass, 102 gated clocks | run 31, CI (`tests/fourstate/run_fourstate.sh`) |
| Routing, DRC, LVS | no marker, no open or short, GDS equals the database | pass (0 router markers, DRC and LVS checks passed) | run 31 (sign-off) |
| Slew | Liberty's limit (320 ps) | no pin over at SS, TT or FF; worst 287.3 ps at SS | run 31 (sign-off) |
| Clock pin slew at TT | at most 60 ps | no pin over (sign-off's clocks check passed) | run 31 (sign-off) |

Runs are recorded in `runs/`. The engine count is 1 (`CIPHER_ENGINES` in
`rtl/cfg_pkg.sv`), because the first trial synthesis with two engines gave
106,843 cells and one engine comes nearest the 50,000-cell estimate.

## Tools

The flow needs OpenROAD, ORFS (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off and is
not part of this repository.

## Test command

    make ci

It runs the reference model's tests and checks the committed cases against
their generator, the power breakdown's tests, the four-state reset run, the
locked bench with the gate checks of release 1.2 (specification, section
5.3), the runs built with two and three cipher engines against the
specification's 384 cycles a frame x engines, at slow and fast readbacks
(`make bench-engines`), `signoff
run signoff/squall_cfg.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its constraint, macro, supply, floorplan and spare cell checks, and `signoff
run --early` on the placed database. The tests and the flow run side by
side as two jobs. `.ci/run` runs it on a clean checkout with an empty home
folder. It took 21.1 minutes for commit 59c1b40 on this machine, beside run
31's ECO stage, with `SIGNOFF_CORES=4`, and 36.8
minutes on the CI server for commit 2612981, whose single make held the flow
back behind the tests. Earlier
times are in the run table (`runs/index.rst`, section 2).

## Full sign-off

    make signoff SIGNOFF_FLAGS=--record

It runs the flow from the sources to GDS (synthesis, floorplan, placement
with the scan chains, the clock tree, global and detailed routing, the two
rounds of the ECO stage and the final stage), writes the hand-off views,
signs the block off with `signoff/squall_cfg.toml` and runs
`scripts/own_checks.sh`. `--record` renews the record, `runs/signoff.csv`,
and `--release` holds the run to the release bars. The command refuses the
two together.

| Own check | Script | Limit |
|---|---|---|
| Shift through every scan chain on the final netlist | `scripts/scan_shift.sh` | pattern out equals pattern in, chain lengths as stitched |
| Four-state reset run of the RTL | `tests/fourstate/run_fourstate.sh` | no control output or gated clock unknown after reset |
| Clock insertion and skew at flops and SRAM clock pins, by group and macro | `scripts/clock_table.tcl` | the flow's targets of 340 ps of insertion and 70 ps of skew at SS, extracted (limits 350 ps and 80 ps) |
| Cells, SLVT share, hold buffer area | `scripts/cell_report.tcl` | SLVT at most 35% of cells, hold buffers under 10% of cell area |
| Starting utilization, and the spare cells' count, area and utilization | `scripts/utilization.tcl` | 52% within one point, spare cells present |
| Worst setup and hold slack at the macros' data, address and enable pins, both modes, SS and FF, on the sign-off's extraction | `scripts/macro_slack.tcl` | a figure for the record, the sign-off judges it; fails when the macros, their pins or the parasitics are missing |

Each own check prints its figures and fails on a miss or a missing input.
The flow closes to margins inside the specification's limits (specification,
section 7.1) and stops where it misses them. Before global routing, `make
tree-check` holds the tree stage's database to the floorplan check, with the
rule that no clock gate's or root group's registers lie on both sides of a
macro, and to the tree stage's clock window targets of 328 ps and 55 ps.
The same check, in CI too, holds the spare cells (specification, section
6.9) to their mix and their reach. The
ECO stage ends with `flow/eco_check.tcl`, which extracts its output and fails
on any pin over the flow's slew target of 288 ps.

Each stage writes the checksums of its outputs beside its stamp, and `make
stage-sums` lists them in flow order with each stage's key, so that two builds
of one commit can be compared stage by stage. The GDS checksum is taken with
the writer's dates zeroed.

`make views` writes the hand-off views into `build/views/`: the GDS, the
abstract LEF (checked by `scripts/check_abstract.py`), a Liberty timing
view for SS, TT and FF (each written in a session with only its own corner
loaded, from the final constraints without the port drivers), the netlist,
the flow's SPEF and both modes' constraints with each port delay a plain
number (`flow/views_sdc.tcl`, checked by `scripts/check_sdc.py`). The
abstract, Liberty views and constraints are committed in `views/` (`make
views-update`). `make view-table` gives each interface's port timing from the
committed Liberty views against its budget, and `make power-modes` the
power while loading, scrubbing and idle, and the leakage at each corner,
split by group, unit and register class (`runs/017_power_breakdown.rst`).
Each stage of the flow runs again only when the content of one of its
inputs changed (`flow/stage.py`). `make place` runs the flow to detailed
placement, `make picture` and `make picture-final` redraw the pictures, and
`make test-units` runs the unit testbenches, which CI leaves out because one
of them takes over ten minutes to compile.

Release 1.3.1 was made as a metal-only ECO on release 1.3's routed
database. Its patches, scripts and sign-off configuration stay in `eco/` and
`signoff/squall_cfg_eco1.toml`, outside the build and CI, and run at commit
b5b116a (`make eco-bench`, `eco-review`, `eco1-layout`, `eco1-check` and
`signoff-eco1`). Its RTL change is part of `rtl/` from release 1.4, and its
bench case is `tests/regress/cases/lone_word`.
