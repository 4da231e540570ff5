# ============================================================================
# shift.sdc
# Scan shift mode constraints of squall_cfg (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode on: the synchronized reset is held inactive.
set_case_analysis 1 [get_ports scan_mode]

# The clock mux is held on scan_clk at its select pin, not at scan_en, so
# that scan_en stays free and its paths to every scan enable and clock gate
# test enable are timed against scan_clk.
set_case_analysis 1 [get_pins u_clock_mux.u_select/Y]

# The functional clock is held low while the chains shift. The mux passes
# only scan_clk here, and a toggling cfg_clk input would otherwise lend its
# trunk slew to the mux output.
set_case_analysis 0 [get_ports cfg_clk]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays and their setup
# and hold checks carry a 10% derate. A check derate of 1.10 makes both the
# setup time and the hold time 10% longer.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_check 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan interface, 30% of the shift cycle outside the block
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 3000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# The functional ports keep their own budgets, now against scan_clk, so that
# no port register is left unconstrained while the chains shift.
set_input_delay  {*}$outside -max 350 [get_ports {pkt_valid pkt_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pkt_valid pkt_data[*]}]
set_input_delay  {*}$outside -max 500 [get_ports {key_valid key_index[*] key_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {key_valid key_index[*] key_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {pkt_ready key_ready sts_*}]
set_output_delay {*}$outside -min 0   [get_ports {pkt_ready key_ready sts_*}]

set row_inputs  [get_ports {row*_rb_valid row*_rb_data[*]}]
set row_outputs [get_ports {row*_wr_* row*_addr[*] row*_rb_req row*_rb_addr[*]}]
set_input_delay  {*}$outside -max 550 $row_inputs
set_input_delay  {*}$outside -min 0   $row_inputs
set_output_delay {*}$outside -max 550 $row_outputs
set_output_delay {*}$outside -min 0   $row_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n still reaches the first synchronizer stage. Its wire is bounded to
# one functional cycle and it has no hold check, as in the functional mode.
# Its input delay carries no reference pin, so the bound stays free of clock
# latency.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
