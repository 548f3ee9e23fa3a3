# The sizing stage's last check, in a session of its own that writes no database: the stage's 6_1_fill extracted
# afresh, with no pin over a slew or capacitance limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT_DIR)/flow/scripts/eco_size_util.tcl
size_final_check $::env(RESULTS_DIR)/6_1_fill_check.spef
