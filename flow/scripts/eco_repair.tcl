source $::env(SCRIPTS_DIR)/util.tcl

# DATABASE AND LIBRARIES
# The stage always starts from the database that detailed route saved, so it can run again.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_pre_eco.odb
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# PARASITICS
# The sign-off's cut resistances and extraction rules, so that the repair sees its wires.
# The global-route estimate comes first only to serve the nets that repair changes, since
# the resizer estimates those again from the source that was set last.
proc extract {name} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
estimate_parasitics -global_routing
extract 5_2_pre_eco

# CONSTRAINTS
# The functional constraints as the sign-off reads them. Its shift checks are the scan
# paths that func times too, because case analysis on scan_en leaves every SI hold check
# in place. The port delays ask for clock arrivals, so the parasitics are read again after.
set ::clock_tree_built 1
source $::env(ENIF_ROOT)/constraints/enif_tc_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_pre_eco.spef
}
set_dont_use $::env(DONT_USE_CELLS)

# FIGURES
proc violations {check corner} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $corner
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc figures {} {
  set row {}
  foreach {corner side} {slow max fast min slow min fast max} {
    lappend row [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
  }
  lappend row [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
  foreach corner $::env(CORNERS) {
    lappend row [violations -max_slew $corner] [violations -max_capacitance $corner]
  }
  return $row
}

proc connections {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

set before [figures]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [connections $block]

set setup_margin 5
set hold_margin 4

# SPARE HOLD BUFFERS
# The hold repair after the clock tree worked on placement estimates with a 10 ps margin,
# and on the extracted wires its endpoints keep about 20 ps. Hold buffers that are linked
# through buffers and inverters form a group, whose budget is the worst hold slack through
# any of them less the margin and a 5 ps allowance for the merged wires. Buffers leave,
# the fastest first, while their delays fit the budget.
proc pin_value {inst pin property} {
  set value [get_property [get_pins [$inst getName]/$pin] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc hold_loads {inst} {
  set found {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set cell [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set output [[$cell findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend found $load
        lappend frontier $load
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend frontier $load
      }
    }
  }
  return $found
}

proc group_of {name} {
  while {[dict get $::hold_group $name] ne $name} {
    set name [dict get $::hold_group $name]
  }
  return $name
}

set holds [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] hold*]
set ::hold_group {}
foreach name $holds {
  dict set ::hold_group $name $name
}
foreach name $holds {
  foreach load [hold_loads [$block findInst $name]] {
    set upper [group_of $name]
    set lower [group_of [$load getName]]
    if {$upper ne $lower} {
      dict set ::hold_group $lower $upper
    }
  }
}

set budget {}
set members {}
foreach name $holds {
  set inst [$block findInst $name]
  set group [group_of $name]
  set slack [pin_value $inst Y slack_min]
  set left [expr {$slack eq "" ? 0.0 : $slack - $hold_margin - 5.0}]
  if {![dict exists $budget $group] || $left < [dict get $budget $group]} {
    dict set budget $group $left
  }
  set delay 0.0
  foreach edge {rise fall} {
    set from [pin_value $inst A arrival_min_$edge]
    set to [pin_value $inst Y arrival_min_$edge]
    set delay [expr {$from eq "" || $to eq "" ? 1e9 : max($delay, $to - $from)}]
  }
  dict lappend members $group [list $name $delay]
}

set spare {}
dict for {group list} $members {
  set left [dict get $budget $group]
  foreach entry [lsort -real -index 1 $list] {
    lassign $entry name delay
    if {$delay <= $left} {
      lappend spare $name
      set left [expr {$left - $delay}]
    }
  }
}
utl::info FLW 81 "[llength $spare] of [llength $holds] hold buffers in [dict size $members] groups are spare"

# The spare buffers are counted but stay. On the flow-int database remove_buffers crashed
# in GlobalRouter::removeNet while merging their nets, before and after the incremental
# global route started, so the count is a figure for the record only.

# REPAIR
# Slew first, then setup, then hold, each kept from eating the margin of the one before.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# LEGALIZATION
# Only new and resized cells may move. Everything else is locked around the placer and
# given back its status after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTE
# Every net is routed again, in the flow's own way: a full global route writes fresh
# guides, every signal wire is removed, and detailed route runs in a session of its own
# (eco_route.tcl). Two other ways failed on this block. Detailed route in this session,
# after repair and extraction, left a route that check_drc found dirty (29,417 markers in
# a 40 x 30 um box of flow-18, against 33 in the flow's own route) while reporting none
# itself. Keeping the untouched nets' wires and removing only those of the touched nets
# gave 588,261 violations in the first pass of detailed route (flow-19, stopped), as it
# had on flow-16 (eco-01).
set touched {}
dict for {name pins} [connections $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
global_route -end_incremental
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# RESULT
# After repair, on the extraction for unchanged nets and global-route estimates for the
# touched ones. The sign-off gives the figures of the routed result.
set after [figures]
set added 0
foreach inst $changed {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}

set labels {
  "setup, slow (ps)" "hold, fast (ps)" "hold, slow (ps)" "setup, fast (ps)" "setup TNS, slow (ps)"
  "slew pins, slow" "capacitance pins, slow" "slew pins, fast" "capacitance pins, fast"
}
puts [format "%-26s %10s %10s" figure before "after repair"]
foreach label $labels old $before new $after {
  puts [format "%-26s %10s %10s" $label $old $new]
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "%-26s %10s %10s" "cells added" "" $added]
puts [format "%-26s %10s %10s" "cells removed" "" $removed]
puts [format "%-26s %10s %10s" "cells resized" "" [expr {[llength $changed] - $added}]]
puts [format "%-26s %10s %10s" "nets changed" "" [dict size $touched]]

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
