# deliberate test bug: a hold buffer is put ahead of the D pin of 1,201 flops in the final
# database, named as repair_timing names its own, so the hold-repair cells pass 1,200 on any
# database.
set database build/flow/results/asap7/enif_tc/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
set number 900000
foreach inst [$block getInsts] {
  if {$added == 1201} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} continue

  while {[$block findInst hold$number] ne "NULL" || [$block findNet hold_net$number] ne "NULL"} {
    incr number
  }
  set buffer [odb::dbInst_create $block $master hold$number]
  set delayed [odb::dbNet_create $block hold_net$number]
  $data disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $data connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "put $added hold buffers ahead of flop D pins"
write_db $database
