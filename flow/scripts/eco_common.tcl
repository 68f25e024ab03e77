# Procedures shared by revision A's ECO stage (eco_extract.tcl, eco_repair.tcl)
# and revision B's ECO (revb_netlist.tcl, revb_eco.tcl).

# EXTRACTION
# The sign-off's cut resistances and extraction rules. Extraction rewrites the wire encoding
# of every net, and detailed_route then reads those wires as millions of shorts and area
# errors, so a database is only extracted after it has been written or in a session of its own.
proc extract {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# FIGURES
# Worst slacks (setup and hold at both corners), setup TNS at the slow corner, and the pins
# over their slew and capacitance limits at each corner.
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

# DETAILED ROUTE
# A pin that the router finds without an access point, on a net that kept its wires
# (DRT-1231), stops detailed_route in its second or third iteration. On flow-20 both ECOs met
# it at stage_output.x_texel[58] SI and then x_texel[84] SI, flops in adjacent rows at the
# same x, each time after a restart: the pins lie in one crowded spot, and the router reaches
# a further kept net there on each run. So each such pin takes away the wires of every
# signal net on the standard cells within NEAR_UM of its cell (about 290 nets at 2.5 um
# there), and the route runs again, at most six times. Clock nets keep their wires. The
# names of the nets that lost wires are returned.
proc nets_near {inst near_um} {
  set block [ord::get_db_block]
  set near [ord::microns_to_dbu $near_um]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $near}]
  set y0 [expr {[$box yMin] - $near}]
  set x1 [expr {[$box xMax] + $near}]
  set y1 [expr {[$box yMax] + $near}]
  set nets {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc detailed_route_retrying {arguments {near_um 2.5}} {
  set block [ord::get_db_block]
  set extra {}
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $output]
    if {![llength $pins] || $attempt == 6} {
      utl::error FLW 86 "detailed_route failed on attempt $attempt: $message"
    }
    foreach {line inst_name term} $pins {
      set inst [$block findInst $inst_name]
      set nets [nets_near $inst $near_um]
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend extra [$net getName]
      }
      utl::info FLW 85 "$inst_name/$term has no access point: [llength $nets] nets within $near_um um lose their wires"
    }
  }
  return [lsort -unique $extra]
}

# After detailed_route in a session with the constraints sourced, write_db has ended with an
# error from the port-delay helper once the file was complete (the ECO stage of revision A
# met it). The error is reported and the run goes on, since the final report and the
# sign-off read the file again.
proc save {file} {
  if {[catch {write_db $file} message]} {
    if {![file exists $file] || [file size $file] == 0} {
      utl::error FLW 84 "write_db [file tail $file]: $message"
    }
    utl::warn FLW 83 "write_db [file tail $file] ended with: $message"
  }
}
