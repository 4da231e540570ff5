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

![Final layout of run 23](doc/layout.png)

The picture is run 23's final layout, with the registers, clock gates and
ties of each unit in its colour, the spare cells in magenta and all other
cells grey (wires left out): staging macros in three back-to-back pairs in
the middle band, row macros on the north and south edges with the mask macro
between rows 1 and 2, the cipher engine (red) and GHASH (orange) in the west
region, row writers (olive) beside their macros.

## Status

| Release | Commit | State |
|---|---|---|
| 1.2 | cd09c88 | **signed off** (run 19), the hand-off until release 1.3 ends its sign-off |
| 1.3, ECO-ready base | cb27ab3 | not signed off: every check that ended passed (run 23), the record is renewed (run 24), the run with the release bars is still to be made |
| 1.3.1, ECO 1 | c5fff34 and later | layout made and checked (run 25), not signed off |

Release 1.3 has release 1.2's RTL. It adds 135 groups of spare cells (1,755
cells, 196.8 um2, specification, section 6.9), stitches the scan chains by
clock group (final hold buffers 8,212 to 3,082), moves late clock branches
at the tree stage, and commits the hand-off views. Two clean builds of its
flow inputs gave the same results at every stage (run 23), and a third, from
a clean checkout of cb27ab3, gave the same results up to detailed routing
before it was stopped (run 24). The sign-off of run 23 passed 26 checks with
its rtl check unfinished. The sign-off command refuses `--release` with
`--record`, so run 24 renewed the record in a run of its own.

Release 1.3.1 changes the busy flag after a DESYNC that leaves a lone first
FDRI word, and the scrubber's start (release note, section 1). Release 1.3
stays frozen, so the change is kept as patches in `eco/` and made in release
1.3's routed database by `make eco1-layout`: two input pins moved to existing
nets, four nets rerouted, no spare cell used. Its own sign-off configuration
(`signoff/squall_cfg_eco1.toml`) freezes release 1.3's placement, layers,
pins, outline and clock tree, and its frozen check found no change. The
stage gave the same database on builds G and H. The committed views in
`views/` are now the ECO's. Its sign-off (run 25) passed every check but
the equivalence check, which a fresh synthesis of the patched copy left
undecided at one CRC register, so it ended SIGNOFF FAIL. Against
release 1.3's synthesis netlist with the same pin moves, now the ECO's
reference netlist, that check passed in a run of its own. The rtl check
against the patched RTL passed. A full run with the reference netlist is
still to be made.

The thinnest margins are hold at FF (+14.9 ps in release 1.3, +14.5 ps after
the ECO), setup at SS (+33.5 ps) and the clock window's 8.2 ps under the
flow's 340 ps target (331.8 ps).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +33.5 ps at SS in the functional mode (+185.3 at TT, +250.9 at FF), pass (sign-off, extracted) | run 23 (sign-off) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +26.7 / +22.1 / +14.9 ps at SS / TT / FF in the functional mode, +14.8 ps at FF in shift, pass | run 23 (sign-off) |
| Clock insertion at flops and SRAM clock pins | at most 350 ps | at most 331.8 ps, pass, extracted (flow target 340 ps) | run 23 (`scripts/clock_table.tcl`) |
| Clock skew | at most 80 ps | 61.2 ps, pass, extracted (flow target 70 ps) | run 23 (`scripts/clock_table.tcl`) |
| Idle power, without the macro estimate | at most 18.6 mW | 10.24 mW, no unit or macro gate running | run 23 (`make power-modes`) |
| Scrubbing-only power, without the macro estimate | at most 26.5 mW | 19.74 mW | run 23 (`make power-modes`) |
| Workload power, without the macro estimate | not above 61.0 mW | 31.01 mW (83.0 mW with the estimate) | run 23 (`make power-modes`) |
| Hold buffer area | under 10% of cell area | 2.74% (3,082 hold cells, 314.1 um2) | run 23 (`scripts/cell_report.tcl`) |
| SLVT cells | at most 35% | 7.96% (6,057 of 76,092) | run 23 (`scripts/cell_report.tcl`) |
| Starting utilization | 52% | 51.06%, 51.68% with the spare cells | run 23 (`scripts/utilization.tcl`) |
| Spare cells within reach of every logic cell | at most 16 um to a group's centre | 15.04 um at the tree stage, 135 groups of 13 cells (specification, section 6.9) | run 21 (`scripts/check_floorplan.py`) |
| Static IR drop per rail | at most 3% | 1.34% on VDD, 2.14% on VSS at TT, on the workload's power | run 23 (sign-off) |
| Frame interval x engines | at most 384 cycles | 366.8 x 1 | bench run workload, run 19 (sign-off) |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 68,715 synthesized, 76,092 routed with 1,755 spare cells | run 23 |
| RTL line and branch coverage | 90% | 98.5% lines, 96.9% branches by the design's own bench | run 23 (sign-off) |
| Mutants caught, all modules | 85% | 26 of 30 (86.7%) by the design's own bench, 20 of 20 in control logic, pass; row writer 1's gate enable term is caught only by `make bench`, and the other three survivors change nothing that a port can show (specification, section 8) | run 23 (sign-off) |
| RTL against final netlist | every register and output equal | pass (12,223 of 12,271 registers proved, 48 compare points on 20,000 random cycles; all 867 outputs) | run 19 (sign-off) |
| Scan shift through all 16 chains | pattern through every chain | pass on the final netlist, 16 chains, 820 cycles | run 23 (`scripts/scan_shift.sh`) |
| Four-state reset run | no control output or gated clock unknown after reset | pass, 102 gated clocks | run 23, CI (`tests/fourstate/run_fourstate.sh`) |
| Routing, DRC, LVS | no marker, no open or short, GDS equals the database | pass (0 router markers, 0 DRC violations on the 69 windows of the sign-off's draw and of five more draws, at least 206 of 345 windows together, no open or short) | run 23 (sign-off, `--seed` 11 to 15) |
| Slew | Liberty's limit (320 ps) | no pin over at SS, TT or FF; worst 287.7 ps at SS | run 23 (sign-off) |
| Clock pin slew at TT | at most 60 ps | 21.6 ps, no pin over | run 19 (sign-off) |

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
folder. It took 30.5 minutes for commit 5c36c29 on this machine, beside one
sign-off run, and 36.8 minutes on the CI server for commit 2612981, whose
single make held the flow back behind the tests. Both are over the 20
minutes that the project aims at. It was 22.3 minutes for release 1.2's
records, before the review cases added their runs to the bench and the
mutant check, and the split of the newer time was not measured. Earlier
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
