set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree builder adds inverters with no output as dummy loads to balance its leaves.
proc dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# CLOCK GATE FEED
# The tree builder gives the clock gates a tree of their own, rooted at the centre of the
# gates far east of the clock pin, and then delays the register tree by as many buffers
# to match. The gates are fed here from the trunk instead, one buffer to each group of
# gates, and the delay buffers and the fork buffer ahead of the register tree come out.
proc destroy_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}

set fork ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    set fork $inst
  }
}
if {$fork eq ""} {
  utl::error FLW 54 "No fork buffer ahead of the register tree"
}
set trunk_net [[$fork findITerm A] getNet]
set removed 0
while {1} {
  set driver [driver_of $trunk_net]
  if {$driver eq "" || ![string match delaybuf* [$driver getName]]} break
  set trunk_net [[$driver findITerm A] getNet]
  [$fork findITerm A] connect $trunk_net
  destroy_buffer $driver
  incr removed
}
foreach iterm [[[$fork findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $trunk_net
  }
}
utl::info FLW 55 "Removed $removed delay buffers and [$fork getName] ahead of the register tree"
destroy_buffer $fork

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    lappend gates $inst
  }
}

# Buffers and dummy loads of the gates' tree, now without a load, go from the leaves up.
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $trunk_net} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads {}
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
        if {![dummy_load [$iterm getInst]]} {
          set live 1
        }
      }
    }
    if {$live} continue
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    destroy_buffer $driver
    set changed 1
  }
}

# Items within LIMIT (dbu, Manhattan) of a group's first item join that group. LOCATE is a
# command that gives an item's place.
proc near_groups {items limit locate} {
  set groups {}
  foreach item $items {
    lassign [{*}$locate $item] x y
    set index 0
    foreach group $groups {
      lassign [{*}$locate [lindex $group 0]] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $limit} break
      incr index
    }
    if {$index < [llength $groups]} {
      lset groups $index [concat [lindex $groups $index] [list $item]]
    } else {
      lappend groups [list $item]
    }
  }
  return $groups
}

