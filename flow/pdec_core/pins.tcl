source $::env(PROJECT_DIR)/flow/scripts/floorplan_util.tcl

# Every signal pin is on the north edge, facing the strip. Each group lies under the strip logic at its other end,
# as a fraction of the edge from west to east. clk sits under the top's clk pin, and the table's group at the
# east end, next to the table's channel.
set groups [list \
  0.01 0.17 [list llr_valid llr_first llr_last {*}[bus llr_data 48] llr_ready] \
  0.22 0.45 [list desc_valid {*}[bus desc_a 11] {*}[bus desc_e 14] desc_pop] \
  0.455 0.54 [list scan_en scan_mode {*}[bus scan_in 14] {*}[bus scan_out 14]] \
  0.555 0.565 [list core_rst clk] \
  0.58 0.775 [list res_ready res_valid {*}[bus res_data 32] res_last res_crc_ok core_busy \
              {*}[bus dec_cycles 13] dec_cycles_valid uci_reject] \
  0.79 0.995 [list tbl_lock tbl_grant tbl_rd_en {*}[bus tbl_rd_addr 8] {*}[bus tbl_rd_data 64]]]

place_north_pins $groups
