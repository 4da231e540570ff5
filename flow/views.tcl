# ============================================================================
# views.tcl
# Hand-off timing view and abstract for one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner [lindex $::env(CORNERS) 0]
set views  $::env(VIEWS_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------
# write_timing_model would count the constraints' input driver into every
# arc, and the integrator's own driver would then be counted twice.
set source   [open $::env(RESULTS_DIR)/6_final.sdc]
set filtered [open $views/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $views/view_$corner.sdc

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
