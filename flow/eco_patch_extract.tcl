# ROUTED PARASITICS OF THE CLEANUP ECO
# As flow/eco_extract.tcl, on the cleanup ECO's result, for the patch ECO to read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_cleanup_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(RESULTS_DIR)/5_2_cleanup_route_$::env(ECO_RC).spef
