# ============================================================================
# scan.tcl
# Scan flop swap after the floorplan
# ============================================================================

# Each DFFHQN flop becomes the SDFH of the same drive and Vt. SDFH has two
# more pins, which odb's swapMaster refuses, so the flop is rebuilt under its
# own name. Scan enable goes to every flop now. Until the chains are stitched
# by location after placement, each scan input takes the flop's own output,
# so that no SI pin floats or goes untimed.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }

  set name        [$inst getName]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Any other storage element would be left out of the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    utl::error FLW 901 "[$inst getName] ($master_name) has no scan flop to swap to"
  }
}

utl::info FLW 900 "Scan swap: $swapped flops now SDFH"
