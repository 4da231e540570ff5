# ============================================================================
# utilization.tcl
# Starting utilization of the synthesized netlist and spares
# ============================================================================

# The outline was sized for 52% on the trial synthesis and is frozen, so a
# netlist more than a point away needs the outline derived again.
set target    52.0
set tolerance 1.0

foreach name {SYNTH_ODB FLOORPLAN_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "utilization: set $name to a readable database"
  }
}

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# ============================================================================
# Synthesized cells and macros
# ============================================================================
set block [read_block $::env(SYNTH_ODB)]
set dbu   [$block getDbUnitsPerMicron]

set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    error "utilization: $::env(SYNTH_ODB) holds fill or tap cells, so it is not the synthesized netlist"
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
if {!$cells || !$macros} {
  error "utilization: $::env(SYNTH_ODB) holds $cells cells and $macros macros"
}

# ============================================================================
# Core and spare cells of the floorplan
# ============================================================================
set floorplan [read_block $::env(FLOORPLAN_ODB)]
set core      [$floorplan getCoreArea]
set scale     [$floorplan getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / ($scale * $scale)}]
if {$core_area <= 0} {
  error "utilization: $::env(FLOORPLAN_ODB) has no core area"
}

set spares     0
set spare_area 0.0
set groups     {}
foreach inst [$floorplan getInsts] {
  if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
    dict incr groups $group
    incr spares
  }
}
if {!$spares} {
  error "utilization: $::env(FLOORPLAN_ODB) holds no spare cells"
}

# ============================================================================
# Figures
# ============================================================================
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_spares [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}]
set verdict     [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]

puts [format "utilization: cells %d (%.1f um2), macros %d (%.1f um2), core %.2f x %.2f um (%.1f um2)" \
        $cells $cell_area $macros $macro_area \
        [expr {[$core dx] / double($scale)}] [expr {[$core dy] / double($scale)}] $core_area]
puts [format "utilization: spares %d cells in %d groups (%.1f um2), from %s" \
        $spares [dict size $groups] $spare_area [file tail $::env(FLOORPLAN_ODB)]]
puts [format "utilization: starting utilization %.2f%% (target %.0f%% +- %.0f) %s, %.2f%% with the spares" \
        $utilization $target $tolerance $verdict $with_spares]

if {$verdict eq "FAIL"} {
  exit 1
}
