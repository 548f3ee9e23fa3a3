# Sign-off's endpoint slacks of one level, mode func, sorted by the clock that captures each endpoint. Reads the
# level's sign-off output folder: the slack rows of timing/func/CORNER/sta.tsv, and the libraries and SDC that
# its timing script names; the capture clock is that of the endpoint register's clock pin on layout/final.odb.
# An endpoint without a register clock pin (an output port, a macro pin) is listed under "other". Prints the worst setup and hold slack for each.
#   SO_DIR=build/signoff/dory_pdec SO_CORNER=SS openroad -no_init -exit tests/flow/slack_by_clock.tcl
set dir $::env(SO_DIR)
set corner $::env(SO_CORNER)
set f [open $dir/timing/func/$corner/sta.tcl]
set text [read $f]
close $f
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs] || ![regexp {set ::so::sdc \[list ([^\]]*)\]} $text -> sdcs]
    || ![regexp {set ::so::helper "([^"]*)"} $text -> helper]} {
  error "slack by clock: libraries, SDC or helper not found in $dir/timing/func/$corner/sta.tcl"
}
foreach lib $libs { read_liberty [string trim $lib "\""] }
read_db $dir/layout/final.odb
source $helper
set ::clock_tree_built 1
foreach sdc $sdcs { read_sdc [string trim $sdc "\""] }

set f [open $dir/timing/func/$corner/sta.tsv]
set worst [dict create]
set rows 0
foreach line [split [read $f] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - delay kind - slack end start
  incr rows
  set clock other
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  if {$pins ne ""} {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pins] -filter "is_clock==1"] {
      set clocks [get_property $clock_pin clocks]
      if {$clocks ne ""} {
        set clock [get_full_name [lindex $clocks 0]]
      }
    }
  }
  set key "$clock $kind"
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $end]
  }
}
close $f
if {$rows == 0} {
  error "slack by clock: no slack rows in $dir/timing/func/$corner/sta.tsv"
}
dict for {key value} $worst {
  puts "slack by clock: $corner $key [format %.1f [expr {[lindex $value 0] * 1000}]] ps at [lindex $value 1]"
}
