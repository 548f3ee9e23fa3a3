# Scan chains reordered by clock leaf once the tree is built. A hop between flops on one leaf net sees no skew,
# so its hold slack is the flop's own (15.2 ps at FF, cts-3), and hold repair leaves it alone. Each chain keeps
# its flops, its first net from scan_in and its last flop; the flops of one leaf follow each other in the order
# of the stitch, and the leaves follow the mean place of their flops in it. The net that fed a flop's old
# successor carries that flop's scan data, buffers from placement included, and feeds its new successor.
set block [ord::get_db_block]
set source [open $::env(REPORTS_DIR)/scan_chains.txt]
set chains {}
foreach line [split [read $source] \n] {
  if {[regexp {^chain (\S+) clock (\S+) flops (\d+)$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: chain $chain names $name, which the database lacks"
    }
    dict lappend chains $chain $inst
  }
}
close $source

set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
dict for {chain order} $chains {
  set count [llength $order]
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  set before 0
  for {set index 1} {$index < $count} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] eq [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr before
    }
  }

  # scan data net of each flop but the last
  set data {}
  for {set index 0} {$index < $count - 1} {incr index} {
    dict set data [[lindex $order $index] getName] [[[lindex $order [expr {$index + 1}]] findITerm SI] getNet]
  }

  # leaves in the order of their flops' mean place
  set leaves {}
  set last [lindex $order end]
  for {set index 0} {$index < $count - 1} {incr index} {
    set inst [lindex $order $index]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend ranked [list $mean $members]
  }
  set reordered {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lindex $entry 1] {
      lappend reordered [lindex $member 1]
    }
  }
  lappend reordered $last

  # rewire
  set net $first_net
  set same 0
  set previous ""
  foreach inst $reordered {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    if {$previous ne "" && [[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
      incr same
    }
    if {$inst ne $last} {
      set net [dict get $data [$inst getName]]
    }
    set previous $inst
  }
  puts "scan reorder: chain $chain, [dict size $leaves] leaves, $same of [expr {$count - 1}] hops within a leaf\
    ($before before)"
  puts $report "chain $chain flops $count leaves [dict size $leaves] hops within a leaf $same, before $before"
  foreach inst $reordered {
    puts $report "  [$inst getName]"
  }
}
close $report
