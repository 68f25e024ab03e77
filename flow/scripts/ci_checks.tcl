# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENIF_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# OpenSTA only warns when a pattern matches nothing, so the warnings are collected.
utl::teeStringBegin
read_sdc $::env(ENIF_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# ENDPOINTS
# In shift mode scan_en holds every clock gate open, and OpenSTA then passes no clock edge
# through the gate, so 2,300 endpoints behind the gates look unconstrained. Shift is judged
# here for matching only. signoff's early run, which times through the gates, judges it whole.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {$::env(ENIF_MODE) ne "shift"} {
  foreach error [sta::check_timing_cmd 0 0 0 1 1 1 0] {
    lappend failures "[lindex $error 0] ([llength [lrange $error 1 end]]: [lrange $error 1 5])"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected >= 10} {
  lappend failures "$unconnected supply pins in all are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 40 "[llength $failures] placement checks failed in mode $::env(ENIF_MODE)"
}
puts "Placement checks passed in mode $::env(ENIF_MODE)"
