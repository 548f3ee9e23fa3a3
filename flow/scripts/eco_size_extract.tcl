# The sizing stage's parasitics: the ECO's routed database extracted into 6_1_routed.spef, in a session of its
# own that writes no database (see size_extract).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_routed.sdc
source $::env(PROJECT_DIR)/flow/scripts/eco_size_util.tcl
size_extract $::env(RESULTS_DIR)/6_1_routed.spef
