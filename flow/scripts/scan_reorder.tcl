set block [ord::get_db_block]

# Each chain keeps the flops that scan_stitch.tcl gave it. Its strips already balance the
# chains and keep each one in a narrow band, so only the order within a chain changes here.
set chains [dict create]
set stream [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    utl::error FLW 110 "Chain list line not understood: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 110 "Chain $chain lists $name, which is no scan flop"
  }
  dict lappend chains $chain $inst
}
close $stream

# The list's order must not matter, since the flow can read a list that this script wrote.
dict for {chain members} $chains {
  dict set chains $chain [lmap pair [lsort -index 0 [lmap inst $members { list [$inst getName] $inst }]] {
    lindex $pair 1
  }]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set listed [llength [concat {*}[dict values $chains]]]
if {$listed != $scan_flops} {
  utl::error FLW 111 "The chain list holds $listed flops, the design $scan_flops"
}

# LEAF ARRIVALS
estimate_parasitics -placement
set clock_of [dict create]
set arrival_of [dict create]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set clock_of $inst $clock
    dict set arrival_of $inst [get_property $pin arrival_max_rise]
  }
}

set leaf_arrivals [dict create]
foreach inst [concat {*}[dict values $chains]] {
  if {![dict exists $arrival_of $inst]} {
    utl::error FLW 112 "[$inst getName] has no arrival on clk or ring_clk"
  }
  dict lappend leaf_arrivals [[$inst findITerm CLK] getNet] [dict get $arrival_of $inst]
}
set leaf_arrival [dict create]
dict for {leaf arrivals} $leaf_arrivals {
  dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_place {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc nearest {place flops} {
  set best ""
  foreach inst $flops {
    set gap [distance $place [pin_place [$inst findITerm SI]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# ORDER
# A chain stays on a leaf while it has flops left there, nearest neighbour first. It then
# moves to the leaf whose arrival is nearest in steps of 5 ps, and within a step to one
# clocked no later than the current leaf, since a later capture clock costs hold. Distance
# decides the rest.
set step 5.0
set orders [dict create]
dict for {chain members} $chains {
  set wanted [expr {$chain == 15 ? "ring_clk" : "clk"}]
  foreach inst $members {
    if {[dict get $clock_of $inst] ne $wanted} {
      utl::error FLW 113 "Chain $chain holds [$inst getName], which is not on $wanted"
    }
  }

  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pool [dict create]
  foreach inst $members {
    dict lappend pool [[$inst findITerm CLK] getNet] $inst
  }
  set current [lindex [nearest $place $members] 0]
  set order {}
  while {$current ne ""} {
    lappend order $current
    set leaf [[$current findITerm CLK] getNet]
    set left [lsearch -all -inline -not -exact [dict get $pool $leaf] $current]
    if {[llength $left]} {
      dict set pool $leaf $left
    } else {
      dict unset pool $leaf
    }
    set place [pin_place [$current findITerm QN]]
    if {[llength $left]} {
      set current [lindex [nearest $place $left] 0]
      continue
    }
    set arrival [dict get $leaf_arrival $leaf]
    set best ""
    dict for {other flops} $pool {
      set difference [expr {[dict get $leaf_arrival $other] - $arrival}]
      lassign [nearest $place $flops] inst gap
      set rank [expr {(2 * int(abs($difference) / $step) + ($difference > 0.0)) * 100000000 + $gap}]
      if {$best eq "" || $rank < $best_rank} {
        set best $inst
        set best_rank $rank
      }
    }
    set current $best
  }
  if {[llength $order] != [llength $members]} {
    utl::error FLW 114 "Chain $chain ordered [llength $order] of [llength $members] flops"
  }
  dict set orders $chain $order
}

# RESTITCH
# Placement's repair may have buffered a scan link, and a QN net also feeds logic, so only
# the SI pins and the scan_out buffer input are moved. Buffers left without a load go after.
proc port_buffer_pin {bterm direction} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return [$inst findITerm Y]
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

set emptied {}
dict for {chain order} $orders {
  set source [port_buffer_pin [$block findBTerm "scan_in\[$chain\]"] in]
  set sink [port_buffer_pin [$block findBTerm "scan_out\[$chain\]"] out]
  if {$source eq "" || [$source getNet] eq "NULL" || $sink eq ""} {
    utl::error FLW 115 "Chain $chain has no port buffer on scan_in or scan_out"
  }

  foreach pin [concat [lmap inst $order { $inst findITerm SI }] [list $sink]] {
    if {[$pin getNet] ne "NULL"} {
      lappend emptied [[$pin getNet] getName]
    }
    $pin disconnect
  }

  set previous [$source getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    }
    set previous [$output getNet]
  }
  $sink connect $previous
}

set removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# CHAIN LIST
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
set totals {0 0 0 0.0}
dict for {chain order} $orders {
  set same 0
  set across 0
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr same
    } else {
      incr across
    }
    incr length [distance [pin_place [$from findITerm QN]] [pin_place [$to findITerm SI]]]
  }
  foreach inst $order {
    puts $stream "$chain [$inst getName]"
  }
  set microns [ord::dbu_to_microns $length]
  utl::info FLW 116 [format "Scan chain %d: %d flops, %d links within a leaf, %d across leaves, %.1f um of links" \
    $chain [llength $order] $same $across $microns]
  set totals [lmap total $totals value [list [llength $order] $same $across $microns] {
    expr {$total + $value}
  }]
}
close $stream
utl::info FLW 117 [format "Scan chains: %d flops, %d links within a leaf, %d across leaves, %.1f um of links, %d buffers removed" \
  {*}$totals $removed]

# LONG LINKS
# Every chain ends at its scan_out buffer in the northwest corner, up to 300 um from its last
# flop, whose QN also drives logic. Placement had buffered those wires, and the buffers went
# with the old order, so the new links are repaired here before the timing repair.
estimate_parasitics -placement
repair_design_helper
detailed_placement
