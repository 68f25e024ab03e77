# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set channel 10.0

# The east column keeps 40 sites of rows past the 2 um halo, and the west column takes the rest.
set east_column 4.16

# BANKS BY QUERY
# Pair b of g_bank holds the banks of texel parity (pu, pv) = (b % 2, b / 2), one per half.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {g_bank\W*(\d)\W+bank_pair\W+bank_h([01])} $name -> pair half]} {
    utl::error FLW 2 "Bank $name has no pair and half in its name"
  }
  dict set banks [list [expr {$pair % 2}] [expr {$pair / 2}] $half] $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 3 "Found [dict size $banks] of the eight banks"
}

# place_macro moves a bank onto the M4 tracks, which can lift it by a few nm past the
# core's top edge. Such a bank is moved down by one track pitch, which keeps it on track.
proc place_bank {inst x y orientation} {
  set core_top [[[ord::get_db_block] getCoreArea] yMax]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > $core_top} {
    lassign [$inst getOrigin] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setOrigin $origin_x [expr {$origin_y - $pitch}]
    $inst setPlacementStatus LOCKED
  }
}

# ROW OF PAIRS
# In each pair the half 0 bank faces east (R180) and the half 1 bank west (MX), so both pin
# edges face the channel and the address, enable and clock pins face the south band.
set master [[dict get $banks {0 0 0}] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set row_bottom [expr {$core_top - $bank_height}]
set core_width [ord::dbu_to_microns [$core dx]]
set west_column [expr {$core_width - 8 * $bank_width - 4 * $channel - $east_column}]
utl::info FLW 4 [format "West column %.3f um, east column %.3f um" $west_column $east_column]

set pair 0
foreach parity {{0 0} {1 0} {0 1} {1 1}} {
  set pair_left [expr {$core_left + $west_column + $pair * (2 * $bank_width + $channel)}]
  set half0 [dict get $banks [list {*}$parity 0]]
  set half1 [dict get $banks [list {*}$parity 1]]
  place_bank $half0 $pair_left $row_bottom R180
  place_bank $half1 [expr {$pair_left + $bank_width + $channel}] $row_bottom MX
  incr pair
}
