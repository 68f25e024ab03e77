# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENIF_DB)

# A database with a clock tree is timed with propagated clocks, and a routed one with the
# flow's extracted parasitics (ENIF_SPEF).
if {[llength [get_cells clkbuf_*]]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENIF_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(ENIF_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ENIF_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# SLACK
foreach scene {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $scene] max]
  set hold [sta::worst_slack_scene [sta::find_scene $scene] min]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]
  puts [format "%s: setup worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps" \
    $scene [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
}
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew input_pins} -digits 1

# ISSUE LOOP
# From the T stage registers to the bank controls and to the enables of the request-stage
# clock gates.
set t_stage [get_cells stage_t.*]
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set bank_controls {}
foreach pin [get_pins -of_objects $banks] {
  if {[regexp {/(addr_in|ce_in|we_in)} [get_full_name $pin]]} {
    lappend bank_controls $pin
  }
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]
puts "issue loop: [llength $t_stage] T stage cells, [llength $bank_controls] bank control pins, [llength $gate_enables] clock gate inputs"
report_checks -path_delay max -scenes slow -from $t_stage -to $bank_controls -format full_clock_expanded \
  -fields {fanout capacitance slew input_pins} -digits 1
report_checks -path_delay max -scenes slow -from $t_stage -to $gate_enables -format full_clock_expanded \
  -fields {fanout capacitance slew input_pins} -digits 1
