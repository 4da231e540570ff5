# ============================================================================
# detail_place.tcl
# Scan chains and scan enable tree after detailed placement
# ============================================================================

set ::env(SCAN_CHAIN_FILE) $::env(RESULTS_DIR)/scan_chains.txt
source $::env(PROJECT_FLOW)/scan_stitch.tcl

# Scan port buffers
# The flow buffered the ports during global placement, before the chains
# reached scan_in and scan_out, and it skips scan_en, which the functional
# mode holds by case analysis. Each scan port gets a buffer of its own next
# to its pin.
set block        [ord::get_db_block]
set port_buffer  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name] && $name ne "scan_en"} {
    continue
  }
  set net  [$port getNet]
  set box  [$port getBBox]
  set base [regsub -all {\[(\d+)\]} $name {_\1}]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]

  set buffer [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
  set inner  [odb::dbNet_create $block ${base}_port_net]
  $inner setSigType [$net getSigType]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $port disconnect
    $port connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 970 "Scan ports: $port_buffers buffers added"

# Chain ends reach the west-edge scan ports over long wires, and scan_en
# reaches every flop and clock gate. The resizer leaves a net under case
# analysis alone, so the functional mode's hold on scan_en is lifted while
# these nets are buffered, and set again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_connect
