# ============================================================================
# outline.tcl
# Outline for the starting utilization, from the synthesized netlist
# ============================================================================

# The core holds the synthesized cells (before scan, tree and repair) and the
# macros at 52% utilization. The die is 1.5 times as wide as it is tall, with
# a margin of 2.16 um (8 rows) around the core, and its height is a multiple
# of 0.54 um so that rows and sites stay on their grid.
set utilization 0.52
set aspect      1.5
set margin      2.16
set step        0.54

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# (aspect H - 2m)(H - 2m) = A, solved for the die height H
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set height [expr {round($height / $step) * $step}]
set width  [expr {$aspect * $height}]
set actual [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]

puts [format "Synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline %.3f x %.3f um, utilization %.2f%%" $width $height $actual]
puts [format "export DIE_AREA  = 0.000 0.000 %.3f %.3f" $width $height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
        [expr {$width - $margin}] [expr {$height - $margin}]]
