set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)

set summary [open $out/summary.txt w]
proc say {line} {
  puts $::summary $line
  flush $::summary
}

proc names {objects} {
  set found {}
  foreach object $objects { lappend found [get_full_name $object] }
  return $found
}

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
source [file dirname [info script]]/../../flow/scripts/kit_liberty.tcl
read_kit_liberty $lib_dir $kit_corner {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64}

# netlists
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dory_pdec
if {![get_property [get_cells u_core] is_hierarchical]} {
  error "u_core did not link to the partition's netlist"
}

# Physical-only cells have no timing view. Any other cell without one would drop its paths silently.
set unmapped {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set reference [get_property $cell ref_name]
  if {[dict exists $unmapped $reference]} continue
  if {[get_lib_cells -quiet */$reference] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    dict set unmapped $reference 1
  }
}
if {[dict size $unmapped]} {
  error "cells without a timing view: [dict keys $unmapped]"
}

# parasitics
# The partition's SPEF is stitched onto the boundary nets only when it is read after the top's. Reading the
# top's again afterwards drops the partition's half of every boundary net.
read_spef $::env(FLAT_TOP_SPEF)
read_spef -path u_core $::env(FLAT_CORE_SPEF)

# constraints
source [file dirname [info script]]/flat_constraints.tcl

# port references
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set edge_variable [expr {$name eq "clk" ? "clk_edge" : "hclk_edge"}]
  if {[info exists $edge_variable]} {
    set reference [lindex [set $edge_variable] 3]
    say "port reference $mode $corner $name: [expr {$reference eq "" ? "none" : [get_full_name $reference]}]"
  }
}

# annotation
# Drivers that load nothing (unused inputs, the tree builder's dummy loads) have no parasitics to annotate.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated {}
set source [open $out/annotation.rpt]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Found* $line]} continue
  set pin [sta::find_pin $line]
  if {$pin eq "NULL"} { error "unannotated driver $line not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  foreach other [concat [names [get_pins -quiet -of_objects $net]] [names [get_ports -quiet -of_objects $net]]] {
    if {$other ne $line} {
      lappend unannotated $line
      break
    }
  }
}
close $source
if {[llength $unannotated]} {
  say "parasitics $mode $corner: [llength $unannotated] loaded nets unannotated, first [lrange $unannotated 0 4] miss"
} else {
  say "parasitics $mode $corner: every loaded net annotated pass"
}

check_setup -verbose > $out/check_setup.rpt
set source [open $out/check_setup.rpt]
say "check_setup $mode $corner: [llength [lsearch -all [split [read $source] \n] Warning*]] warnings in check_setup.rpt info"
close $source

# slack
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {abs($worst) > 1e6} { error "no constrained $check path" }
  set result [expr {$worst >= 0 ? "pass" : "miss"}]
  say [format "timing %-5s %-4s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $mode $corner $check $worst $total $result]
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  say "  worst: [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# paths across the partition boundary
set boundary [get_pins u_core/*]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count \
                -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no $check path crosses the partition boundary" }
  say "crossing $mode $corner $check, worst paths:"
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    say [format "  %9.1f ps  %s -> %s (%s)" [get_property $end slack] \
             [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
             [get_property [get_property $end endpoint_clock] full_name]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $out/crossing_$check.rpt
}

if {$mode eq "func"} {
  source [file dirname [info script]]/clock_report.tcl
}

say "complete"
close $summary
