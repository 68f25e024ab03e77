# BANK CLOCK PINS
# The tree builder would give the banks a macro tree of their own, clocked well ahead of the
# flops. Their clock pins leave the net here and join the register tree once it is built.
set ::bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend ::bank_clocks [list $inst [$pin getNet]]
  $pin disconnect
}
