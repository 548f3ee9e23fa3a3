# Clock balance of the partition's routed tree by threshold voltage, with no new wire (sourced by eco_size.tcl
# after its limit repair, with both corners' parasitics of the final wires loaded).
#
# Routing spreads the registers' clock arrivals further than the tree stage left them (signoff-11: 23.5 ps of
# spread at SS after the tree, 49.4 ps after routing; the gated branches land early and some leaves of the free
# registers' tree late). Each buffer and clock gate of the tree comes in three threshold voltages of one
# footprint with the same M1 shapes, so a swap moves every register below it by a few picoseconds and changes
# no wire. In each round the tree cells above registers outside the window (earlier than the latest arrival
# less the window, or later than the earliest plus the window) are tried one at a time, those above the most
# such registers first: one step slower above early registers, one step faster above late ones. A trial is kept
# when the spread at SS shrinks, no register moves past the round's latest arrival or ahead of its earliest,
# the worst setup and hold slack stay at or above their floors, and the worst slew on the cell's nets stays
# within the slew limit (or its value before, if that was higher). Each round is measured again as a whole,
# with the spread at FF, which may not grow past the larger of its value before the stage and the window.
# Arrivals are the registers' clock pins at SS with the late derate (SRAM clock pins are left out, as in
# sign-off's skew), and the rounds stop at the window.

proc cvt_vt {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    return $vt
  }
  return ""
}

proc cvt_with_vt {name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" name
  return $name
}

# the next threshold voltage, one step slower or faster
proc cvt_step {vt direction} {
  set order {SL L R}
  set i [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$i < 0 || $i >= [llength $order]} {
    return ""
  }
  return [lindex $order $i]
}

proc cvt_is_tree_cell {master_name} {
  return [regexp {^(BUFx[0-9]+f?|HB[1-4]xp67|ICGx[0-9]+)_ASAP7_75t_(SL|L|R)$} $master_name]
}

# The tree above each register's clock pin: for every tree cell, the registers below it, and for every
# register, the tree cells above it from its leaf up.
proc cvt_tree {} {
  set below [dict create]
  set above [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^fake(ram|regfile)} [get_property $cell ref_name]]} {
      continue
    }
    set pin_name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set path {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![cvt_is_tree_cell [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      lappend path $name
      dict lappend below $name $pin_name
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    dict set above $pin_name $path
  }
  return [list $below $above]
}

# arrivals of register clock pins at SS (late, the slow corner) or FF (early, the fast corner)
proc cvt_arrivals {pins {property arrival_max_rise}} {
  set times [dict create]
  foreach pin_name $pins {
    set time [get_property [sta::find_pin $pin_name] $property]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "clock vt: no clock arrival at $pin_name"
    }
    dict set times $pin_name $time
  }
  return $times
}

proc cvt_range {times} {
  set values [dict values $times]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc cvt_swap {name master_name} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
}

