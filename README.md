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

![Final layout of run 14](doc/layout.png)

The picture is run 14's final layout (cells by unit, wires left out):
staging macros in three back-to-back pairs in the middle band, row macros on
the north and south edges with the mask macro between rows 1 and 2, the
cipher engine (red) and GHASH (orange) in the west region, row writers
(olive) beside their macros.

## Status

The design is **not signed off from a clean build**. Run 14 (`make place`,
`make final` and `make signoff SIGNOFF_FLAGS=--record` in a clone with an
empty build folder; flow stages at commit 114c5d4, sign-off at commit 789ab3a;
see `runs/014_clock_groups.rst`) ended `SIGNOFF PASS` with 28 checks passed,
and release 1.1 was taken from it (documents at commit 8b7cb42). Run 15, one
`make signoff` from a clean checkout of commit 163b0dc, did not repeat it: it
ended `SIGNOFF FAIL` on the electrical check, with three pins over the 320 ps
slew limit at SS, TT and FF (worst `place11631/A`, 340.4 ps at SS), setup
+9.0 ps at SS and hold +14.8 ps at FF. Release 1.1's sign-off therefore did
not repeat from a clean checkout. The flow now repairs slew, setup and the
clock window to margins inside the specification's limits (specification,
section 7.1), and each stage records its outputs' checksums so that two builds
of one commit can be compared. Run 16 (`runs/016_repeatable.rst`) found the
tree stage's tie order among clock sinks to follow memory addresses, fixed it
at commit c14e3e8, and two builds of those flow inputs are equal through global
routing. Neither build has reached the final database yet, so release 1.1.1,
which must rebuild to `SIGNOFF PASS`, is not made. Release 1.0 (run 13, flow inputs of commit
6a581f2) was not signed off.

Run 14 closed run 13's three open items in the flow, each at its cause:

- The clock window: run 13's late row writers had their gate-to-first-buffer
  wires routed round their own row macros, which the clock group rule had
  left out. Clock groups are now split at every macro, and the tree builder
  clusters no sinks. Insertion went from 280.8-376.9 ps to 277.7-337.2 ps and
  skew from 96.0 to 59.5 ps at SS, extracted (`scripts/clock_table.tcl`).
- Slew on the scan enable's branches: in each ECO round the stage's driver
  buffers had put a BUFx4f behind a BUFx24 of the scan enable's tree, which
  left two weak buffers in series driving 63 loads, and `repair_design`, run
  with `scan_en` held constant, left those nets alone. The ECO stage now
  lifts the case for `repair_design` and buffers no strong driver. No pin is
  over the slew limit at any corner.
- Clock pin slew at TT: 28.7 ps in the sign-off (limit 60; run 13: 76.3 ps),
  with the same clock group change.

The release's views, power figures and port timing are in
`doc/integration.rst`. Thin margins remain, listed in the release note:
setup at SS is +8.4 ps, the worst slew at SS is 317.5 ps against 320 ps, and
the clock window ends 12.8 ps under its limit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +8.4 ps at SS in the functional mode (+186.2 at TT, +251.0 at FF; shift +954.0 at SS), pass (sign-off, extracted) | run 14 (sign-off) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +18.3 / +16.7 / +14.8 ps at SS / TT / FF in both modes, pass | run 14 (sign-off) |
| Clock insertion at flops and SRAM clock pins | at most 350 ps | 277.7 to 337.2 ps, pass, extracted | run 14 (`scripts/clock_table.tcl`) |
| Clock skew | at most 80 ps | 59.5 ps, pass, extracted | run 14 (`scripts/clock_table.tcl`) |
| Hold buffer area | under 10% of cell area | 5.99% (6,939 hold cells, 708.2 um2) | run 14 (`scripts/cell_report.tcl`) |
| SLVT cells | at most 35% | 8.43% (6,811 of 80,768) | run 14 (`scripts/cell_report.tcl`) |
| Starting utilization | 52% | 51.97% | run 14 (`scripts/utilization.tcl`) |
| Static IR drop per rail | at most 3% | 1.52% on VDD, 2.44% on VSS at TT, on the workload's power | run 14 (sign-off) |
| Frame interval x engines | at most 384 cycles | 366.8 x 1 | bench run workload, run 14 (sign-off) |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 71,931 synthesized, 80,768 routed | run 14 |
| RTL line and branch coverage | 90% | 98.5% lines, 97.4% branches | run 14 (sign-off) |
| Mutants caught, all modules | 85% | 26 of 30 (86.7%), 19 of 20 in control logic, pass; row writer 1's gate enable term is caught only by `make bench` | run 14 (sign-off) |
| RTL against final netlist | every register and output equal | pass (12,217 of 12,264 registers proved, 47 compare points on 20,000 random cycles; all 867 outputs) | run 14 (sign-off) |
| Scan shift through all 16 chains | pattern through every chain | pass on the final netlist, 16 chains, 820 cycles | run 14 (`scripts/scan_shift.sh`) |
| Four-state reset run | no control output unknown after reset | pass, in CI and in run 14 | run 14 (`tests/fourstate/run_fourstate.sh`) |
| Routing, DRC, LVS | no marker, no open or short, GDS equals the database | pass (0 router markers, 0 DRC violations, no open or short) | run 14 (sign-off) |
| Slew | Liberty's limit (320 ps) | no pin over at SS, TT or FF; worst 317.5 ps at SS | run 14 (sign-off) |
| Clock pin slew at TT | at most 60 ps | 28.7 ps, no pin over | run 14 (sign-off) |

Runs are recorded in `runs/`. The engine count is 1 (`CIPHER_ENGINES` in
`rtl/cfg_pkg.sv`), because the first trial synthesis with two engines gave
106,843 cells and one engine comes nearest the 50,000-cell estimate.

