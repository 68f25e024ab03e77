# deliberate test bug: one bank of revision B's final database moves 0.54 um east, so it no
# longer stands where revision A placed it.
set database build/flow/results/asap7/enif_tc/revb/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + [ord::microns_to_dbu 0.54]}] $y
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName]"
    break
  }
}
write_db $database
