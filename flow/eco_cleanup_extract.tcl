# ROUTED PARASITICS OF THE FINAL ECO
# As flow/eco_extract.tcl, on the final ECO's result, for the cleanup ECO to read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_final_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(RESULTS_DIR)/5_2_final_route_$::env(ECO_RC).spef
