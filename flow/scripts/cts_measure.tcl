source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/4_cts_grt.spef

proc report_figure {name value} {
  puts [format "CTS_FIGURE %s %s" $name $value]
}

# GLOBAL ROUTE
# The route step uses the router's own layers (clock on M4 to M7) and adjustments, as the
# route stage does. The estimate is written as one SPEF a corner, named after the corner.
if {$::env(ENIF_STEP) eq "route"} {
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $spef

  # SLACK AND BUFFERS
  report_figure setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  # The flow mode leaves scan_en free, and its paths into ring_clk flops fall in the group
  # of set_max_delay paths. The clk group is given on its own.
  set path [lindex [find_timing_paths -path_delay max -path_group clk -group_path_count 1] 0]
  report_figure setup_wns_clk_ps [format %.1f [get_property $path slack]]
  report_figure setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  report_figure hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_figure hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  set counts [dict create hold 0 clock 0 delay 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
      dict incr counts hold
    } elseif {[string match delaybuf* $name] || [string match clock_delay* $name]} {
      dict incr counts delay
    } elseif {[string match clkbuf* $name] || [string match clock_* $name]} {
      dict incr counts clock
    }
  }
  report_figure hold_buffers [dict get $counts hold]
  report_figure clock_buffers [dict get $counts clock]
  report_figure delay_buffers [dict get $counts delay]
  exit
}

# ARRIVALS
# Arrival properties take the worst of all loaded corners, so this step runs once a corner,
# with CORNERS set to that corner alone.
set corner [lindex $::env(CORNERS) 0]
read_spef [file rootname $spef]_$corner.spef
set_propagated_clock [all_clocks]
set arrivals [dict create]
set slew 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
}
set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
report_figure ${corner}_sinks [llength $times]
report_figure ${corner}_latest_ps [format %.1f $latest]
report_figure ${corner}_earliest_ps [format %.1f $earliest]
report_figure ${corner}_mean_ps [format %.1f $mean]
report_figure ${corner}_skew_ps [format %.1f [expr {$latest - $earliest}]]
report_figure ${corner}_clock_pin_slew_ps [format %.1f $slew]

# Registers on the clk ports' paths, the set that sign-off holds near the mean. The cones
# are walked on the netlist, through every cell that is not a register or a bank.
proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc port_registers {nets direction} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets $next_net
        }
      }
    }
  }
  return [dict keys $found]
}

set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(req_|mem_|tex_|scan_in|scan_out)} $name] && $name ni {scan_en scan_in[15] scan_out[15]}} {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend input_nets [$bterm getNet]
    } else {
      lappend output_nets [$bterm getNet]
    }
  }
}
set port_cells [concat [port_registers $input_nets forward] [port_registers $output_nets backward]]
set spread 0.0
set port_registers 0
set port_names [dict create]
foreach name $port_cells {
  dict set port_names $name 1
}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![dict exists $port_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} continue
  incr port_registers
  set spread [expr {max($spread, abs([dict get $arrivals [get_full_name $pin]] - $mean))}]
}
report_figure ${corner}_port_registers $port_registers
report_figure ${corner}_port_spread_ps [format %.1f $spread]

# Gated branches against the mean
set groups [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set time [dict get $arrivals [get_full_name $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  set group ungated
  for {set depth 0} {$depth < 24 && $iterm ne "NULL"} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [$inst getName]
      break
    }
    set iterm [$inst findITerm A]
  }
  dict lappend groups $group $time
}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts [format "CTS_GROUP %s %s %d registers, mean %.1f, latest %.1f ps" $corner $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
