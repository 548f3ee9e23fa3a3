# Last repair of the partition, on the ECO's routed database: each driver of a net over its slew or capacitance
# limit changes its cell, with no new wire. The ECO repairs against the base route's parasitics and its detailed
# routing then draws the nets anew, so signoff-5 met 14 pins up to 0.353 ns against 0.32 on two nets. Here the
# limits are read against the parasitics of the final wires.
#
# A driver first tries the same cell in another threshold voltage (same footprint, same M1 shapes). Otherwise it
# tries a larger cell of the same function, placed in the free span of its row (fillers are taken out and put
# back afterwards), at a position where every via that lands on the old cell still lands on the same terminal of
# the new one and stands the M1 spacing from its other shapes. A candidate is taken when the worst slew on every
# net of the cell is ECO_SIZE_MARGIN percent under the limit, no pin of those nets is over a limit, and the worst
# setup and hold slack do not fall under the lower of their value before and ECO_SIZE_SLACK. A driver without
# such a candidate stops the stage; so does any limit still missed after a fresh extraction of the database
# that it wrote (eco_size_check.tcl). The parasitics come from eco_size_extract.tcl, in a session of its own.
# The clock tree's balance follows (eco_clock_vt.tcl), with the slack after the sizing as its floor.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_routed.sdc
source $::env(PROJECT_DIR)/flow/scripts/eco_size_util.tcl
source $::env(PROJECT_DIR)/flow/scripts/route_check.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr {1.0 - $::env(ECO_SIZE_MARGIN) / 100.0}]
set slack_floor $::env(ECO_SIZE_SLACK)
set spacing [expr {round(0.018 * [$block getDbUnitsPerMicron])}]

size_read $::env(RESULTS_DIR)/6_1_routed.spef
set violators [size_violators]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco size: [dict size $violators] pins over a limit, worst setup slack $setup_before, worst hold slack $hold_before"

# the drivers, each with the lowest limit among its violating pins
set drivers [dict create]
dict for {pin info} $violators {
  set sta_pin [get_pins -quiet [size_sta_name $pin]]
  if {$sta_pin eq "" || [set iterm [sta::sta_to_db_pin $sta_pin]] eq "NULL"} {
    error "eco size: $pin is no cell pin; a port over its limit has no driver to size here"
  }
  set net [$iterm getNet]
  set driver ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set driver [$it getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    error "eco size: net [$net getName] has no standard cell driving it"
  }
  set limit [lindex $info 1]
  set name [$driver getName]
  if {![dict exists $drivers $name] || $limit < [dict get $drivers $name]} {
    dict set drivers $name $limit
  }
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use $pattern
}
proc size_allowed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc size_vt_rank {name} {
  if {[string match *_SL $name]} { return 2 }
  if {[string match *_L $name]} { return 1 }
  return 0
}

if {[dict size $drivers] > 0} {
  remove_fillers
}
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]

set changes {}
dict for {name limit} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set old_name [$master getName]
  set target [expr {$limit * $margin}]
  set equivs {}
  foreach cell_name [size_equivalents $old_name] {
    if {$cell_name ne $old_name && $cell_name ni $equivs && [size_allowed $cell_name $dont_use]
        && [$db findMaster $cell_name] ne "NULL"} {
      lappend equivs $cell_name
    }
  }
  set same {}
  set larger {}
  foreach cell_name $equivs {
    set candidate [$db findMaster $cell_name]
    if {[size_same_footprint $master $candidate]} {
      lappend same [list [size_vt_rank $cell_name] $cell_name]
    } elseif {[$candidate getWidth] > [$master getWidth]} {
      lappend larger [list [$candidate getWidth] [size_vt_rank $cell_name] $cell_name]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 $same] {
    lappend order [lindex $item 1]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $larger]] {
    lappend order [lindex $item 2]
  }

  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$inst getOrient]
  set span [size_free_span $inst]
  set before [size_worst_slew $inst]
  set chosen ""
  foreach cell_name $order {
    set candidate [$db findMaster $cell_name]
    set width [$candidate getWidth]
    # positions: the same origin first, then shifted left one site at a time
    set positions {}
    if {[size_same_footprint $master $candidate]} {
      set positions [list $x0]
    } else {
      set landings [size_landings $inst [expr {$width - [$master getWidth]}]]
      for {set x $x0} {$x >= [lindex $span 0] && $x + $width >= [$box xMax]} {incr x -$step} {
        if {$x + $width <= [lindex $span 1] && [size_keeps_landings $candidate $x $y0 $orient $landings $spacing]} {
          lappend positions $x
        }
      }
    }
    if {![llength $positions]} {
      puts "eco size: $name: $cell_name fits no position that keeps its wires"
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$cell_name] 0]
    set slew [size_worst_slew $inst]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set over 0
    set now [size_violators]
    foreach net [size_inst_nets $inst] {
      foreach iterm [$net getITerms] {
        if {[dict exists $now [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
          incr over
        }
      }
    }
    set ok [expr {$slew <= $target && $over == 0
                  && $setup >= min($setup_before, $slack_floor) && $hold >= min($hold_before, $slack_floor)}]
    puts [format "eco size: %s %s -> %s: worst slew %.1f (target %.1f), setup %.1f, hold %.1f%s" \
            $name $old_name $cell_name $slew $target $setup $hold [expr {$ok ? "" : ", rejected"}]]
    if {$ok} {
      $inst setLocation [lindex $positions 0] $y0
      set chosen $cell_name
      lappend changes [list $name $old_name $cell_name $x0 [lindex $positions 0] $before $slew]
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old_name] 0]
  }
  if {$chosen eq ""} {
    error "eco size: no cell for $name ($old_name) meets the slew target [format %.1f $target] without new wires"
  }
}

foreach change $changes {
  puts "eco size: changed [join $change { }]"
}
puts "eco size: [llength $changes] cells changed"

# the tree's balance, by threshold voltage, against the slack that the sizing left
source $::env(PROJECT_DIR)/flow/scripts/eco_clock_vt.tcl
lassign [cvt_slack] setup_sized hold_sized
cvt_balance $::env(ECO_CLOCK_WINDOW) $setup_sized $hold_sized $::env(ECO_CLOCK_SLEW)

if {[dict size $drivers] > 0} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
check_routed_nets

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
