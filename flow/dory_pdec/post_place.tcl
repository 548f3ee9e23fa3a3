# after global placement: scan stitching by location, then the clamps to the partition's pins
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/dory_pdec/place_clamps.tcl
