# The partition's views for the top, from one corner per session: with both corners loaded, the fast view gets
# the slow clock-to-output. The stage's SDC is the flow's variant, which sets no driving cell, because
# write_timing_model would fold the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE).sdc
set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)

# routed views read the extracted parasitics
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[string index $::env(VIEW_STAGE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/pdec_core_$corner.lib
write_timing_model -library_name pdec_core_$corner -cell_name pdec_core $view

# A copy of the view for the top's clock tree alone. The builder balances the partition's clock pin by the
# mean of the view's rise and fall max_clock_tree_path, which is the latest register's arrival, so the
# partition's port-facing registers arrived that much before the strip's (R11's boundary skew). In the copy
# both values are the mean rising arrival of those registers, which are all rising-edge registers, and the
# top's tree then aligns the two sides of the boundary. Timing reads the arcs, which are the same in both files.
source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl
if {[llength [all_clocks]] != 1} {
  error "views: [llength [all_clocks]] clocks, the tree copy is written for one"
}
set source [sta::find_pin [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set source_rise [get_property $source arrival_max_rise]
set times {}
foreach name [dict keys [port_stage_cells]] {
  if {[string match ICG* [get_property [get_cells $name] ref_name]]} continue
  foreach pin [get_pins -quiet $name/CLK] {
    lappend times [expr {[get_property $pin arrival_max_rise] - $source_rise}]
  }
}
if {![llength $times]} {
  error "views: no port-facing register with a CLK pin"
}
set mean [format %.5f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
set file [open $view]
set text [read $file]
close $file
set pattern {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
if {[regsub $pattern $text "\\1$mean\\2$mean\\3" text] != 1} {
  error "views: no max_clock_tree_path in $view"
}
set file [open $::env(VIEW_DIR)/pdec_core_${corner}_tree.lib w]
puts -nonewline $file $text
close $file
puts "views: tree copy at $corner, the port-facing registers' mean rising arrival $mean ps ([llength $times] clock pins)"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pdec_core.lef
}