## RTL freeze

The RTL is frozen at commit 1c7d546 with one cipher engine. Its synthesis has
72,406 standard cells (9,374 um2) besides the 15 macros. The outline is frozen
with it: die 223.56 x 149.04 um, core 219.24 x 144.72 um (1.5 to 1), at a
starting utilization of 52.12% (`scripts/utilization.tcl`, run 7). A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

One RTL change has been made since: commit 8bf80f2 resets the scrubber's
event code register, because the sign-off's rtl check found that synthesis
had tied its bit 2 to 1 (the register had no reset and every load sets that
bit). The same commit maps arrays to flops ahead of synthesis and keeps the
state machines' encoding, so that registers keep their RTL names and meanings.
Its synthesis has 72,513 standard cells, 107 more than at the freeze.

Two later changes answer the design review. The first (commit 219f69c)
takes out logic that could not act or repeated other logic: the row writer's
frame replay, the staging row timer, the decompressor's own copy of
`next_far()` and an unused package constant. The second (commit 4170180)
guards the key port against a cipher block (case K1 of the design review).
Run 13's synthesis of both has 71,931 standard cells, 582 fewer than run 11,
and run 14's is the same.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/files.f` is the file list |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | self-checking top-level testbench and fabric row model |
| `model/` | Python reference model; `model/gen_cases.py` writes `tests/cases/` |
| `tests/` | model tests, unit testbenches, generated cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the make-driven flow on ORFS, settings by stage |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The flow needs OpenROAD, ORFS (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off and is
not part of this repository.

## Test command

    make ci

It runs the reference model's tests and checks the committed cases against
their generator, the power breakdown's tests on a small netlist (`make
test-power`), the four-state reset run in Icarus, the bench with its clock
gate checks (`make bench`, which reach into the units), `signoff run
signoff/squall_cfg.toml --only lock,design,bench,coverage,mutants` (coverage
is judged there, at 90% of lines and branches), the flow through global
placement with its constraint, macro, supply and floorplan checks, and
`signoff run --early` on the placed database. On a clean checkout of commit
b148615 with an empty home folder, `.ci/run` passed in 25.0 minutes while a
full run shared the machine (18.7 minutes alone for commit ac3b856); the
mutant check (9.5 minutes) and synthesis take most of it. A clean checkout of
commit f802e98, which holds the flow of run 14, passed in 22.8 minutes beside
run 14's detailed routing, and one of commit 8b7cb42, with run 14's records and
the empty pending list, in 20.8 minutes on its own. One of commit 8614208,
with the new bench case, passed in 35.7 minutes beside two flow runs, and one
of commit 4ee5004, with the power breakdown's tests, in 24.9 minutes with
`SIGNOFF_CORES=4`.

## Full sign-off

    make signoff

It runs the flow from the sources to GDS (synthesis, floorplan, placement
with the scan chains, the clock tree, global and detailed routing, the two
rounds of the ECO stage and the final stage), then `signoff run signoff/squall_cfg.toml` with
every check in both modes at SS, TT and FF, then `scripts/own_checks.sh`:

| Own check | Script | Limit |
|---|---|---|
| Shift through every scan chain on the final netlist | `scripts/scan_shift.sh` | pattern out equals pattern in, chain lengths as stitched |
| Four-state reset run of the RTL | `tests/fourstate/run_fourstate.sh` | no control output or gated clock unknown after reset |
| Clock insertion and skew at flops and SRAM clock pins, by group and macro | `scripts/clock_table.tcl` | at most 350 ps of insertion and 80 ps of skew at SS, extracted |
| Cells, SLVT share, hold buffer area | `scripts/cell_report.tcl` | SLVT at most 35% of cells, hold buffers under 10% of cell area |
| Starting utilization | `scripts/utilization.tcl` | 52% within one point |

Each own check prints its figures and fails on a miss or a missing input.
The flow closes to margins inside the specification's limits (specification,
section 7.1) and stops where it misses them. Before global routing, `make
tree-check` holds the tree stage's database to the floorplan check, with the
rule that no clock gate's or root group's registers lie on both sides of a
macro, and to the tree stage's clock window targets of 330 ps and 60 ps. The
ECO stage ends with `flow/eco_check.tcl`, which extracts its output and fails
on any pin over the flow's slew target of 288 ps.

Each stage writes the checksums of its outputs beside its stamp, and `make
stage-sums` lists them in flow order with each stage's key, so that two builds
of one commit can be compared stage by stage. The GDS checksum is taken with
the writer's dates zeroed.

`make views` writes the hand-off views into `build/views/`: the GDS, the
abstract LEF (checked by `scripts/check_abstract.py`), a Liberty timing view
for SS, TT and FF (each written in a session with only its own corner
loaded, from the final constraints without the port drivers), the netlist,
the flow's SPEF and the sign-off's for each corner, and both modes'
constraints. The constraints are written from the final database
(`flow/views_sdc.tcl`) with each port delay a plain number that holds the
registers' clock arrival, late at SS and early at FF, and
`scripts/check_sdc.py` stops the target on a constraint file that sources
another file or uses a Tcl variable or procedure. `make view-table` gives
each interface's port timing from the Liberty views against its budget,
and `make power-modes` the power while loading, scrubbing and idle, and the
leakage at each corner. The same target splits each of the three cases by
group (clock network, registers, logic, macros), by unit and by register
class (`runs/017_power_breakdown.rst`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each
stage of the flow runs again only when the content of one of its inputs
changed (`flow/stage.py`). `make place` runs the flow to detailed
placement, `make picture` and `make picture-final` redraw the pictures, and
`make test-units` runs the unit testbenches, which CI leaves out because one
of them takes over ten minutes to compile.
