# ============================================================================
# eco.tcl
# Timing and slew ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {id label} {
  utl::info FLW $id [format "ECO: %s worst setup slack %.1f ps, hold slack %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------
# flow/eco_extract.tcl wrote them in a session of its own, because extraction
# drops the detailed router's patches. One SPEF is read for each corner: read
# once, the fast corner kept the slow corner's annotation.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------
# The database's constraints set the port budgets from the mean clock arrival
# of the tree stage's estimate. Read again here, they count from the routed
# arrivals, as the sign-off's do.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# The flow's slew target is 90% of the Liberty limit (320 ps), so that the
# sign-off's own extraction and the spread between builds keep every pin
# under the limit. The design limit binds wherever it is the tighter one.
set ::slew_target 288
set_max_transition $::slew_target [current_design]

report_slack 940 "routed"
report_tns

# ----------------------------------------------------------------------------
# Setup by threshold swaps
# ----------------------------------------------------------------------------
# The cells of each setup path under the margin go to SLVT, which keeps
# every footprint, pin and wire. The margin (specification 7.1) covers the
# sign-off's extraction, the spread between builds and the new cells that
# the last round times without wires. Margins are in ps, the constraints'
# unit.
set ::setup_margin 10.0
proc swap_to_slvt {} {
  set swapped 0
  for {set round 0} {$round < 10 && [sta::worst_slack_cmd max] * 1e12 < $::setup_margin} {incr round} {
    set before $swapped
    foreach path [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set inst     [sta::sta_to_db_inst [[get_property $point pin] instance]]
        set old_name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $old_name -> cell]} {
          continue
        }
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
    }
    if {$swapped == $before} {
      break
    }
  }
  return $swapped
}

set swapped [swap_to_slvt]
report_slack 941 "$swapped cells swapped to SLVT,"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
source $::env(PROJECT_FLOW)/route_layers.tcl
global_route -start_incremental

# The functional mode holds scan_en at 0, and the resizer leaves a net with a
# constant on it alone, though its slew counts in every mode. Run 13 kept 62
# slew misses on the scan enable's branches so. The case is lifted for the
# whole repair, with the shift mode's hold budget on the port (it may change
# at the mean clock arrival). Without the budget the port was unconstrained
# in hold repair, and run 11 left -20.8 ps on the paths from it to the flops'
# and clock gates' SE pins, which the shift mode times.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports scan_en]

# With extracted parasitics loaded, the resizer gives each new net no wire
# (EST-0027, the kit has no wire load model) and keeps the extracted load of
# the nets it splits, so new cells are judged without their wires. The hold
# margin covers that.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose

# The resizer judges a new buffer by a straight wire, so a net that the
# router took round a macro keeps its slew miss (run 12: 112 um of wire for
# a 36 um gap from a NAND2x1). A weak driver gets a strong buffer beside it.
# A strong one gains nothing from that (run 13: a BUFx4f behind a BUFx24 of
# the scan enable), so its wire gets one halfway to its loads instead. A
# net with many loads is a select line spread over a wide multiplexer, so
# its loads are split by location into groups with a buffer each (run 15:
# one BUFx5 from placement kept 41 loads at 340 ps).
proc slew_miss_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

proc cell_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Loads as {pin x y}, halved along the wider side until each group is small
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

proc centre {loads} {
  set count [llength $loads]
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1] / $count}]
    set y [expr {$y + [lindex $load 2] / $count}]
  }
  return [list $x $y]
}

set ::split_size 8
proc mend_slew {block} {
  set mended 0
  foreach net_name [slew_miss_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
      lappend loads [list $pin {*}[cell_centre [[sta::sta_to_db_pin $pin] getInst]]]
    }
    if {$driver eq "NULL" || ![llength $loads]} {
      continue
    }
    set strength 0
    regexp {^(?:BUF|INV|CKINV)x(\d+)} [[$driver getMaster] getName] -> strength
    set strong [expr {$strength >= 4}]
    if {[llength $loads] > $::split_size} {
      set groups [split_loads $loads $::split_size]
    } elseif {$strong} {
      set groups [list $loads]
    } else {
      set groups {}
    }
    foreach group $groups {
      set location [centre $group]
      if {[llength $groups] == 1} {
        lassign [cell_centre $driver] x y
        set location [list [expr {($x + [lindex $location 0]) / 2}] [expr {($y + [lindex $location 1]) / 2}]]
      }
      set name eco_slew_mend_$mended
      if {[catch {insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap load $group {lindex $load 0}] \
                    -location $location -buffer_name $name -net_name ${name}_net} message]} {
        utl::warn FLW 953 "ECO: no buffer on $net_name: $message"
        continue
      }
      incr mended
    }
    if {!$strong} {
      set name eco_slew_mend_$mended
      if {[catch {insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net_name -location [cell_centre $driver] \
                    -buffer_name $name -net_name ${name}_net} message]} {
        utl::warn FLW 953 "ECO: no buffer on $net_name: $message"
        continue
      }
      incr mended
    }
    if {[llength $groups] > 1} {
      utl::info FLW 980 "ECO: [llength $loads] loads of $net_name split into [llength $groups] groups by location"
    }
  }
  return $mended
}
utl::info FLW 954 "ECO: [mend_slew $block] buffers put in for slew"

