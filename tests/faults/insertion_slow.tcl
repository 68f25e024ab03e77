# deliberate test bug: the insertion buffers at the clock pin are swapped to RVT in the final
# database, which moves every register's arrival at SS about 35 ps later.
set database build/flow/results/asap7/enif_tc/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clock_insertion_* [$inst getName]]} continue
  regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem
  $inst swapMaster [$db findMaster ${stem}R]
  incr swapped
}
puts "swapped $swapped insertion buffers to RVT"
write_db $database
