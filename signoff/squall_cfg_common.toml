# ============================================================================
# squall_cfg_common.toml
# Sign-off settings shared by release 1.3 and its ECOs
# ============================================================================

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Shift mode port budgets
# ============================================================================
# The specification's budgets are for the functional mode. In shift mode
# the same ports keep them against scan_clk, and the scan ports get 30% of
# the 10 ns shift cycle outside the block.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# In the functional mode the scan ports are quiet. The SDC still times them
# with the side-band budgets (500 ps in, 400 ps out), so that no path
# through a chain end is left unconstrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "pkt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "key_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "row*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ============================================================================
# Macros
# ============================================================================
# The kit's regfile model has single-port pins, and the fakeram model ORs
# write data into the array, so both use the project's models.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the reset pin is asynchronous and enters through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "shift mode holds the reset tree inactive, so the reset pin reaches no chain"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["sts_event_code[3]"]
reason = "event codes 8 to 15 are reserved by the interface, so the top bit of the code is always 0"
