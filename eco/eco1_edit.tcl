# ============================================================================
# eco1_edit.tcl
# Release 1.3.1 metal edits on the routed database
# ============================================================================
# Both edits move one input pin to an existing net, so no spare cell is used.
# The scrubber's start term takes the AND4 whose output is the inverse of
# busy, which holds only once the busy edit has moved that AND4's input A.

set ::eco1_block [ord::get_db_block]

proc eco1_inst {name master} {
  set inst [$::eco1_block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 1101 "eco1: cell $name not found"
  }
  if {[[$inst getMaster] getName] != $master} {
    utl::error FLW 1102 "eco1: cell $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc eco1_net {name} {
  set net [$::eco1_block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 1103 "eco1: net $name not found"
  }
  return $net
}

proc eco1_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 1104 "eco1: cell [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  return [$net getName]
}

proc eco1_expect {name master connections} {
  set inst [eco1_inst $name $master]
  foreach {pin net_name} $connections {
    set found [eco1_pin_net $inst $pin]
    if {$found != $net_name} {
      utl::error FLW 1105 "eco1: $name/$pin is on net '$found', expected $net_name"
    }
  }
  return $inst
}

proc eco1_loads {net_name count} {
  set found [llength [[eco1_net $net_name] getITerms]]
  if {$found != $count} {
    utl::error FLW 1106 "eco1: net $net_name has $found pins, expected $count"
  }
}

# ----------------------------------------------------------------------------
# Busy flag: decompressor term without half_q
# ----------------------------------------------------------------------------
eco1_expect _122535_ AND4x1_ASAP7_75t_SL {A _033856_ B _054413_ C _054455_ D net9756 Y _066049_}
eco1_expect _085067_ AND2x2_ASAP7_75t_SL {A _001372_ B _033734_ Y _033856_}
eco1_expect {u_decomp.half_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _001372_}
eco1_expect _084945_ AND3x1_ASAP7_75t_R {A _001267_ B _000081_ C _033733_ Y _033734_}
eco1_expect _084944_ AND4x1_ASAP7_75t_SL {A _002454_ B _002455_ C _002456_ D _002457_ Y _033733_}
eco1_expect {u_decomp.index_q\[0\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _000081_}
eco1_expect {u_decomp.index_q\[1\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _002454_}
eco1_expect {u_decomp.index_q\[2\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _002455_}
eco1_expect {u_decomp.index_q\[3\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _002456_}
eco1_expect {u_decomp.index_q\[4\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _002457_}
eco1_expect {u_decomp.index_q\[5\]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L {QN _001267_}
eco1_expect _109374_ AND4x1_ASAP7_75t_R {Y _054413_}
eco1_expect _109448_ AND5x1_ASAP7_75t_R {Y _054455_}
eco1_expect place9726 BUFx2_ASAP7_75t_L {A _066049_}
eco1_loads _033856_ 7
eco1_loads _066049_ 2

# ----------------------------------------------------------------------------
# Scrubber start: inverse of busy in place of the parser, staging and rows
# ----------------------------------------------------------------------------
eco1_expect {u_scrubber.enabled_q$_SDFF_PP0_} SDFHx1_ASAP7_75t_L {D _016135_}
eco1_expect _117341_ AND3x1_ASAP7_75t_R {A _061847_ B net12959 C net9756 Y _016135_}
eco1_expect place9757 BUFx2_ASAP7_75t_L {A _061855_ Y net9756}
eco1_expect _117340_ AND3x1_ASAP7_75t_R {A _061850_ B net10060 C _061854_ Y _061855_}
eco1_loads net9756 3

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc eco1_move {name pin old_name new_name} {
  set inst [$::eco1_block findInst $name]
  set iterm [$inst findITerm $pin]
  set old_net [eco1_net $old_name]
  set new_net [eco1_net $new_name]

  $inst setDoNotTouch 0
  $old_net setDoNotTouch 0
  $new_net setDoNotTouch 0

  $iterm disconnect
  $iterm connect $new_net

  if {[eco1_pin_net $inst $pin] != $new_name} {
    utl::error FLW 1107 "eco1: $name/$pin did not move to $new_name"
  }
  utl::info FLW 1108 "eco1: $name/$pin moved from $old_name to $new_name"
  lappend ::eco1_nets $old_name $new_name
}

set ::eco1_nets {}
eco1_move _122535_ A _033856_ _033734_
eco1_move _117341_ C net9756  _066049_

eco1_loads _033856_ 6
eco1_loads _033734_ 8
eco1_loads net9756 2
eco1_loads _066049_ 3
