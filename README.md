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

![Final layout of run 11](doc/layout.png)

The picture is run 11's final layout (cells by unit, wires left out):
staging macros in three back-to-back pairs in the middle band, row macros on
the north and south edges with the mask macro between rows 1 and 2, the
cipher engine (red) and GHASH (orange) in the west region, row writers
(olive) beside their macros.

## Status

The design is **not signed off**. Run 11 (`make signoff` in a clean clone of
commit ac3b856, with the ECO stage fixed twice during the run, up to commit
b92348b) went from the sources through GDS and the whole sign-off in both
modes at SS, TT and FF. It ended `SIGNOFF FAIL` with 23 checks passed, among
them setup in every mode and corner, routing, DRC, LVS, equivalence,
gate-level simulation, power and IR drop. The rtl and slack checks failed
only because four pending rows had stopped failing (the RTL comparison now
passes in full, and so does hold in the functional mode at SS and TT); those
rows are gone. Open are hold at FF (-8.5 ps on one endpoint) and on the
scan enable's paths in the shift mode (-20.8 ps), slew on 49 pins, clock-pin
slew on 18 pins of row writer 1, the mutant score, and the clock table
(insertion over 350 ps in row writer 1 alone, up to 394.9 ps, and 136.1 ps of
skew, 86 ps without row writer 1).

Run 12 (`make signoff` at commit 470a129 in a copy of run 11's build folder,
which kept the stages up to detailed routing by their content keys) ran the
fixed ECO stage, the final stage and the whole sign-off again. It ended
`SIGNOFF FAIL` with 23 checks passed; hold in the shift mode now passes at SS
and TT, and only two slew misses are left. The one hold miss left, at FF in
both modes on a scan hop in row writer 5 (-8.0 ps), came from the ECO stage's
own timing: when hold cells split a net, the driver kept its extracted load,
so the flop that drives it was timed slower than it is. Commit 0501101 runs
the ECO stage in a second round on the first one's extracted output; tried on
run 12's database, it mended that endpoint (+15.0 ps of hold at FF in both
modes in a session of one corner, not in sign-off). No whole run has yet been
made with the second round. `make views` wrote run 11's hand-off views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +21.8 ps at SS, pass in both modes at SS, TT and FF (sign-off, extracted) | run 12 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack not negative | +12.9 / +3.1 / -8.0 ps at SS / TT / FF in both modes, 1 endpoint at FF, pending (run 11: shift -20.8 ps on scan_en paths) | run 12 (sign-off) |
| Clock insertion and skew at flops and SRAM clock pins, by group and macro | `scripts/clock_table.tcl` | at most 350 ps of insertion and 80 ps of skew at SS, extracted |
| Clock skew | at most 80 ps | 136.3 ps (miss), extracted | run 12 (`scripts/clock_table.tcl`) |
| Hold buffer area | under 10% of cell area | 6.29% (7,332 buffers, 748.2 um2) | run 12 (`scripts/cell_report.tcl`) |
| SLVT cells | at most 35% | 8.27% (6,746 of 81,540) | run 12 (`scripts/cell_report.tcl`) |
| Starting utilization | 52% | 52.26% | run 11 (`scripts/utilization.tcl`) |
| Static IR drop per rail | at most 3% | 1.90% on VDD, 2.57% on VSS at TT, on the workload's 111.9 mW | run 12 (sign-off) |
| Frame interval x engines | at most 384 cycles | 366.8 x 1 | bench run workload, run 11 (sign-off) |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 72,513 synthesized (65,812 logic cells in sign-off's count), 81,540 routed | run 12 |
| RTL line and branch coverage | 90% | 98.2% lines, 97.2% branches | run 11 (sign-off) |
| Mutants caught, all modules | 85% | 86.7% (26 of 30, 3 more proved equivalent), and 19 of 20 in control logic, pass; row writer 1's gate enable term is caught only by `make bench` | sign-off's function checks after the key guard |
| RTL against final netlist | every register and output equal | pass (12,385 of 12,433 registers proved, 64 random runs) | runs 11 and 12 (sign-off) |
| Scan shift through all 16 chains | pattern through every chain | pass on the final netlist, 16 chains, 831 cycles | runs 11 and 12 (`scripts/scan_shift.sh`) |
| Four-state reset run | no control output unknown after reset | pass, in CI and in run 11 | `tests/fourstate/run_fourstate.sh` |
| Routing, DRC, LVS | no marker, no open or short, GDS equals the database | pass | runs 11 and 12 (sign-off) |
| Slew | Liberty's limit (320 ps) | 2 pins over at SS (worst 362.2 ps), none at TT and FF, pending (run 11: 49 pins) | run 12 (sign-off) |
| Clock pin slew at TT | at most 60 ps | 95.6 ps, 18 pins over (row writer 1), pending | run 12 (sign-off) |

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

Two later changes answer the design review. The first takes out logic that
could not act or repeated other logic: the row writer's frame replay, the
staging row timer, the decompressor's own copy of `next_far()` and an unused
package constant. The second guards the key port against a cipher block (case
K1 of the design review). Neither has yet been through the flow's synthesis.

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
ac3b856 with an empty home folder, `.ci/run` took 18.7 minutes and passed,
within the 20 minutes that CI aims at; the mutant check (7.3 minutes) and
synthesis take most of it. A clean checkout of commit 0501101 passed too, in
22.7 minutes beside a sign-off run. Since the key guard's RTL change the mutant
check passes.

`make bench` builds the same bench under `tb/squall_cfg_gate_tb.sv` and runs
the twelve runs of `design.json` and the run key_after_cblk. The sign-off
allows a bench twelve runs, so key_after_cblk stands in
`signoff/squall_cfg.toml` as a second bench of the same top, which counts for
coverage and mutants. The top of `make bench` adds checks on the clock gates
of the row writers and the cipher engine. A unit's gated clock must give an
edge at every reset edge and for every word or operation the unit handles,
and it must be still when the unit has had no work for 8 cycles on either
side. The checks look inside the design, which the sign-off's bench may not,
so the sign-off runs the bench without them and CI does not run them.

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
| Clock insertion at flops and SRAM clock pins | at most 350 ps | 258.7 to 394.9 ps (miss, row writer 1 only), extracted | runs 11 and 12 (`scripts/clock_table.tcl`) |
| Cells, SLVT share, hold buffer area | `scripts/cell_report.tcl` | SLVT at most 35% of cells, hold buffers under 10% of cell area |
| Starting utilization | `scripts/utilization.tcl` | 52% within one point |

Each own check prints its figures and fails on a miss or a missing input.
`make views` writes the hand-off views into `build/views/`: the GDS, the
abstract LEF, a Liberty timing view for SS and one for FF (each written in a
session with only its own corner loaded, from the final constraints without
the port drivers), the netlist, the SPEF and both modes' constraints.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each
stage of the flow runs again only when the content of one of its inputs
changed (`flow/stage.py`). `make place` runs the flow to detailed
placement, `make picture` and `make picture-final` redraw the pictures, and
`make test-units` runs the unit testbenches, which CI leaves out because one
of them takes over ten minutes to compile.
