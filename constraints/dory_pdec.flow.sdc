# The implementation flow reads the functional constraints with scan_en left free, so that placement and hold
# repair see the shift paths too. scan_mode is held at 0: both sign-off modes hold it constant, and left free
# it makes the flow repair paths from it through the clamps that no mode times.
set flow_variant 1
source $::env(PROJECT_DIR)/constraints/dory_pdec.func.sdc
set_case_analysis 0 [get_ports scan_mode]
