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
# The parasitics are read first, because the constraints take the registers'
# clock arrival while they are read.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
read_sdc [dict get [list func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set_propagated_clock [all_clocks]

set as_read $views/view_$mode.sdc
write_sdc -no_timestamp $as_read

# ----------------------------------------------------------------------------
# Port delays in numbers
# ----------------------------------------------------------------------------
# The constraints count each port delay from a register's clock pin, which
# the integrator's timer does not have. The pin's clock arrival goes into the
# number instead, added to an input delay and taken from an output delay, at
# the corner where the check binds: the late arrival at SS for -max and the
# early one at FF for -min. Setup at SS and hold at FF then see the layout's
# port delays. At the other corner inputs are timed tighter and outputs
# looser, by the change of the clock arrival between SS and FF.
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
set written {}
foreach line $lines {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{(\S+)\}\](.*)$} \
         $line -> command delay clock_name before pin_name after]} {
    set sides [regexp -all -inline {\s-(?:min|max)\M} "$before $after"]
    if {[llength $sides] != 1 || [string match *-clock_fall* $before]} {
      utl::error FLW 991 "views: port delay not on one of -min and -max from a rising edge: $line"
    }
    set side [string trim [lindex $sides 0] " -"]
    if {![dict exists $arrivals $pin_name $side]} {
      dict set arrivals $pin_name $side [clock_arrival $pin_name $clock_name [dict get {max slow min fast} $side] $side]
    }
    set arrival [dict get $arrivals $pin_name $side]
    set delay   [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line    "$command [format %.4f $delay] -clock \[get_clocks {$clock_name}\]$before$after"
    incr numbered
  } elseif {[string match *-reference_pin* $line]} {
    utl::error FLW 992 "views: unread reference pin: $line"
  }
  lappend written $line
}

set target [open $views/$::env(DESIGN_NAME)_$mode.sdc w]
puts -nonewline $target [join $written "\n"]
close $target
file delete $as_read
utl::info FLW 993 "views: $mode constraints written, $numbered port delays from the clock arrival"
