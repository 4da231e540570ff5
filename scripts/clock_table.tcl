# ============================================================================
# clock_table.tcl
# Clock insertion and skew per flop group and macro
# ============================================================================

# The specification's limits, or the flow's tighter targets for the tree stage
set insertion_limit 350.0
set skew_limit      80.0
if {[info exists ::env(INSERTION_LIMIT)]} {
  set insertion_limit [expr {double($::env(INSERTION_LIMIT))}]
}
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit [expr {double($::env(SKEW_LIMIT))}]
}

foreach name {ODB SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_table: set $name"
  }
}
foreach name {ODB SDC SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    error "clock_table: $name $::env($name) can't be read"
  }
}

# ============================================================================
# Design at SS
# ============================================================================
source [file join [file dirname [info script]] sta_common.tcl]
read_corner_libraries SS
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_full_spef clock_table $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  # Clock wires take the tree stage's M6 model, which met run 11's routed
  # group figures within 10 ps where no wire went round a macro.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "estimated from placement (setRC.tcl, clock wires as M6)"
}

# Every figure below is in ps.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "clock_table: the session's time unit is not ps"
}

# ============================================================================
# Sinks
# ============================================================================
# Clock gates are part of the tree and are no sinks. The regfile's rclk has
# no register of its own in the Liberty view, so macro pins are taken from
# the clock network instead.
set sinks {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
# Spare flops have their clock pin tied low until an ECO uses them.
set register_pins 0
foreach pin [all_registers -clock_pins] {
  if {![string match spare_* [get_full_name $pin]]} {
    incr register_pins
  }
}
if {$register_pins != [dict size $sinks]} {
  error "clock_table: [expr {$register_pins - [dict size $sinks]}] register clock pins are not on cfg_clk"
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
foreach macro $macros {
  set found 0
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
      incr found
    }
  }
  if {!$found} {
    error "clock_table: macro $macro has no clock pin on cfg_clk"
  }
}

# Insertion is the late rise arrival at the sink less that at the port.
set port_arrival [get_property [sta::get_port_pin [get_ports cfg_clk]] arrival_max_rise]
set arrival {}
set by_instance {}
dict for {name pin} $sinks {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "clock_table: no cfg_clk arrival at $name ($time)"
  }
  dict set arrival $name [expr {$time - $port_arrival}]
  dict lappend by_instance [get_full_name [get_cells -of_objects $pin]] $name
}

# ============================================================================
# Groups
# ============================================================================
# Units by the flat name prefix, each cipher engine on its own
set units {}
dict for {name pin} $sinks {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {$instance in $macros} {
    continue
  }
  regsub -all {\\} $name {} plain
  if {![regexp {^(u_keystream\.engine\[\d+\]\.cipher)\.} $plain -> unit] &&
      ![regexp {^(u_[^.]+)\.} $plain -> unit]} {
    set unit "unnamed"
  }
  dict lappend units $unit $name
}
set groups {}
foreach unit [lsort [dict keys $units]] {
  dict set groups "unit $unit" [dict get $units $unit]
}

# Port registers, by fan-in and fan-out through logic alone
set interfaces {packet pkt_* key key_* status sts_*}
for {set row 0} {$row < 8} {incr row} {
  lappend interfaces row$row row${row}_*
}
foreach {interface pattern} $interfaces {
  set members {}
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set ends {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach end $ends {
    set instance [get_full_name [get_cells -quiet -of_objects $end]]
    if {[dict exists $by_instance $instance]} {
      lappend members {*}[dict get $by_instance $instance]
    }
  }
  if {![llength $members]} {
    error "clock_table: no port register found for the $interface interface"
  }
  dict set groups "port $interface" [lsort -unique $members]
}

foreach macro $macros {
  dict set groups "macro $macro" [dict get $by_instance $macro]
}
dict set groups "all flops and SRAM clock pins" [dict keys $sinks]

# ============================================================================
# Table
# ============================================================================
set misses 0
set lines [list \
  "clock_table: [file tail $::env(ODB)], cfg_clk rise, late, SS, parasitics $parasitics" \
  [format "clock_table: source arrival at the cfg_clk port %.1f ps" $port_arrival] \
  [format "%-44s %6s %8s %8s %8s %8s  %-9s %-4s" \
     group sinks min mean max skew [format "max<=%.0f" $insertion_limit] \
     [format "skew<=%.0f" $skew_limit]]]
dict for {group members} $groups {
  set times {}
  foreach name $members {
    lappend times [dict get $arrival $name]
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set insertion_verdict [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}]
  set skew_verdict      [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$insertion_verdict eq "FAIL" || $skew_verdict eq "FAIL"} {
    incr misses
  }
  lappend lines [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f  %-9s %-4s" \
                   $group [llength $times] $low $mean $high $skew \
                   $insertion_verdict $skew_verdict]
}
# The last group holds every sink.
lappend lines [format "clock_table: insertion max %.1f ps (limit %.0f) %s, skew %.1f ps (limit %.0f) %s" \
                 $high $insertion_limit $insertion_verdict $skew $skew_limit $skew_verdict]
lappend lines "clock_table: [expr {$misses ? "FAIL, $misses groups miss" : "PASS"}]"

# One puts a line, because openroad garbles a single write of over 4 kB.
set table [open $::env(OUT) w]
foreach line $lines {
  puts $table $line
  puts $line
}
close $table

if {$misses} {
  exit 1
}
