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
# (DRT-1231), is met by taking that net's wires away too and routing again, at most four
# times. The names of those nets are returned.
proc detailed_route_retrying {arguments} {
  set block [ord::get_db_block]
  set extra {}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $output]
    if {![llength $pins] || $attempt == 4} {
      utl::error FLW 86 "detailed_route failed on attempt $attempt: $message"
    }
    foreach {line inst_name term} $pins {
      set net [[[$block findInst $inst_name] findITerm $term] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend extra [$net getName]
      utl::info FLW 85 "[$net getName] loses its wires for $inst_name/$term"
    }
  }
  return $extra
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
