# Chains are stitched by location once global placement has placed the scan flops. SCAN_CHAINS maps each clock
# port to the chains that its flops fill, for example {clk {0 1 2}}. A chain holds flops of one clock only, and
# this level's flops are all on one rail. The chains of one clock are balanced by flop count.
#
# SCAN_RESET, where set, names the reset port whose reset must leave every scan output known (the partition's
# core_rst: its scan outputs pass the clamps, which open while the reset still holds). Each chain then ends on a
# flop that the reset clears; see cleared_by_reset.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Hands a port, or the port buffer in front of it, from its tie cell to a new driving net.
proc take_from_tie {block port net} {
  set sink [$block findBTerm $port]
  set tied [$sink getNet]
  set driver [driver_of $tied]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set tied [$sink getNet]
    set driver [driver_of $tied]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "$port is driven by logic, not by a tie cell that scan can take over"
  }
  if {$sink eq [$block findBTerm $port]} {
    # The flow buffers no port that a tie cell drives, so a port that scan takes over gets its buffer here.
    set name "scan_port_[regsub -all {[^A-Za-z0-9_]} $port _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set port_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $sink disconnect
    $sink connect $port_net
    set box [$sink getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin] - 2000, 0)}]
    $buffer setPlacementStatus PLACED
  } else {
    $sink disconnect
    $sink connect $net
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }
}

# Flops that the reset on port $port clears, by name. A flop counts if synthesis gave its register a synchronous
# reset that takes priority over its enable (the flow names a flop after its register and Yosys's cell type,
# $_SDFF_ or $_SDFFE_) and its D input is at most six cells from the reset port's buffer and inverter tree. The
# name alone is not enough: Yosys also infers a synchronous reset from a register's own clear (a start or a push).
# On signoff-8's partition netlist the gate-level four-state run left 3,727 flops of this kind known as the clamps
# opened, and none unknown; tests/fourstate judges the chain ends that this gives.
proc cleared_by_reset {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "SCAN_RESET: no net on port $port"
  }
  # the reset tree through buffers, inverters and delay cells is level 0
  set level [dict create]
  set todo [list [$term getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $level [$net getName]]} {
      continue
    }
    dict set level [$net getName] 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  # each combinational cell on from there adds a level; flops, clock gates, latches and memories end the walk
  set front [lmap name [dict keys $level] {$block findNet $name}]
  for {set depth 1} {$depth <= 6} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $level [[$out getNet] getName]]} {
            dict set level [[$out getNet] getName] $depth
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  set cleared [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {\$_SDFFE?_} [$inst getName]]} {
      continue
    }
    set d [[$inst findITerm D] getNet]
    if {$d ne "NULL" && [dict exists $level [$d getName]] && [dict get $level [$d getName]] > 0} {
      dict set cleared [$inst getName] 1
    }
  }
  return $cleared
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
}

set by_reset [expr {[info exists ::env(SCAN_RESET)] && $::env(SCAN_RESET) ne ""}]
set cleared [dict create]
if {$by_reset} {
  set cleared [cleared_by_reset $block $::env(SCAN_RESET)]
  if {[dict size $cleared] == 0} {
    error "SCAN_RESET: no scan flop is cleared by $::env(SCAN_RESET)"
  }
  puts "scan: [dict size $cleared] flops cleared by $::env(SCAN_RESET) can end a chain"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked from $clock"
  }

  # columns from west to east, one chain each
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $flops $clock]]
  set count [llength $members]
  set index 0
  foreach chain $chains {
    set size [expr {$count / [llength $chains] + ($index < $count % [llength $chains])}]
    set column [lrange $members 0 $size-1]
    set members [lrange $members $size end]
    incr index

    # south on the column's west half, north again on its east half, so both ends face the north edge
    set half [expr {$size / 2}]
    set by_y {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}}
    set order [concat \
      [lsort -decreasing -command $by_y [lrange $column 0 $half-1]] \
      [lsort -command $by_y [lrange $column $half end]]]

    # No chain ends on a synchronizer's first stage, whose output would reach scan_out unsynchronized. The
    # stages are found by the register name in pdec_sync. With SCAN_RESET, the chain ends on the flop nearest its
    # end in the chain's order that the reset clears; a column without one takes the nearest such flop of the
    # columns still to come, and gives them its easternmost flop in exchange.
    set names [lmap inst $order {$inst getName}]
    if {!$by_reset} {
      set last [lindex [lsearch -all -not -glob $names *stage1*] end]
    } else {
      set last [lindex [lsearch -all [lmap name $names {
        expr {[dict exists $cleared $name] && ![string match *stage1* $name]}}] 1] end]
    }
    if {$last ne ""} {
      set order [concat [lreplace $order $last $last] [lindex $order $last]]
    } elseif {$by_reset} {
      set end [lindex $order end]
      set best ""
      foreach inst $members {
        if {[dict exists $cleared [$inst getName]] && ($best eq "" || [distance $inst $end] < [distance $best $end])} {
          set best $inst
        }
      }
      if {$best eq ""} {
        error "chain $chain: no flop cleared by $::env(SCAN_RESET) to end it on"
      }
      # the column's easternmost flop goes to the next column in exchange, so the chains stay balanced
      set east [lindex $column end]
      set members [concat [list $east] [lsearch -all -inline -not -exact $members $best]]
      set order [concat [lsearch -all -inline -not -exact $order $east] [list $best]]
      puts "scan: chain $chain ends on [$best getName] from a column further east, which the reset clears,\
        and hands [$east getName] to the next column"
    } else {
      error "chain $chain: every flop is a synchronizer's first stage"
    }

    # scan_in to the first flop, each flop to the next, the last to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    take_from_tie $block "scan_out\[$chain\]" $net

    puts $report "chain $chain clock $clock flops [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
puts "scan: chains stitched, see [file tail $::env(REPORTS_DIR)]/scan_chains.txt"
