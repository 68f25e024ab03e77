# THRESHOLD VOLTAGE ON THE EXTRACTION
# A session of its own between the extraction and the repair, because the estimator refused
# repair after swaps in one session (EST-0104). The swaps keep every footprint, pin and net,
# so the extraction stays valid for the database that this session writes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_pre_eco.odb
set_thread_count $::env(NUM_CORES)
source $::env(ENIF_SCRIPTS)/eco_common.tcl
read_parasitics $::env(RESULTS_DIR)/5_2_pre_eco.spef

set ::clock_tree_built 1
source $::env(ENIF_ROOT)/constraints/enif_tc_950_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(RESULTS_DIR)/5_2_pre_eco.spef

# The ECO stage's setup margin (eco_repair.tcl).
source $::env(ENIF_SCRIPTS)/vt_swap.tcl
vt_swap_stage eco 13
source $::env(ENIF_SCRIPTS)/insertion_trim.tcl
insertion_trim
save $::env(RESULTS_DIR)/5_2_eco_vt.odb
