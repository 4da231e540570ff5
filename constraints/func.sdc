# ============================================================================
# func.sdc
# Functional mode constraints of squall_cfg (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name cfg_clk -period 1000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode off: the clock mux passes cfg_clk and the synchronized reset acts.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable off: every scan flop captures its D input and the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low. The mux passes only cfg_clk here, and a toggling
# scan_clk input would otherwise lend its slow trunk slew to the mux output.
set_case_analysis 0 [get_ports scan_clk]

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
set outside [at_mean_arrival cfg_clk]

# packet interface
set_input_delay  {*}$outside -max 350 [get_ports {pkt_valid pkt_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pkt_valid pkt_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports pkt_ready]
set_output_delay {*}$outside -min 0   [get_ports pkt_ready]

# key store
set_input_delay  {*}$outside -max 500 [get_ports {key_valid key_index[*] key_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {key_valid key_index[*] key_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports key_ready]
set_output_delay {*}$outside -min 0   [get_ports key_ready]

# status
set_output_delay {*}$outside -max 400 [get_ports sts_*]
set_output_delay {*}$outside -min 0   [get_ports sts_*]

# rows 0 to 7
set row_inputs  [get_ports {row*_rb_valid row*_rb_data[*]}]
set row_outputs [get_ports {row*_wr_* row*_addr[*] row*_rb_req row*_rb_addr[*]}]
set_input_delay  {*}$outside -max 550 $row_inputs
set_input_delay  {*}$outside -min 0   $row_inputs
set_output_delay {*}$outside -max 550 $row_outputs
set_output_delay {*}$outside -min 0   $row_outputs

# scan chains, quiet in this mode but timed with the side-band budgets so
# that no path through the chain ends is left unconstrained
set_input_delay  {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and only feeds the first stage of the
# reset synchronizer. Its wire is bounded to one cycle and it has no hold
# check, because the synchronizer resolves the crossing. Its input delay
# carries no reference pin, so the bound stays free of clock latency.
set_input_delay 0 -clock cfg_clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
