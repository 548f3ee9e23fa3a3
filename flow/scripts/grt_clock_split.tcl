# After global routing (POST_GLOBAL_ROUTE_TCL): register clock pins whose leaf wire the global route takes the
# long way round a memory get a buffer of their own beside them, driven from the leaf buffer's own input net, so
# that they stay at the leaf's depth. The tree builder clusters sinks by distance and sees no memory, and only the
# global route shows the detour: in route-4 two such pins reached 96 ps at TT after routing, against sign-off's
# 60 ps, and only the ECO's split and its full detailed routing repaired them. Here the split comes before the
# one detailed routing. GRT_CLOCK_SLEW (ps, at SS on the global route's parasitics) stands below the ECO's 60 ps
# for the estimate's error. Timing is repaired again after a split, with the flow's margins.
source $::env(PROJECT_DIR)/flow/scripts/clock_util.tcl

proc grt_clock_split {} {
  set block [ord::get_db_block]
  set limit $::env(GRT_CLOCK_SLEW)
  set slow_pins [dict create]
  set worst 0.0
  set leaf_nets 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    incr leaf_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "grt clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $limit} {
        dict lappend slow_pins [$net getName] $iterm
      }
    }
  }
  if {$leaf_nets == 0} {
    error "grt clock: no clock leaf net (clknet_leaf_*) in the database"
  }
  set count 0
  dict for {name iterms} $slow_pins {
    incr count [llength $iterms]
  }
  puts [format "grt clock: %d leaf nets, worst leaf pin slew %.1f ps; %d pins on %d leaf nets over %s ps" \
    $leaf_nets $worst $count [dict size $slow_pins] $limit]
  if {![dict size $slow_pins]} {
    return
  }

  global_route -start_incremental
  set index 0
  dict for {leaf_name iterms} $slow_pins {
    set buffer [buffer_clock_pins $iterms [$block findNet $leaf_name] "clkbuf_grt_[incr index]"]
    if {$buffer eq ""} {
      puts "grt clock: $leaf_name is a clock gate's own net; its pins stay on it"
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_split.rpt
  # The new cells were made through the database, and the resizer stops on the estimator's state left by them
  # (EST-0104) unless the parasitics are estimated from placement once before the global route's.
  estimate_parasitics -placement
  estimate_parasitics -global_routing

  # the new buffers move the split pins' arrivals: setup and hold again, with the flow's margins
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_repair.rpt
  estimate_parasitics -global_routing
  set worst_after 0.0
  dict for {leaf_name iterms} $slow_pins {
    foreach iterm $iterms {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst_after} {
        set worst_after $slew
      }
    }
  }
  puts [format "grt clock: %d leaf nets split, worst slew of their pins now %.1f ps" $index $worst_after]

  report_worst_slack -max
  report_worst_slack -min
}

grt_clock_split
