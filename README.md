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

![Final layout of run 13](doc/layout.png)

The picture is run 13's final layout (cells by unit, wires left out):
staging macros in three back-to-back pairs in the middle band, row macros on
the north and south edges with the mask macro between rows 1 and 2, the
cipher engine (red) and GHASH (orange) in the west region, row writers
(olive) beside their macros.

## Status

Release 1.0 is the commit tagged `release-1.0`, whose flow inputs are those of
commit 6a581f2. The design is **not signed off**. Run 13
(`make signoff SIGNOFF_FLAGS=--record`, from a clean clone with an empty
build folder, its last stages at commit 6a581f2, see `runs/013_release.rst`)
went from the sources through GDS and the whole sign-off in both modes at SS,
TT and FF, and ended `SIGNOFF OPEN`. 26 checks passed, among them setup and hold in every mode and corner, routing, DRC, LVS, equivalence, the RTL comparison, gate-level simulation, coverage, mutants, power (111.8 mW on the workload at TT) and IR drop; electrical and clocks are open on their pending rows.

Three items hold the block from sign-off, each listed in `signoff/pending`
with its figure and cause:

- Slew on the scan enable's branches: 64 pins over the 320 ps limit at SS
  (worst 591.7 ps in the sign-off), 62 of them SE pins of flops and clock gate
  clones. The ECO stage repairs slew with `scan_en` held at its mode's
  constant, which leaves those nets out of repair, while its hold repair,
  with the case lifted, adds hold cells on them.
- The clock window: insertion up to 376.9 ps against 350 ps and 96.0 ps of
  skew against 80 ps at SS, extracted (`scripts/clock_table.tcl`). The
  latest registers of row writers 5 and 6 came out 32 and 43 ps later than
  the tree stage's model. Their clock groups span their own row macros, which
  the macro-side rule exempts; whether their wires go round those macros is
  not yet checked.
- Clock pin slew at TT: 36 register clock pins over 60 ps, worst 76.3 ps at
  `u_row_writer_2.readback_count[4]`, on row writer leaves whose cause is not
  yet found.

Hold at FF, which run 12 missed by 8.0 ps, passes since the ECO stage runs in
two rounds; run 12's two slew pins are mended by the ECO's driver buffers;
the staging macros now sit inside the clock window; and the mutant score
passes (86.7%). The release's views, power figures and port timing are in
`doc/integration.rst`, and the release note is `doc/release.rst`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +1.0 ps at SS in the functional mode (+187.1 at TT, +249.7 at FF; shift +954.4 at SS), pass (sign-off, extracted) | run 13 (sign-off) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +23.1 / +18.0 / +15.0 ps at SS / TT / FF in both modes, pass (run 12: -8.0 ps at FF) | run 13 (sign-off) |
| Clock insertion at flops and SRAM clock pins | at most 350 ps | 280.8 to 376.9 ps, miss (row writers 1, 5 and 6), extracted | run 13 (`scripts/clock_table.tcl`) |
| Clock skew | at most 80 ps | 96.0 ps, miss, extracted | run 13 (`scripts/clock_table.tcl`) |
| Hold buffer area | under 10% of cell area | 6.25% (7,229 hold cells, 737.7 um2) | run 13 (`scripts/cell_report.tcl`) |
| SLVT cells | at most 35% | 8.24% (6,665 of 80,935) | run 13 (`scripts/cell_report.tcl`) |
| Starting utilization | 52% | 51.97% | run 13 (`scripts/utilization.tcl`) |
| Static IR drop per rail | at most 3% | 1.56% on VDD, 2.57% on VSS at TT, on the workload's power | run 13 (sign-off) |
| Frame interval x engines | at most 384 cycles | 366.8 x 1 | bench run workload, run 13 (sign-off) |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 71,931 synthesized, 80,935 routed | run 13 |
| RTL line and branch coverage | 90% | 98.5% lines, 97.4% branches | run 13 (sign-off) |
| Mutants caught, all modules | 85% | 26 of 30 (86.7%), 19 of 20 in control logic, pass; row writer 1's gate enable term is caught only by `make bench` | run 13 (sign-off) |
| RTL against final netlist | every register and output equal | pass (12,217 of 12,264 registers proved, all 867 outputs) | run 13 (sign-off) |
| Scan shift through all 16 chains | pattern through every chain | pass on the final netlist, 16 chains, 820 cycles | run 13 (`scripts/scan_shift.sh`) |
| Four-state reset run | no control output unknown after reset | pass, in CI and in run 13 | run 13 (`tests/fourstate/run_fourstate.sh`) |
| Routing, DRC, LVS | no marker, no open or short, GDS equals the database | pass (0 router markers, 0 DRC violations, no open or short) | run 13 (sign-off) |
| Slew | Liberty's limit (320 ps) | 64 pins over at SS (worst 591.7 ps), 64 at TT, 55 at FF, pending | run 13 (own session; sign-off electrical open) |
| Clock pin slew at TT | at most 60 ps | 76.3 ps, 36 pins over, pending | run 13 (own session; sign-off clocks open) |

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
Run 13's synthesis of both has 71,931 standard cells, 582 fewer than run 11.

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
their generator, the four-state reset run in Icarus, the bench with its clock
gate checks (`make bench`, which reach into the units), `signoff run
signoff/squall_cfg.toml --only lock,design,bench,coverage,mutants` (coverage
is judged there, at 90% of lines and branches), the flow through global
placement with its constraint, macro, supply and floorplan checks, and
`signoff run --early` on the placed database. On a clean checkout of commit
b148615 with an empty home folder, `.ci/run` passed in 25.0 minutes while a
full run shared the machine (18.7 minutes alone for commit ac3b856); the
mutant check (9.5 minutes) and synthesis take most of it. A clean checkout of
commit b73a8cc, which holds the flow of run 13, passed in 20.3 minutes beside
run 13's sign-off.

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
Before global routing, `make tree-check` holds the tree stage's database to
the floorplan check, with the rule that no clock gate's or root group's
registers lie on both sides of a staging or the mask macro.

`make views` writes the hand-off views into `build/views/`: the GDS, the
abstract LEF (checked by `scripts/check_abstract.py`), a Liberty timing view
for SS, TT and FF (each written in a session with only its own corner
loaded, from the final constraints without the port drivers), the netlist,
the flow's SPEF and the sign-off's for each corner, and both modes'
constraints. `make view-table` gives each interface's port timing from the
Liberty views against its budget, and `make power-modes` the power while
loading, scrubbing and idle, and the leakage at each corner.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each
stage of the flow runs again only when the content of one of its inputs
changed (`flow/stage.py`). `make place` runs the flow to detailed
placement, `make picture` and `make picture-final` redraw the pictures, and
`make test-units` runs the unit testbenches, which CI leaves out because one
of them takes over ten minutes to compile.
