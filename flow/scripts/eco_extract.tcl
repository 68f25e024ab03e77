# EXTRACTION OF THE ROUTED DATABASE
# The repair session reads these parasitics from a file: a session that extracts writes no
# database (eco_common.tcl), so this one only writes 5_2_pre_eco.spef.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_pre_eco.odb
source $::env(ENIF_SCRIPTS)/eco_common.tcl
extract $::env(RESULTS_DIR)/5_2_pre_eco.spef
