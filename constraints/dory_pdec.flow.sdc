# The implementation flow reads the functional constraints with scan_en left free, so that placement and hold
# repair see the shift paths too. Both sign-off modes hold scan_en and scan_mode constant, so scan_mode is held
# at 0 here and scan_en is left out of setup: at the functional period its paths into the clock gates'
# test enables and the partition's scan_en pin, across clk and hclk, are not real, and the flow spent its
# repair on them.
set flow_variant 1
source $::env(PROJECT_DIR)/constraints/dory_pdec.func.sdc
set_case_analysis 0 [get_ports scan_mode]
set_false_path -setup -from [get_ports scan_en]
