# CLOCK-PIN SLEW AT TT
# Sign-off holds every register's clock pin to 60 ps at the typical corner, which the flow
# does not load: its tree builder and repair see only the slow and fast corners. This step
# reads the built tree with the typical libraries alone and fails when an estimated clock
# pin slew passes ENIF_CLOCK_SLEW_PS. The layer values come from the flow's own file, but the
# clock wires are estimated at the platform's clock resistance (about 51 ohm/um, where the
# flow's M5 estimate has 19), so that a leaf wire on M2 and M3 is not read short. The stop in
# flow.mk was derived with that value.
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(ENIF_DB)
source $::env(LAYER_PARASITICS_FILE)
set platform_rc [open $::env(SET_RC_TCL)]
set clock_rc [lsearch -all -inline -glob [split [read $platform_rc] \n] "set_wire_rc -clock *"]
close $platform_rc
if {[llength $clock_rc] != 1} {
  utl::error FLW 120 "No single clock wire value in $::env(SET_RC_TCL)"
}
eval [lindex $clock_rc 0]
puts "CLOCK_SLEW_TT wires: [lindex $clock_rc 0]"
set ::clock_tree_built 1
read_sdc $::env(ENIF_ROOT)/flow/enif_tc_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit $::env(ENIF_CLOCK_SLEW_PS)
set worst 0.0
set worst_pin ""
set over {}
set pins 0
foreach pin [all_registers -clock_pins] {
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
puts [format "CLOCK_SLEW_TT pins %d worst %.1f ps at %s, limit %s ps, %d over" $pins $worst $worst_pin \
  $limit [llength $over]]
foreach line $over {
  puts "CLOCK_SLEW_TT over $line"
}
if {!$pins} {
  utl::error FLW 70 "No register clock pins found"
}
if {[llength $over]} {
  utl::error FLW 71 "[llength $over] clock pins over $limit ps at TT"
}
