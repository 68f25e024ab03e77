source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The arguments of the flow's own detailed route, in a session that holds no timing or
# extraction, on the fresh guides of every net.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 80 "Nets left unrouted after the ECO route"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