# A clock buffer of MASTER named NAME, fed from the net INPUT, driving a new clock net NAME_net.
proc new_clock_buffer {master name input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

proc cell_place {inst} {
  return [$inst getLocation]
}

proc pin_place {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

# Gates within 80 um of a group's first gate share a feed buffer.
set groups [near_groups $gates [ord::microns_to_dbu 80.0] cell_place]

# A feed buffer stands halfway between the trunk driver and its gates, so that neither
# its input stub nor its own net is long.
set trunk_driver [driver_of $trunk_net]
if {$trunk_driver ne ""} {
  lassign [$trunk_driver getLocation] trunk_x trunk_y
} else {
  set box [[[$trunk_net getBTerms] get 0] getBBox]
  set trunk_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set trunk_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set feed_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set feeds 0
foreach group $groups {
  set xs {}
  set ys {}
  foreach gate $group {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set name "clock_gate_feed_$feeds"
  lassign [new_clock_buffer $feed_master $name $trunk_net] buffer feed
  foreach gate $group {
    [$gate findITerm CLK] connect $feed
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setLocation [expr {($center_x + $trunk_x) / 2}] [expr {($center_y + $trunk_y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 56 "$name drives [llength $group] clock gates"
  incr feeds
}

# LEAF BUFFERS
# Below a clock gate the tree builder spreads its branch points over the whole box of the
# gate's registers. Points that fall on a bank are legalized into a channel, up to 70 um
# from the registers they drive, and those clock pins see 130 ps of slew at the slow
# corner. Such a leaf buffer moves to the centre of its registers.
set limit [ord::microns_to_dbu 12.0]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dummy_load $load]} continue
    if {![string match SDFH* [[$load getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set center_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set center_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lassign [$driver getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) > $limit} {
    $driver setLocation $center_x $center_y
    incr moved
  }
}
utl::info FLW 51 "Moved $moved leaf buffers to their registers"

# A moved buffer whose registers centre on a bank is legalized into a channel, up to 10 um
# away. The far-register test below measures from the legal place, or such a register
# stays over 35 um from its driver (flow-23: 40.8 um, 72.1 ps at TT).
detailed_placement

# FAR REGISTERS
# The tree builder can also hang a register straight on a branch buffer far from it. In
# flow-20 stage_output.tex_trilinear sat 59 um from clkbuf_2_0_0_stage_output.output_clk,
# whose other loads are buffers, and its clock pin saw 85.9 ps at the typical corner against
# sign-off's 60 ps. A register more than 35 um from its driver gets a leaf buffer of its own,
# placed at it; far registers within 10 um of each other share one. Where the driver also
# clocks registers near it, the new buffer is fed from the driver's input, beside the
# driver, so the far register keeps the depth of those neighbours: fed from the driver's
# output (cts-07a, cts-07b) such registers came a buffer later and became the latest of the
# tree (up to 347.6 ps against 311.9 at SS). Where the far registers are the only ones on a
# net of buffers, the new buffer is fed from that net, which brings them a level nearer the
# depth of the leaves below.
set limit [ord::microns_to_dbu 35.0]
set near [ord::microns_to_dbu 10.0]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set far {}
  set feed $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [pin_place $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far $iterm
    } else {
      set feed [[$driver findITerm A] getNet]
    }
  }
  foreach group [near_groups $far $near pin_place] {
    set name "clock_far_leaf_$split"
    lassign [new_clock_buffer $leaf_master $name $feed] buffer leaf
    set xs {}
    set ys {}
    set names {}
    foreach iterm $group {
      lassign [pin_place $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend names [[$iterm getInst] getName]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 57 "$name on [$feed getName] ([$driver getName]) drives $names"
    incr split
  }
}
utl::info FLW 58 "$split leaf buffers for registers far from their drivers"
detailed_placement

# BANK CLOCK PINS
# Each bank joins the nearest leaf that hangs on its own clock through buffers alone. A leaf
# behind a clock gate would stop the bank whenever that stage holds.
proc ungated_root {net source} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set bank_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set banks 0
foreach entry $::bank_clocks {
  lassign $entry inst source_net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers || ![ungated_root $net $source_net]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "No ungated register leaf for [$inst getName]"
  }

  # The bank gets a buffer of its own at its clock pin, fed from the net two buffers above
  # that leaf. On the leaf (release 1.0) the bank clocked 10 to 20 ps after the mean register
  # at FF, and its 50 ps input hold cost a hold cell on most write-data paths. Straight on
  # the upper net the pin saw up to 164 ps of slew at TT, a buffer beside the leaf's own
  # clocked no earlier than the leaf, and one at the upper buffer stood up to 55 um from
  # the pin (cts-09).
  set branch [driver_of [[[driver_of $best] findITerm A] getNet]]
  set feed [[$branch findITerm A] getNet]
  if {![ungated_root $feed $source_net]} {
    utl::error FLW 59 "[$inst getName] has no ungated clock net two buffers above [$best getName]"
  }
  set name "clock_bank_$banks"
  incr banks
  lassign [new_clock_buffer $bank_master $name $feed] buffer bank_net
  $pin connect $bank_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 52 "[$inst getName] clock from $name on [$feed getName], above [$best getName]"
}

# GATED BRANCHES
# The gates are fed early, so each gets delay buffers ahead of it until its registers are
# within 15 ps of the ungated mean.
proc registers_below {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] || $master eq "fakeram_256x128"} {
      lappend names [$load getName]
    } elseif {[string match BUF* $master] && ![dummy_load $load]} {
      lappend names {*}[registers_below [[$load findITerm Y] getNet]]
    }
  }
  return $names
}

proc mean_arrival {names} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [get_property $pin arrival_max_rise]
  }
  set total 0.0
  foreach name $names {
    set total [expr {$total + [dict get $arrivals $name]}]
  }
  return [expr {$total / max(1, [llength $names])}]
}

set ::clock_tree_built 1
read_sdc $::env(ENIF_ROOT)/flow/enif_tc_flow.sdc
estimate_parasitics -placement
set target [mean_arrival [registers_below [lindex $::bank_clocks 0 1]]]
set tolerance 15.0
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set delays {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set inst [sta::sta_to_db_inst $gate]
  set clock_pin [$inst findITerm CLK]
  set below [registers_below [[$inst findITerm GCLK] getNet]]
  for {set step 0} {$step < 6} {incr step} {
    if {[mean_arrival $below] - $target >= -$tolerance} break
    set name "clock_delay_[llength $delays]"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend delays $name
    estimate_parasitics -placement
  }
  utl::info FLW 53 [format "%s: registers %.1f ps from the ungated mean" [$inst getName] \
    [expr {[mean_arrival $below] - $target}]]
}
# INSERTION DELAY
# The address unit and the filter clock their port registers at ENIF_INSERTION_PS at SS, and
# the tree alone reaches about 110 ps less. LVT buffers therefore go between the clock pin and
# the trunk, one at a time, until the registers' mean arrival is within half a buffer of it.
# The ECO stage trims their threshold voltage on the extraction (insertion_trim.tcl).
set insertion_target $::env(ENIF_INSERTION_PS)
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain 0
while {1} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  if {$mean >= $insertion_target - 14.0 || $chain == 8} break
  set port_net [$clock_port getNet]
  set name "clock_insertion_$chain"
  set buffer [odb::dbInst_create $block $chain_master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [$port_box xMax] [$port_box yMax]
  $buffer setPlacementStatus PLACED
  incr chain
}
utl::info FLW 118 [format "%d insertion buffers, mean register arrival %.1f ps at SS" $chain $mean]
if {abs($mean - $insertion_target) > 14.0} {
  utl::error FLW 119 [format "Mean register arrival %.1f ps, target %s ps" $mean $insertion_target]
}

global_connect
detailed_placement
source $::env(ENIF_SCRIPTS)/scan_reorder.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
read_sdc $::env(ENIF_ROOT)/flow/enif_tc_flow.sdc
estimate_parasitics -placement

# THRESHOLD VOLTAGE
# The wires are estimated again after the swaps, or repair stops on EST-0104.
source $::env(ENIF_SCRIPTS)/vt_swap.tcl
vt_swap_stage cts $::env(ENIF_VT_MARGIN)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
