source $::env(PROJECT_DIR)/flow/scripts/floorplan_util.tcl

# Every port is on the north edge, in groups over their own logic, as fractions of the edge from west to east.
# clk is in the middle of the edge and hclk in the middle of its group, to keep both trees short. The result
# group ends west of the table.
set groups [list \
  0.01 0.17 [list in_valid in_first in_last {*}[bus in_llr 48] in_ready] \
  0.19 0.48 [list ahb_hsel {*}[bus ahb_haddr 12] {*}[bus ahb_htrans 2] ahb_hwrite {*}[bus ahb_hsize 3] \
             {*}[bus ahb_hburst 3] {*}[bus ahb_hprot 4] ahb_hmastlock {*}[bus ahb_hwdata 16] hclk hresetn \
             {*}[lrange [bus ahb_hwdata 32] 16 end] ahb_hready {*}[bus ahb_hrdata 32] ahb_hreadyout ahb_hresp] \
  0.49 0.51 [list rst_n pwr_req clk pwr_good pwr_ack] \
  0.53 0.68 [list scan_en scan_mode {*}[bus scan_in 16] {*}[bus scan_out 16]] \
  0.70 0.88 [list res_ready res_valid {*}[bus res_data 32] res_last res_crc_ok]]

place_north_pins $groups
