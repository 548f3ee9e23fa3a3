# Decides what the partition's ECO has to do with the routed base layout. Its detailed routing redraws the whole
# partition (2 h 26 min in signoff-5), so it runs only where a repair needs new cells or wires: an SRAM clock pin
# left on a register leaf net, a clock pin over ECO_CLOCK_SLEW at SS, or negative setup or hold slack. Pins
# over a signal slew or capacitance limit alone go to the sizing stage (eco_size.tcl), which keeps every wire and
# stops when it cannot repair one. Reads the variant's 6_1_fill (the base layout), extracts it into 6_1_fill.spef
# for the ECO and writes its verdict to eco_need.txt: "size" or "route", each with its counts. The session writes
# no database, since extraction drops the database's wire patches in the session that runs it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT_DIR)/flow/scripts/eco_size_util.tcl

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_1_fill.spef
size_extract $spef
size_read $spef

set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL" && [string match clknet_leaf_* [$net getName]]} {
      incr sram_pins
    }
  }
}

# every clock net: the tree's leaves and the buffers that the flow adds beside them (clkbuf_*)
set clock_pins 0
set clock_worst 0.0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "eco need: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_worst} {
      set clock_worst $slew
    }
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      incr clock_pins
    }
  }
}
if {$clock_nets == 0} {
  error "eco need: no clock net in the database"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violators [dict size [size_violators]]

set reasons {}
if {$sram_pins > 0} {
  lappend reasons "$sram_pins SRAM clock pins on leaf nets"
}
if {$clock_pins > 0} {
  lappend reasons "$clock_pins clock pins over $::env(ECO_CLOCK_SLEW) ps"
}
if {$setup < 0} {
  lappend reasons "setup slack $setup"
}
if {$hold < 0} {
  lappend reasons "hold slack $hold"
}
set verdict [expr {[llength $reasons] ? "route" : "size"}]
set line [format "%s: %d SRAM clock pins on leaf nets, %d clock pins over %s ps (worst %.1f),\
  worst setup slack %.2f, worst hold slack %.2f, %d pins over a slew or capacitance limit" \
  $verdict $sram_pins $clock_pins $::env(ECO_CLOCK_SLEW) $clock_worst $setup $hold $violators]
puts "eco need: $line"
if {[llength $reasons]} {
  puts "eco need: the ECO routes, for [join $reasons {; }]"
}
set file [open $::env(RESULTS_DIR)/eco_need.txt w]
puts $file $line
close $file
