# Metal and placement ECO on a routed level: repairs slew, capacitance, setup and hold against the extracted
# parasitics, then routes globally only the nets whose pins changed. Reads the flow's 6_1_fill stage of the ECO
# variant, which make seeds from the base variant, and writes 6_1_eco_grt for eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
remove_fillers

# state before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Global routing follows every change from here, the new clock nets too. Started after them, it left the net of
# the ECO's clock buffer without guides, and the router left it open (signoff-3).
global_route -start_incremental

# SRAM clock pins that hang on a register leaf net move behind a buffer of their own
source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL" && [string match clknet_leaf_* [$net getName]]} {
      dict lappend sram_pins [list [$inst getName] [$net getName]] $iterm
    }
  }
}
set clock_touched {}
dict for {key iterms} $sram_pins {
  set leaf_net [$block findNet [lindex $key 1]]
  lappend clock_touched $leaf_net
  set buffer [buffer_sram_clock $iterms $leaf_net]
  if {$buffer ne ""} {
    lappend clock_touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  }
}
puts "eco: [dict size $sram_pins] SRAMs given a clock buffer of their own"

# Clock pins over the slew limit get a buffer of their own beside them, driven from the net above their
# driver, so that they keep their place in the tree: register pins where a leaf wire was routed the long way
# round a memory, and leaf buffers where an upper net of the tree was (clknet_5_5__leaf_clk_regs reached 172 ps
# at SS in signoff-9's base layout, 60 to 93 ps in signoff-8's, where only leaf nets were split). A clock
# gate's own net has no buffer to mirror and is left as it is.
set slow_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend slow_pins [$net getName] $iterm
    }
  }
}
set count 0
dict for {leaf_name iterms} $slow_pins {
  set leaf_net [$block findNet $leaf_name]
  lappend clock_touched $leaf_net
  set buffer [buffer_clock_pins $iterms $leaf_net "clkbuf_eco_[incr count]"]
  if {$buffer ne ""} {
    lappend clock_touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  }
}
puts "eco: [dict size $slow_pins] clock nets with pins over $::env(ECO_CLOCK_SLEW) ps split: [dict keys $slow_pins]"

# The HB delay cells are free for hold repair alone. Free for repair_design too, they served as slew buffers:
# in signoff-9 it put an HB1xp67 (load_slew16170) in front of six loads 50 um apart, which read 470 ps after
# routing, and the sizing stage found no larger cell that kept its wires.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8

# Only new and resized cells may move. Legalising with every cell free shifted thousands of unchanged cells,
# whose nets and neighbours were then routed again (signoff-3's ECO took 100 minutes).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_touched {
  dict set touched [$net getName] $net
}

# Pin access of an unchanged cell can be lost to a new neighbour (DRT-1231), so the nets of cells within 2 um
# of a changed cell are routed again too.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach near $changed {
    if {[$box xMax] + $margin >= [$near xMin] && [$box xMin] - $margin <= [$near xMax]
        && [$box yMax] + $margin >= [$near yMin] && [$box yMin] - $margin <= [$near yMax]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

# The detailed router computes each pin's access points anew for the new placement, and a guide that global
# routing drew to an older access point can leave a pin in a routing window that holds none of its access
# points (DRT-1231). Access points are computed here first, so that global routing draws to the same ones.
pin_access
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Detailed routing runs in a session of its own (eco_route.tcl), which the flow can start again from this
# database: a second detailed_route in one session after DRT-1231 left 5,293 violations that it never repaired
# (signoff-5's first ECO).
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_eco_grt.sdc