# Hold delay comes from the kit's hold cells, as in the clock tree stage.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# The resizer gives up on some endpoints (RSZ-0064). Each that is still under
# the margin gets a hold cell in front of its pin, where its setup slack
# leaves room for the cell's slow-corner delay.
proc mend_hold {margin} {
  # A path search frees the paths of the one before, so the endpoints are
  # named first and their setup read after.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set pins {}
  foreach pin_name [lsort -unique $endpoints] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set setup_paths [find_timing_paths -path_delay max -to $pin]
    if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] >= 100} {
      lappend pins $pin_name
    }
  }
  set mended 0
  foreach pin_name $pins {
    set name eco_hold_mend_$mended
    if {[catch {insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin_name] \
                  -buffer_name $name -net_name ${name}_net} message]} {
      utl::warn FLW 947 "ECO: no hold cell before $pin_name: $message"
      continue
    }
    incr mended
  }
  return $mended
}
set mended [mend_hold $hold_margin]
utl::info FLW 948 "ECO: $mended hold cells put in by hand at endpoints the resizer left"
set_case_analysis 0 [get_ports scan_en]

incr swapped [swap_to_slvt]
report_slack 942 "repaired, $swapped cells on SLVT,"
report_tns

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# A threshold swap keeps the footprint, so such a cell stays where it is with
# its wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} cell
  return $cell
}

set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend movable $inst
    continue
  }
  lassign [dict get $placed $name] master_name
  if {[footprint $master_name] ne [footprint [[$inst getMaster] getName]]} {
    lappend movable $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# New cells keep a site from their neighbours. Abutting a flop, a hold cell
# took the access to its SI pin, and the router stopped with DRT-1231 in
# run 11.
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap inst $movable {$inst getName}] -left 1 -right 1

# A cell whose pin stopped the router (DRT-1231) in an earlier try of this
# round keeps new cells three sites and one row off. The round starts again
# from its input in that case, because a router stopped in mid-route leaves
# partial wires that a second call in the same session could not clear (run
# 13: 1,036 markers held for 24 iterations).
set stuck_file $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).stuck
set keep_outs  {}
set stuck_boxes {}
if {[file exists $stuck_file]} {
  set site   [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stream [open $stuck_file]
  foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
    # The database keeps the escapes of bus brackets in instance names.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 957 "ECO: no instance $name from the stuck pin list"
      continue
    }
    set box   [$inst getBBox]
    set outer [list [expr {[$box xMin] - 3 * $site}] [expr {[$box yMin] - $height}] \
                    [expr {[$box xMax] + 3 * $site}] [expr {[$box yMax] + $height}]]
    lappend stuck_boxes $outer
    lappend keep_outs [odb::dbBlockage_create $block {*}$outer]
  }
  close $stream
  utl::info FLW 955 "ECO: new cells kept off [llength $keep_outs] cells whose pins stopped the router"
}

detailed_placement

foreach blockage $keep_outs {
  odb::dbBlockage_destroy $blockage
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master_name status location
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status
  } elseif {[$inst getLocation] ne $location} {
    incr moved
  }
}
check_placement -verbose
utl::info FLW 943 "ECO: [expr {[llength $movable] - $moved}] new cells, $moved resized cells moved"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc nets_of {insts clocks} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ($clocks || [$net getSigType] ne "CLOCK")} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# New cells keep a free site on each side (the padding above), so no cell
# abuts one and their neighbours' wires stay as they are.
set changed [nets_of $movable 1]

# Cells around a stuck pin
# In run 13 the pin of an untouched flop had lost its access points to the
# kept wires of its neighbours' nets, with no new cell near it. On a try after
# such a stop, the nets of every cell inside the keep-out around the pin's
# cell are routed again too, clock nets aside.
set around {}
foreach outer $stuck_boxes {
  lassign $outer x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend around $inst
    }
  }
}
if {[llength $stuck_boxes]} {
  set changed [dict merge $changed [nets_of $around 0]]
  utl::info FLW 958 "ECO: nets of [llength $around] cells around [llength $stuck_boxes] stuck pins routed again"
}

set destroyed [destroy_wires [dict values $changed]]
utl::info FLW 944 "ECO: [dict size $changed] nets changed, $destroyed old wires removed"

global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/maze_$::env(ECO_OUTPUT).log \
                     -or_seed $::env(OR_SEED) \
                     -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                     -verbose 1 -drc_report_iter_step 5]

# The router can stop with DRT-1231 on a pin without an access point, on nets
# the ECO did not touch. Its error names no pin, but the message before it
# does, so the router's messages are kept in a string. The pins' cells go to
# the stuck list that the next try of the round reads.
proc route_changed {route_args stuck_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set names [lsort -unique [lmap {- inst_name -} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
    set inst_name
  }]]
  if {[string match *DRT-1231* $message] && [llength $names]} {
    set stream [open $stuck_file a]
    puts $stream [join $names "\n"]
    close $stream
    utl::error FLW 956 "ECO: detailed routing stopped on pins of [join $names {, }]; the round must start again"
  }
  error $message
}

route_changed $route_args $stuck_file

# Markers left
# In run 11 the router held 235 markers from its 10th to its 24th iteration,
# on nets that the ECO had added or split. The signal nets named in the
# markers lose their wires and are routed again, twice at most.
proc marker_nets {block report} {
  if {![file exists $report]} {
    utl::warn FLW 952 "ECO: the router wrote no marker report, $report"
    return [list 0 {}]
  }
  set stream [open $report r]
  set text   [read $stream]
  close $stream
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return [list [regexp -all {violation type} $text] [dict values $nets]]
}

set report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
for {set round 0} {$round < 2} {incr round} {
  lassign [marker_nets $block $report] markers nets
  if {!$markers} {
    break
  }
  utl::warn FLW 949 "ECO: $markers markers left, [llength $nets] nets on them routed again"
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  route_changed $route_args $stuck_file
}
lassign [marker_nets $block $report] markers nets
utl::info FLW 951 "ECO: $markers routing markers left"

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db  $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
