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

![Final layout of run 30](doc/layout.png)

The picture is run 30's final layout (release 1.4), with the registers,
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
| 1.4 | a01f1bd | laid out again (run 30): every own check passes, and every sign-off check that was run passed but `goals`, which only a whole run judges; the whole sign-off, with its rtl check, has not been run on this layout, so not signed off |

Release 1.4 is a new layout (release notes, section 1). It takes release
1.3.1's change of `sts_busy` and of the scrubber's start into `rtl/`, and
mends two faults: a load that changed the scrub range but staged no frame
left the scrubber walking the old range, and with two or three cipher
engines the frame rate did not scale. The bench case `scrub_range` and `make
bench-engines` fail on the unmended RTL and pass on release 1.4. The macros'
setup and hold checks now carry the 10% derate of their typical-only views,
and the power and IR checks run at SS, as the limits file sets.

Run 26 laid release 1.4 out first, from a clean checkout of 0df20f3, and its
sign-off ended `SIGNOFF PASS` (`runs/026_release_1_4.rst`). Its latest
register was clocked at 345.1 ps, over the flow's own target of 340 ps,
because global routing took two clock nets round a staging macro. Runs 28
and 29 tried to mend that at the tree stage and in the ECO stage, and were
dropped. Commit a01f1bd makes every global route of the routing stage weigh
the layers' resistance, and run 30 laid the block out again from a clean
clone of that commit (`runs/030_resistance_aware_route.rst`; its stages up to
placement are run 26's, whose inputs did not change). Its latest register is
clocked at 333.1 ps with 56.1 ps of skew, and every own check passes.

On run 30's layout, `signoff run --only` ran each check that run 26's
sign-off judged, but `rtl`, `bench`, `coverage` and `mutants`, in one run,
and passed them all but `goals`. A second run of `bench` and `goals` passed
`bench`. `goals` needs the figures of both runs at once, so it failed in
each: it is judged only in a whole run. The RTL did not change from run 26, whose sign-off passed `bench`,
`coverage` and `mutants`. The whole sign-off (`make signoff
SIGNOFF_FLAGS=--record`), with the rtl check (2 h 24 min in run 26) and a
new record for this layout, has not been run, so release 1.4 is not signed
off. The run with the release bars is still to be made.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +16.3 ps at SS in the functional mode (+191.0 at TT, +254.0 at FF), +953.9 ps in shift, pass (sign-off checks, extracted) | run 30 (sign-off checks) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +28.9 / +23.0 / +15.0 ps at SS / TT / FF in the functional mode, +14.8 ps at FF in shift, pass | run 30 (sign-off checks) |
| Setup and hold at the macros' data, address and enable pins, with their checks derated by 10% | slack not negative | setup +39.8 ps at SS, hold +68.4 ps at SS and +15.1 ps at FF (functional mode; shift alike), pass | run 30 (`scripts/macro_slack.tcl`) |
| Clock insertion at flops and SRAM clock pins | at most 350 ps | at most 333.1 ps, extracted, pass (flow target 340 ps) | run 30 (`scripts/clock_table.tcl`) |
| Clock skew | at most 80 ps | 56.1 ps, pass, extracted (flow target 70 ps) | run 30 (`scripts/clock_table.tcl`) |
| Idle power, without the macro estimate | at most 18.6 mW | 10.33 mW, no unit or macro gate running | run 30 (`make power-modes`, TT, on the flow's extraction) |
| Scrubbing-only power, without the macro estimate | at most 26.5 mW | 19.87 mW | run 30 (`make power-modes`, TT, on the flow's extraction) |
| Workload power, without the macro estimate | not above 61.0 mW | 31.19 mW (83.2 mW with the estimate) | run 30 (`make power-modes`, TT, on the flow's extraction) |
| Hold buffer area | under 10% of cell area | 2.70% (3,044 hold cells, 310.1 um2) | run 30 (`scripts/cell_report.tcl`) |
| SLVT cells | at most 35% | 7.51% (5,729 of 76,267) | run 30 (`scripts/cell_report.tcl`) |
| Starting utilization | 52% | 51.22%, 51.84% with the spare cells | run 30 (`scripts/utilization.tcl`) |
| Spare cells within reach of every logic cell | at most 16 um to a group's centre | 15.04 um at the tree stage, 135 groups of 13 cells (specification, section 6.9) | run 21 (`scripts/check_floorplan.py`) |
| Static IR drop per rail, at SS | at most 3% | 1.60% on VDD, 2.24% on VSS, on the workload's power, pass | run 30 (sign-off checks) |
| Frame interval x engines | at most 384 cycles | 366.8 x 1 (built design), 183.8 x 2 and 124.6 x 3 | bench run workload, run 30 (sign-off's bench check); `make bench-engines` |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 69,030 synthesized, 76,267 routed with 1,755 spare cells | run 30 |
| RTL line and branch coverage | 90% | 98.2% lines, 96.8% branches by the design's own bench | run 26 (sign-off; same RTL as run 30) |
| Mutants caught, all modules | 85% | 26 of 30 (86.7%) by the design's own bench, all control logic mutants caught, pass; the survivors are those that specification, section 8 lists | run 26 (sign-off; same RTL as run 30) |
| RTL against final netlist | every register and output equal | run 26's final netlist: pass (49 of 39,033 compare points on 20,000 random cycles, the rest proved); run 30's: not run (the sign-off's equiv check proved it equal to the synthesized netlist) | run 26 (sign-off), run 30 (sign-off checks) |
| Scan shift through all 16 chains | pattern through every chain | pass on the final netlist, 16 chains, 820 cycles | run 30 (`scripts/scan_shift.sh`) |
| Four-state reset run | no control output or gated clock unknown after reset | pass, 102 gated clocks | run 30, CI (`tests/fourstate/run_fourstate.sh`) |
| Routing, DRC, LVS | no marker, no open or short, GDS equals the database | pass (0 router markers, DRC and LVS checks passed) | run 30 (sign-off checks) |
| Slew | Liberty's limit (320 ps) | no pin over at SS, TT or FF; worst 286.7 ps at SS | run 30 (sign-off checks) |
| Clock pin slew at TT | at most 60 ps | no pin over (sign-off's clocks check passed) | run 30 (sign-off checks) |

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
5.3), the workload run built with two and three cipher engines against the
specification's 384 cycles a frame x engines (`make bench-engines`), `signoff
run signoff/squall_cfg.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its constraint, macro, supply, floorplan and spare cell checks, and `signoff
run --early` on the placed database. The tests and the flow run side by
side as two jobs. `.ci/run` runs it on a clean checkout with an empty home
folder. It took 16.0 minutes for commit 06211b4 on this machine, beside run
30's power run, with `SIGNOFF_CORES=4`, and 36.8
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
