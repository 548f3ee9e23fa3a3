# Every signal net with two or more pins must have a routed wire. The router reports no error for a net that
# has no guides and leaves it open, as it did with the first ECO's clock buffer net.
proc check_routed_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "route check: [llength $open] nets without a routed wire: [lrange $open 0 19]"
  }
  puts "route check: every signal net with two or more pins is routed"
}

# The detailed router ends without an error when violations remain after its last pass, so the last count in
# its log, read from offset start, must be zero; a log without a count fails too. tests/flow/route_log.sh runs
# this on written cases.
proc check_route_log {path start} {
  set log [open $path]
  seek $log $start
  set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} [read $log]]
  close $log
  if {![llength $counts]} {
    error "route check: no violation count in $path"
  }
  set violations [lindex $counts end]
  if {$violations > 0} {
    error "route check: $violations violations remain after the router's last pass in $path"
  }
  puts "route check: the router's last pass ended with no violation"
}
