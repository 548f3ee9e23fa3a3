# Clock arrivals of one level's tree by group, at one corner a session, with placement parasitics and the
# tree's wires on M5 as the builder estimates them, or with the extracted parasitics of a routed stage.
# Writes REPORTS_DIR/tree_STAGE_CORNER.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_STAGE).odb $::env(TREE_STAGE).sdc
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/$::env(TREE_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# Pin properties crashed OpenSTA on a routed database until timing had been updated once.
report_worst_slack -max

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# groups by the cell behind each clock pin
set groups [dict create gates {} registers {} srams {} ports {} partition {}]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    dict lappend groups gates [arrival [get_pins [get_full_name $inst]/CLK]]
  }
}
source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl
set port_cells [port_stage_cells]
set partition_cells [dict create]
# at the top, the port stages toward the partition
set partition [get_cells -quiet u_core]
if {[llength $partition]} {
  foreach pin [get_pins -of_objects $partition] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan_* $name] || [string match *rst* $name]} continue
    if {[get_property $pin direction] eq "input"} {
      set found [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set found [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $found {
      if {[get_property $end is_port]} continue
      dict set partition_cells [get_full_name [get_cells -of_objects $end]] 1
    }
  }
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set time [arrival $pin]
  if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} {
    dict lappend groups srams $time
    continue
  }
  dict lappend groups registers $time
  if {[dict exists $port_cells [get_full_name $cell]]} {
    dict lappend groups ports $time
  }
  if {[dict exists $partition_cells [get_full_name $cell]]} {
    dict lappend groups partition $time
  }
}

# hold buffers by what they feed
# repair_timing -hold names its cells hold<N>, inside a module too. Each is followed through further hold
# buffers to the pins that it feeds: scan if only scan inputs, functional if no scan input, mixed if both.
set block [ord::get_db_block]
set hold_kinds [dict create scan 0 functional 0 mixed 0]
proc hold_loads {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[regexp {(^|/)hold[0-9]+$} [$next getName]]} {
        lappend found {*}[hold_loads $next]
      } else {
        lappend found [expr {[[$load getMTerm] getName] eq "SI" ? "scan" : "functional"}]
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend found functional
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  set loads [lsort -unique [hold_loads $inst]]
  set kind [expr {$loads eq "scan" ? "scan" : ("scan" in $loads ? "mixed" : "functional")}]
  dict incr hold_kinds $kind
}
set hold_buffers [tcl::mathop::+ {*}[dict values $hold_kinds]]

set report [open $::env(REPORTS_DIR)/tree_$::env(TREE_STAGE)_$corner.rpt w]
puts $report "clock arrival at $corner, $::env(TREE_STAGE), $parasitics parasitics (ps)"
puts $report [format "%-10s %6s %8s %8s %8s %8s" group pins min max mean spread]
dict for {name times} $groups {
  if {![llength $times]} {
    puts $report [format "%-10s %6d" $name 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $low $high $mean [expr {$high - $low}]]
}
puts $report "hold buffers in the database: $hold_buffers (scan inputs only [dict get $hold_kinds scan],\
  scan and functional [dict get $hold_kinds mixed], functional only [dict get $hold_kinds functional])"
close $report
puts [exec cat $::env(REPORTS_DIR)/tree_$::env(TREE_STAGE)_$corner.rpt]
