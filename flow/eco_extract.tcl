# ROUTED PARASITICS
# Extraction reorders the wires of the database it runs on, and the router then finds segments it
# cannot read (DRT-1010), so the ECO reads a SPEF extracted in this session of its own. ECO_RC picks
# the kit's maximum or minimum rules, which the sign-off reads at the slow and the fast corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(RESULTS_DIR)/5_2_drt_$::env(ECO_RC).spef