proc cvt_slack {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# window: the spread sought at SS, in ps. A trial swap is measured on the registers below the cell and kept when
# the spread it gives, counting the other registers as they were, is smaller than before and no register moves
# past the latest arrival of the round or ahead of its earliest. At the end of a round every arrival is measured
# again, and the round's swaps are undone, last first, while the setup or hold slack lies under its floor or the
# spread at FF over the larger of its value before the stage and the window.
proc cvt_balance {window setup_floor hold_floor slew_limit {rounds 8} {trials 40}} {
  set block [ord::get_db_block]
  lassign [cvt_tree] below above
  set pins [dict keys $above]
  set times [cvt_arrivals $pins]
  lassign [cvt_range $times] low high
  lassign [cvt_range [cvt_arrivals $pins arrival_min_rise]] fast_low fast_high
  set fast_cap [expr {max($fast_high - $fast_low, $window)}]
  puts [format "clock vt: %d registers, %d tree cells, SS %.1f to %.1f ps (spread %.1f), FF %.1f to %.1f (spread %.1f), window %.1f" \
          [llength $pins] [dict size $below] $low $high [expr {$high - $low}] $fast_low $fast_high \
          [expr {$fast_high - $fast_low}] $window]
  set changes {}
  set rejected [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [cvt_range $times] low high
    if {$high - $low <= $window} {
      break
    }
    # candidates: the cells above registers outside the window, ranked by how many such registers lie below
    set count [dict create]
    set way [dict create]
    foreach pin_name $pins {
      set time [dict get $times $pin_name]
      if {$time < $high - $window} {
        set direction slower
      } elseif {$time > $low + $window} {
        set direction faster
      } else {
        continue
      }
      foreach name [dict get $above $pin_name] {
        if {[dict exists $way $name] && [dict get $way $name] ne $direction} {
          dict set way $name both
          continue
        }
        dict set way $name $direction
        dict incr count $name
      }
    }
    set ranked {}
    dict for {name n} $count {
      set direction [dict get $way $name]
      if {$direction eq "both" || [dict exists $rejected "$name $direction"]} continue
      set master_name [[[$block findInst $name] getMaster] getName]
      set next [cvt_step [cvt_vt $master_name] $direction]
      if {$next eq "" || [get_lib_cells -quiet */[cvt_with_vt $master_name $next]] eq ""} continue
      lappend ranked [list $n [llength [dict get $below $name]] $name $direction $master_name \
                            [cvt_with_vt $master_name $next]]
    }
    set ranked [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]]
    set swaps {}
    set tried 0
    foreach candidate $ranked {
      if {[incr tried] > $trials} break
      lassign $candidate n size name direction old_master new_master
      lassign [cvt_range $times] low high
      set slew_cap [expr {max($slew_limit, [size_worst_slew [$block findInst $name]])}]
      cvt_swap $name $new_master
      set moved [cvt_arrivals [dict get $below $name]]
      set trial [dict merge $times $moved]
      lassign [cvt_range $trial] new_low new_high
      set keep [expr {$new_high - $new_low < $high - $low && $new_high <= $high + 0.05 && $new_low >= $low - 0.05}]
      if {$keep} {
        lassign [cvt_slack] setup hold
        set slew [size_worst_slew [$block findInst $name]]
        set keep [expr {$setup >= $setup_floor && $hold >= $hold_floor && $slew <= $slew_cap}]
        puts [format "clock vt: %s %s -> %s (%d registers): spread %.1f, setup %.1f, hold %.1f, slew %.1f%s" \
                $name $old_master $new_master [dict size $moved] [expr {$new_high - $new_low}] $setup $hold \
                $slew [expr {$keep ? "" : ", rejected"}]]
      }
      if {$keep} {
        set times $trial
        lappend swaps [list $name $old_master $new_master]
      } else {
        cvt_swap $name $old_master
        dict set rejected "$name $direction" 1
      }
    }
    if {![llength $swaps]} {
      puts "clock vt: round $round finds no swap that narrows the spread"
      break
    }
    # the whole round, measured again with the slack and the fast corner
    while 1 {
      set times [cvt_arrivals $pins]
      lassign [cvt_range $times] new_low new_high
      lassign [cvt_range [cvt_arrivals $pins arrival_min_rise]] fast_low fast_high
      lassign [cvt_slack] setup hold
      puts [format "clock vt: round %d, %d swaps: SS %.1f to %.1f ps (spread %.1f), FF spread %.1f, setup %.1f, hold %.1f" \
              $round [llength $swaps] $new_low $new_high [expr {$new_high - $new_low}] \
              [expr {$fast_high - $fast_low}] $setup $hold]
      if {$setup >= $setup_floor && $hold >= $hold_floor && $fast_high - $fast_low <= $fast_cap} break
      if {![llength $swaps]} break
      set swap [lindex $swaps end]
      set swaps [lrange $swaps 0 end-1]
      cvt_swap [lindex $swap 0] [lindex $swap 1]
      dict set rejected "[lindex $swap 0] [expr {[cvt_vt [lindex $swap 2]] eq [cvt_step [cvt_vt [lindex $swap 1]] slower] ? "slower" : "faster"}]" 1
    }
    if {![llength $swaps]} {
      puts "clock vt: round $round undone"
      break
    }
    lappend changes {*}$swaps
  }
  lassign [cvt_range $times] low high
  lassign [cvt_range [cvt_arrivals $pins arrival_min_rise]] fast_low fast_high
  lassign [cvt_slack] setup hold
  foreach change $changes {
    puts "clock vt: changed [join $change { }]"
  }
  puts [format "clock vt: %d cells changed, SS %.1f to %.1f ps (spread %.1f), FF spread %.1f, setup %.1f, hold %.1f" \
          [llength $changes] $low $high [expr {$high - $low}] [expr {$fast_high - $fast_low}] $setup $hold]
  return $changes
}
