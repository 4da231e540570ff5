# ============================================================================
# squall_cfg_eco1.toml
# Sign-off configuration of ECO 1 on release 1.3
# ============================================================================

include  = ["signoff/squall_cfg.limits.toml", "signoff/squall_cfg_common.toml"]
design   = "build/eco/design.json"
patience = 4

# The design file is release 1.3's with the patched copy of the RTL, written
# by make eco1-design. The netlist is release 1.3's synthesis netlist with
# the layout's pin moves (make eco1-netlist). The rtl check compares the
# final netlist with the patched copy.
[files]
synth = "build/orfs/results/asap7/squall_cfg/eco1/1_2_eco1.v"
odb   = "build/orfs/results/asap7/squall_cfg/eco1/6_final.odb"
gds   = "build/orfs/results/asap7/squall_cfg/eco1/6_final.gds"

# ============================================================================
# Frozen base
# ============================================================================
# Release 1.3 is handed off, so its cells, wires on the masks that the ECO
# does not reach, pins and clock tree must stay as they are. The ECO moves
# one input of each of two gates to a net that the base has, and reroutes
# the four nets whose pins changed.
[frozen]
start  = "build/orfs/results/asap7/squall_cfg/base/6_final.odb"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only ECO on the handed-off release 1.3: no cell is added, moved or resized, and only the nets of the two moved pins are routed again"

# The ECO's plan: two pins moved, four nets rerouted
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4

# ============================================================================
# More bench runs
# ============================================================================
# Release 1.3's further runs, and the case of the change itself, which fails
# on release 1.3's RTL.
[[extra_bench]]
top       = "squall_cfg_tb"
files     = ["tb/fabric_row.sv", "tb/squall_cfg_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=key_after_cblk", "+case=scrub_after_reset"]

[[extra_bench]]
top       = "squall_cfg_tb"
files     = ["tb/fabric_row.sv", "tb/squall_cfg_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=review_rows +case_dir=tests/review/cases/review_rows",
             "+case=review_stream +case_dir=tests/review/cases/review_stream",
             "+case=lone_word +case_dir=eco/cases/lone_word"]

# ============================================================================
# Hand-off views
# ============================================================================
# The committed views are the ECO's, since the block is handed off with it.
# make eco1-views writes them from the ECO's final database before the
# sign-off runs.
[[rebuilt]]
committed = "views/squall_cfg.lef"
built     = "build/eco1_views/squall_cfg.lef"

[[rebuilt]]
committed = "views/squall_cfg_*.lib"
built     = "build/eco1_views/squall_cfg_*.lib"

[[rebuilt]]
committed = "views/squall_cfg_*.sdc"
built     = "build/eco1_views/squall_cfg_*.sdc"
