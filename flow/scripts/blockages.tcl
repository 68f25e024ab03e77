# SCHEDULER AREA

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

set left [[[lindex $banks 0 1] getBBox] xMax]
set right [[[lindex $banks 3 1] getBBox] xMin]
set top [expr {[[[lindex $banks 0 1] getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
set bottom [expr {$top - [ord::microns_to_dbu 16.0]}]

# Fixed cells already in the area, by their bounding boxes.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# STRIPES
# The placers treat a blockage with a maximum density as a full blockage. The 45% limit is
# therefore built from upright stripes of full blockage, 22 sites blocked in every 40. The
# detailed placer rejects a fixed cell inside a blockage, so in a row that holds a tap or an
# end cap the stripe is blocked only beside it. Left open for the whole row, those gaps let
# the area fill past 45%.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {40 * $site}]
set blocked [expr {22 * $site}]
set stripes 0
for {set x $left} {$x + $blocked <= $right} {incr x $pitch} {
  set x_end [expr {$x + $blocked}]
  set bands [dict create]
  foreach box $fixed {
    lassign $box fixed_left fixed_bottom fixed_right fixed_top
    if {$fixed_right > $x && $fixed_left < $x_end} {
      dict lappend bands [list $fixed_bottom $fixed_top] [list $fixed_left $fixed_right]
    }
  }
  set y $bottom
  foreach band [lsort -integer -index 0 [dict keys $bands]] {
    lassign $band band_bottom band_top
    if {$band_bottom > $y} {
      odb::dbBlockage_create $block $x $y $x_end $band_bottom
      incr stripes
    }
    set y [expr {max($y, $band_top)}]

    # Beside the fixed cells of the band
    set gap_left $x
    foreach span [lsort -integer -index 0 [dict get $bands $band]] {
      lassign $span span_left span_right
      if {$span_left - $gap_left >= $site} {
        odb::dbBlockage_create $block $gap_left $band_bottom $span_left $band_top
        incr stripes
      }
      set gap_left [expr {max($gap_left, $span_right)}]
    }
    if {$x_end - $gap_left >= $site} {
      odb::dbBlockage_create $block $gap_left $band_bottom $x_end $band_top
      incr stripes
    }
  }
  if {$y < $top} {
    odb::dbBlockage_create $block $x $y $x_end $top
    incr stripes
  }
}
utl::info FLW 30 "Scheduler area blocked by $stripes stripes"
