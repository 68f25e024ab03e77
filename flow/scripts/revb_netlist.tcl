source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REVB_START)
write_verilog -remove_cells [find_physical_only_masters] $::env(REVB_NETLIST)

# Revision A's parasitics come from this session, which writes no database.
source $::env(ENIF_SCRIPTS)/eco_common.tcl
extract $::env(REVB_START_SPEF)
