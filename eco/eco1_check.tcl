# ============================================================================
# eco1_check.tcl
# Release 1.3.1 edits as a cone netlist for equivalence
# ============================================================================

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

if {$::env(ECO_APPLY) == 1} {
  source $::env(ECO_FRAGMENT)
  puts "eco1_nets: $::eco1_nets"
}

# Cone inputs: register outputs and terms the edits leave alone
set cut_ports {
  _000438_ ctl_scrub_n
  _011920_ reset_n
  _061851_ parser_idle
  _061850_ staging_empty
  _061854_ rows_idle
  _054413_ encoder_idle
  _033734_ index_zero
  _001372_ half_n
  _000534_ event_valid_n
  _001268_ fw_valid_n
  _001277_ close_pending_n
  _001520_ zrun_active_n
  _000391_ error_n
}
array set cut $cut_ports

# Cone outputs: D inputs of the scrubber's start register and of sts_busy
set roots {
  {u_scrubber.enabled_q$_SDFF_PP0_} scrub_start_d
  {u_status.sts_busy$_DFF_P_}       busy_d
}

proc wire_name {net_name} {
  return "n[string map {\\ "" [ "_" ] "_" . "_"} $net_name]"
}

proc cell_function {master inputs} {
  set kind [lindex [split $master _] 0]
  switch -regexp -- $kind {
    {^AND[2-5]x} { return [join $inputs " & "] }
    {^OR[2-5]x}  { return [join $inputs " | "] }
    {^INVx}      { return "~[lindex $inputs 0]" }
    {^BUFx}      { return [lindex $inputs 0] }
  }
  utl::error FLW 1110 "eco1_check: no function for $master in the cone"
}

set assigns {}
set done {}

proc walk {net} {
  global cut assigns done
  set name [$net getName]
  if {[info exists cut($name)] || [lsearch -exact $done $name] >= 0} {
    return
  }
  lappend done $name

  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver == "NULL"} {
    utl::error FLW 1111 "eco1_check: net $name leaves the cone without a cut"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "*DFF*" $master]} {
    utl::error FLW 1112 "eco1_check: net $name comes from register [$inst getName] outside the cut"
  }

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] != "INPUT"} {
      continue
    }
    set input_net [$iterm getNet]
    if {$input_net == "NULL"} {
      utl::error FLW 1113 "eco1_check: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
    walk $input_net
    lappend inputs [wire_name [$input_net getName]]
  }
  lappend assigns "  assign [wire_name $name] = [cell_function $master $inputs];  // [$inst getName]"
}

set outputs {}
foreach {register port} $roots {
  set inst [$block findInst $register]
  if {$inst == "NULL"} {
    utl::error FLW 1114 "eco1_check: register $register not found"
  }
  set d_net [[$inst findITerm D] getNet]
  walk $d_net
  lappend outputs "  assign $port = [wire_name [$d_net getName]];"
}

# Cone netlist
set port_names {}
foreach {net_name port} $cut_ports {
  lappend port_names $port
}
set file [open $::env(ECO_CONE) w]
puts $file "module eco1_cone ("
foreach port $port_names {
  puts $file "  input  $port,"
}
puts $file "  output scrub_start_d,"
puts $file "  output busy_d"
puts $file ");"
foreach name $done {
  puts $file "  wire [wire_name $name];"
}
foreach {net_name port} $cut_ports {
  puts $file "  wire [wire_name $net_name] = $port;"
}
puts $file [join $assigns "\n"]
puts $file [join $outputs "\n"]
puts $file "endmodule"
close $file
puts "eco1_check: [llength $assigns] cells in the cone"
