# ============================================================================
# views_sdc.tcl
# Hand-off constraints of one mode, in plain numbers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode  $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Constraints on the routed clock tree
# ----------------------------------------------------------------------------
# One corner is loaded a session, as in the sign-off. With two loaded, the
# timer mixes their clock latencies, and the reference register that the
# constraints choose is the one nearest the mean at both corners.
set side $::env(VIEW_SIDE)
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 994 "views: [llength [sta::scenes]] corners loaded for the $side side, not one"
}
set scene [lindex [sta::scenes] 0]

# The parasitics are read first, because the constraints take the registers'
# clock arrival while they are read.
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set_propagated_clock [all_clocks]

set as_read $views/view_${mode}_$side.sdc
write_sdc -no_timestamp $as_read

# ----------------------------------------------------------------------------
# Port delays in numbers
# ----------------------------------------------------------------------------
# The constraints count each port delay from a register's clock pin, which
# the integrator's timer does not have. The pin's clock arrival goes into the
# number instead, added to an input delay and taken from an output delay, at
# the corner where the check binds: the late arrival at SS for -max (the
# first session) and the early one at FF for -min (the second). Setup at SS
# and hold at FF then see the layout's port delays. At the other corner
# inputs are timed tighter and outputs looser, by the change of the clock
# arrival between SS and FF.
proc clock_arrival {pin_name clock_name scene side} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    utl::error FLW 990 "views: no arrival of $clock_name at $pin_name in $scene"
  }
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock_name] time rise]]
  return [expr {($side eq "max" ? $late : $early) - $edge_time}]
}

set source [open $as_read]
set lines  [split [read $source] "\n"]
close $source

set arrivals {}
set numbered 0
set left     0
set written  {}
foreach line $lines {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{(\S+)\}\](.*)$} \
         $line -> command delay clock_name before pin_name after]} {
    set sides [regexp -all -inline {\s-(?:min|max)\M} "$before $after"]
    if {[llength $sides] != 1 || [string match *-clock_fall* $before]} {
      utl::error FLW 991 "views: port delay not on one of -min and -max from a rising edge: $line"
    }
    if {[string trim [lindex $sides 0] " -"] ne $side} {
      incr left
      continue
    }
    if {![dict exists $arrivals $pin_name]} {
      dict set arrivals $pin_name [clock_arrival $pin_name $clock_name $scene $side]
    }
    set arrival [dict get $arrivals $pin_name]
    set delay   [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line    "$command [format %.4f $delay] -clock \[get_clocks {$clock_name}\]$before$after"
    incr numbered
  } elseif {[string match *-reference_pin* $line]} {
    utl::error FLW 992 "views: unread reference pin: $line"
  } elseif {$side eq "min"} {
    continue
  }
  lappend written $line
}
file delete $as_read

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
# The first session writes the file with its -max delays and a closing line
# that counts the -min delays left to the second, which appends them.
set target_name $views/$::env(DESIGN_NAME)_$mode.sdc
set hold_line   "# Hold-side port delays at the FF corner: %d"
if {$side eq "max"} {
  lappend written [format $hold_line $left]
} else {
  set target   [open $target_name]
  set existing [string trimright [read $target] "\n"]
  close $target
  if {![scan [lindex [split $existing "\n"] end] $hold_line expected] || $expected != $numbered} {
    utl::error FLW 995 "views: $target_name does not end with [format $hold_line $numbered]"
  }
  set written [linsert $written 0 $existing]
}

set target [open $target_name w]
puts $target [join $written "\n"]
close $target
utl::info FLW 993 "views: $mode constraints, $numbered port delays on the $side side from the clock arrival at $scene"
