# Metal and placement ECO on a routed level: repairs slew, capacitance, setup and hold against the extracted
# parasitics (ECO_SPEF), then routes globally only the nets whose pins changed. Reads the ECO variant's
# ECO_INPUT: 6_1_fill, which make seeds from the base variant, or in a second round 6_1_round1, the routed
# database of the first. Writes 6_1_eco_grt for eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set block [ord::get_db_block]

# The ECO's own cells are numbered from the first free number, because a second round reads the first round's.
proc free_index {block prefix} {
  set index 1
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return $index
}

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
dict for {leaf_name iterms} $slow_pins {
  set leaf_net [$block findNet $leaf_name]
  lappend clock_touched $leaf_net
  set buffer [buffer_clock_pins $iterms $leaf_net "clkbuf_eco_[free_index $block clkbuf_eco]"]
  if {$buffer ne ""} {
    lappend clock_touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  }
}
puts "eco: [dict size $slow_pins] clock nets with pins over $::env(ECO_CLOCK_SLEW) ps split: [dict keys $slow_pins]"

# The HB delay cells are free for hold repair alone. Free for repair_design too, they served as slew buffers:
# in signoff-9 it put an HB1xp67 (load_slew16170) in front of six loads 50 um apart, which read 470 ps after
# routing, and the sizing stage found no larger cell that kept its wires.
# Load pins whose slew grows along a long wire, the driver's own pin being well inside the limit. repair_design
# left them as they were: in signoff-9's base layout nine nets had load pins over 288 ps (90 percent of the
# library's 320 ps limit), five of them still over 320 ps after the ECO (place8331 drove 10 loads at 105 ps and
# 5 loads 342 ps away at the end of its wire), and the sizing stage found no cell for them without new wires.
# Those loads move behind a buffer placed halfway between the driver and them, which splits the wire in two.
set wire_slew $::env(ECO_WIRE_SLEW)
set wire_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver_box ""
  set driver_pin ""
  set slow {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set driver_box [[$iterm getInst] getBBox]
      set driver_pin $pin
      continue
    }
    if {$pin ne "" && [get_property $pin slew_max] > $wire_slew} {
      lappend slow $iterm $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_box [$bterm getBBox]
    }
  }
  # a driver over the limit at its own pin is repair_design's to resize or buffer
  if {![llength $slow] || $driver_box eq ""
      || ($driver_pin ne "" && [get_property $driver_pin slew_max] > $wire_slew)} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach {iterm pin} $slow {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins $pin
  }
  set count [llength $pins]
  set units [$block getDbUnitsPerMicron]
  set x [expr {(([$driver_box xMin] + [$driver_box xMax]) / 2.0 + double($sum_x) / $count) / 2.0 / $units}]
  set y [expr {(([$driver_box yMin] + [$driver_box yMax]) / 2.0 + double($sum_y) / $count) / 2.0 / $units}]
  incr wire_nets
  puts [format "eco: wire slew on %s, %d of %d loads over %.0f ps, buffer at (%.2f, %.2f)" [$net getName] \
          $count [expr {[llength [$net getITerms]] - 1}] $wire_slew $x $y]
  set index [free_index $block wirebuf_eco]
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name wirebuf_eco_$index -net_name wirenet_eco_$index
}
puts "eco: $wire_nets nets with load pins over $wire_slew ps split halfway"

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
