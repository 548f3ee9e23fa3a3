source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl

# Each SRAM clock pin joins the leaf net of the nearest register behind the same port or clock gate.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend registers [clock_source [$inst findITerm CLK]] $inst
  }
}
set hung [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin iterm source
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach register [dict get $registers $source] {
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $register
      set nearest $distance
    }
  }
  dict lappend hung [[$best findITerm CLK] getNet] $iterm
}
dict for {leaf_net iterms} $hung {
  set by_sram [dict create]
  foreach iterm $iterms {
    dict lappend by_sram [[$iterm getInst] getName] $iterm
  }
  dict for {sram pins} $by_sram {
    buffer_sram_clock $pins $leaf_net
  }
}

source $::env(PROJECT_DIR)/flow/scripts/clock_trim.tcl
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source $::env(PROJECT_DIR)/flow/scripts/scan_reorder.tcl
}

# Port budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
