# deliberate test bug: the final database gets release 1.1's core and die (187.92 x 117.45 um
# core), so its cells fill the core less the banks to about 50%, as release 1.1's did.
set database build/flow/results/asap7/enif_tc/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database

set block [ord::get_db_block]
proc box {left bottom right top} {
  set dbu [lmap value [list $left $bottom $right $top] { expr {int(round([ord::microns_to_dbu $value]))} }]
  return [odb::new_Rect {*}$dbu]
}
$block setDieArea [box 0 0 192.24 121.77]
$block setCoreArea [box 2.16 2.16 190.08 119.61]
puts "core set to [ord::dbu_to_microns [[$block getCoreArea] dx]] x [ord::dbu_to_microns [[$block getCoreArea] dy]] um"
write_db $database
