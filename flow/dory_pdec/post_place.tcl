# after global placement: scan stitching by location, the clamps to the partition's pins, then a buffer on each
# output port that buffer_ports left without one
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/dory_pdec/place_clamps.tcl
source $::env(PROJECT_DIR)/flow/dory_pdec/port_buffers.tcl
