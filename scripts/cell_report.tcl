# ============================================================================
# cell_report.tcl
# Cell count, SLVT share, hold buffer area and utilization
# ============================================================================

set slvt_limit 35.0
set hold_limit 10.0

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  error "cell_report: set ODB to a readable database"
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cells
# ============================================================================
# Fill, decap, tap and antenna cells carry no logic and are left out. Tie
# cells are netlist cells and are counted.
set counted  {CORE CORE_TIEHIGH CORE_TIELOW}
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

set cells      0
set cell_area  0.0
set vt_counts  {L 0 R 0 SL 0}
set holds      0
set hold_area  0.0
set left_out   0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in $physical || [string match ENDCAP* $type]} {
    incr left_out
  } elseif {$type in $counted} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
      error "cell_report: [$master getName] is of no known threshold voltage"
    }
    dict incr vt_counts $vt

    # repair_timing -hold names its buffers hold1, hold2, ...
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  } else {
    error "cell_report: [$inst getName] has master type $type, which is not classified"
  }
}
if {!$cells} {
  error "cell_report: $::env(ODB) holds no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# ============================================================================
# Figures
# ============================================================================
set slvt        [dict get $vt_counts SL]
set slvt_share  [expr {100.0 * $slvt / $cells}]
set hold_share  [expr {100.0 * $hold_area / $cell_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_verdict [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
set hold_verdict [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}]

puts "cell_report: [file tail $::env(ODB)]"
puts [format "cell_report: cells %d (%.1f um2), LVT %d, RVT %d, SLVT %d, left out %d fill, decap and tap" \
        $cells $cell_area {*}[dict values $vt_counts] $left_out]
puts [format "cell_report: SLVT %d cells, %.2f%% (limit %.0f%%) %s" \
        $slvt $slvt_share $slvt_limit $slvt_verdict]
puts [format "cell_report: hold buffers %d, %.1f um2, %.2f%% of cell area (limit under %.0f%%) %s" \
        $holds $hold_area $hold_share $hold_limit $hold_verdict]
puts [format "cell_report: utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), no limit after the floorplan" \
        $utilization $cell_area $macro_area $core_area]

if {$slvt_verdict eq "FAIL" || $hold_verdict eq "FAIL"} {
  puts "cell_report: FAIL"
  exit 1
}
puts "cell_report: PASS"
