source /opt/signoff/sdc.tcl

# clocks, both ports carrying the scan clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds scan_en and scan_mode on, which opens every clock gate and the clamps' scan override
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# scan, chain 15 on hclk and the others on clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 4000 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 4000 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$hclk_edge -max 4000 [get_ports scan_in[15]]
set_input_delay {*}$hclk_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$hclk_edge -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$hclk_edge -min 0 [get_ports scan_out[15]]

# functional ports, held steady by the tester during shift
set clk_in [get_ports {in_valid in_llr[*] in_first in_last pwr_req pwr_good res_ready}]
set clk_out [get_ports {in_ready pwr_ack res_valid res_data[*] res_last res_crc_ok}]
set_input_delay {*}$clk_edge -max 4000 $clk_in
set_input_delay {*}$clk_edge -min 0 $clk_in
set_output_delay {*}$clk_edge -max 4000 $clk_out
set_output_delay {*}$clk_edge -min 0 $clk_out
set ahb_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_edge -max 4000 $ahb_in
set_input_delay {*}$hclk_edge -min 0 $ahb_in
set_output_delay {*}$hclk_edge -max 4000 $ahb_out
set_output_delay {*}$hclk_edge -min 0 $ahb_out

# reset
# rst_n is asynchronous to both clocks and enters a two-flop synchronizer in the clk domain only (the hclk side is
# reset through a request and acknowledge handshake from there), so only its delay to that first stage is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# Shift never moves data between the two clocks, because every chain holds flops of one clock. The functional
# crossings keep the bound of the functional mode, and hold is not checked on them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn also enters the clk domain through a synchronizer of its own. That crossing starts at the port, so
# its bound is the port's input delay (4000 ps) plus one clk period.
set_max_delay 5176 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
