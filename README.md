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

![Placement of run 3](doc/placement.png)

The placement above is run 3 (commit f7cd499): staging macros in three
back-to-back pairs in the middle band, row macros on the north and south
edges with the mask macro between rows 1 and 2, the cipher engine (red)
and GHASH (orange) in the west region, row writers (olive) beside their
macros.

## Status

The design is **not signed off**. The full RTL passes its own testbench and
is placed at 1.0 GHz. The clock tree, routing, GDS and the full sign-off
have not been run yet. One run of the flow's stock tree stage (run 5)
stopped in hold repair, because the constraints were not read again after
the tree, and the designed tree is the next step. The open items are
listed in `signoff/pending` and in the table below.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack not negative | +20.6 ps placed, ideal clocks | run 3 |
| Hold at SS and FF, 8 ps uncertainty | slack not negative | not run (no clock tree yet) | |
| Clock insertion at flops and SRAM clock pins | at most 350 ps | not run | |
| Clock skew | at most 80 ps | not run | |
| Hold buffer area | under 10% of cell area | not run | |
| SLVT cells | at most 35% | 4.9% (3,748 of 76,945) placed | run 3 |
| Starting utilization | 52% | 52.2% | run 3 |
| Static IR drop per rail | at most 3% | not run | |
| Frame interval x engines | at most 384 cycles | 366.8 x 1 | run 4 (bench run workload) |
| Readback word to `sts_verify_error` | at most 5 cycles | 4 cycles (asserted) | bench run verify_fail |
| Cells | about 50,000, ceiling 100,000 | 72,468 synthesized | run 3 |
| RTL line and branch coverage | 90% | 98.0% lines, 96.9% branches | run 4 (signoff coverage) |
| Mutants caught, all modules | 85% | 76.7% (23 of 30), pending | run 4 (signoff mutants) |
| Mutants caught, control logic | 70% | 90% (18 of 20) | run 4 (signoff mutants) |

Runs are recorded in `runs/`. The engine count is 1 (`CIPHER_ENGINES` in
`rtl/cfg_pkg.sv`), because the first trial synthesis with two engines gave
106,843 cells and one engine comes nearest the 50,000-cell estimate.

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
their generator, `signoff run signoff/squall_cfg.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement with its constraint, macro, supply and floorplan checks, and
`signoff run --early` on the placed database. On a clean checkout it took
about 45 minutes (run 4), against the 20 minutes that CI aims at; synthesis,
global placement and the mutant check take most of it. `make place` runs the flow to
detailed placement, `make picture` redraws the placement picture, and
`make test-units` runs the unit testbenches, which CI leaves out because one
of them takes over ten minutes to compile.
