source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {![info exists flow_variant]} {
  # functional mode holds shift, the clamps' scan override and the clock gates' test enable off
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# drivers and loads
if {![info exists flow_variant]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the table has a typical view only, so it gets 10 percent
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# ingress
set_input_delay {*}$clk_edge -max 765 [get_ports {in_valid in_llr[*] in_first in_last}]
set_input_delay {*}$clk_edge -min 0 [get_ports {in_valid in_llr[*] in_first in_last}]
set_output_delay {*}$clk_edge -max 765 [get_ports in_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports in_ready]

# power handshake
set_input_delay {*}$clk_edge -max 470 [get_ports {pwr_req pwr_good}]
set_input_delay {*}$clk_edge -min 0 [get_ports {pwr_req pwr_good}]
set_output_delay {*}$clk_edge -max 470 [get_ports pwr_ack]
set_output_delay {*}$clk_edge -min 0 [get_ports pwr_ack]

# result
set_input_delay {*}$clk_edge -max 530 [get_ports res_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports res_ready]
set_output_delay {*}$clk_edge -max 530 [get_ports {res_valid res_data[*] res_last res_crc_ok}]
set_output_delay {*}$clk_edge -min 0 [get_ports {res_valid res_data[*] res_last res_crc_ok}]

# AHB-Lite
set ahb_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_edge -max 1250 $ahb_in
set_input_delay {*}$hclk_edge -min 0 $ahb_in
set_output_delay {*}$hclk_edge -max 1250 $ahb_out
set_output_delay {*}$hclk_edge -min 0 $ahb_out

# scan, chain 15 on hclk and the others on clk
# scan_en and scan_mode count from clk alone, because they hold still while either clock captures
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 470 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_edge -max 470 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 470 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$hclk_edge -max 1000 [get_ports scan_in[15]]
set_input_delay {*}$hclk_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$hclk_edge -max 1000 [get_ports scan_out[15]]
set_output_delay {*}$hclk_edge -min 0 [get_ports scan_out[15]]

# reset
# rst_n is asynchronous to both clocks and enters a two-flop synchronizer in the clk domain only (the hclk side is
# reset through a request and acknowledge handshake from there), so only its delay to that first stage is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and hclk are asynchronous. Every crossing ends in a synchronizer, or in the queue's read side behind its
# Gray-coded pointers, so setup is bounded by one clk period to keep the pointer bits and the queue data within
# one capture edge of each other, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn also enters the clk domain through a synchronizer of its own. That crossing starts at the port, so
# its bound is the port's input delay (1250 ps) plus one clk period.
set_max_delay 2426 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
