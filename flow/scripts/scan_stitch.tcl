# Chains are stitched by location once global placement has placed the scan flops. SCAN_CHAINS maps each clock
# port to the chains that its flops fill, for example {clk {0 1 2}}. A chain holds flops of one clock only, and
# this level's flops are all on one rail. The chains of one clock are balanced by flop count.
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

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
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
    # stages are found by the register name in pdec_sync.
    set names [lmap inst $order {$inst getName}]
    set last [lindex [lsearch -all -not -glob $names *stage1*] end]
    set order [concat [lreplace $order $last $last] [lindex $order $last]]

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
