source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source $::env(PROJECT_DIR)/flow/scripts/ir_util.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bumps on a 50 um pitch with 16 um pads. The strip's row runs 8 um below the north edge with one VDD_AON bump
# for each 100 um of its length, evenly spaced, which on a 174 um strip puts two of them a quarter of the length
# from the ends, and a VSS bump halfway between each two of them. Over the partition VDD_DEC and VSS alternate on a grid centred on the die, its first row 50 um
# below the strip's.
lassign [ord::get_die_area] left bottom right top
set strip_row [expr {$top - 8}]
set count [expr {max(2, round(($right - $left) / 100.0))}]
set bumps {}
for {set i 0} {$i < $count} {incr i} {
  dict lappend bumps VDD_AON [list [expr {$left + ($i + 0.5) * ($right - $left) / $count}] $strip_row]
}
for {set i 1} {$i < $count} {incr i} {
  dict lappend bumps VSS [list [expr {$left + $i * ($right - $left) / $count}] $strip_row]
}
set middle [expr {($left + $right) / 2}]
set first_column [expr {$middle + 25 - 50 * floor(($middle + 25 - $left - 8) / 50)}]
for {set row 1} {$strip_row - 50 * $row >= $bottom + 8} {incr row} {
  set column 0
  for {set x $first_column} {$x <= $right - 8} {set x [expr {$x + 50}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD_DEC"}]
    dict lappend bumps $net [list $x [expr {$strip_row - 50 * $row}]]
    incr column
  }
}

# feed points: the crossings of each net's M8 and M9 straps under its pads, and one source file a net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
dict for {net pads} $bumps {
  set straps {M8 {} M9 {}}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend straps $layer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set vsrc [open $::env(REPORTS_DIR)/bumps_$net.loc w]
  foreach pad $pads {
    lassign $pad x y
    puts $vsrc [format "%.3f, %.3f, 16, %.1f" $x $y [expr {$net eq "VSS" ? 0.0 : 0.7}]]
    foreach vertical [dict get $straps M9] {
      set strap_x [expr {([lindex $vertical 0] + [lindex $vertical 2]) / 2}]
      if {abs($strap_x - $x) > 8} continue
      foreach horizontal [dict get $straps M8] {
        set strap_y [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2}]
        if {abs($strap_y - $y) > 8 || $strap_y < [lindex $vertical 1] || $strap_y > [lindex $vertical 3]} continue
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
      }
    }
  }
  close $vsrc
  puts $sources "sources.$net = \[[join [lsort -unique $points] {, }]\]"
  puts "ir: $net has [llength $pads] bumps and [llength [lsort -unique $points]] feed points"
}
close $sources

# loads: the table and the partition at the specification's powers, the strip logic at 1.6 W/mm2
set core [ord::get_core_area]
set partition [$block findInst u_core]
set partition_box [$partition getBBox]
set partition_area [expr {[$partition_box getDX] * [$partition_box getDY] / double($dbu * $dbu)}]
set partition_power [expr {1.6e-6 * $partition_area}]
set_pdnsim_inst_power -inst u_core -power $partition_power
set table_power [macro_power fakeram_256x64 1.2e-3]
set strip_area [expr {($right - $left) * ($top - $bottom) - $partition_area}]
set logic_power [expr {1.6e-6 * $strip_area - $table_power}]
set taps [spread_logic_power $logic_power]
puts [format "ir: partition %.1f mW, table %.1f mW, strip logic %.1f mW over %d taps" \
  [expr {$partition_power * 1e3}] [expr {$table_power * 1e3}] [expr {$logic_power * 1e3}] $taps]

set_pdnsim_net_voltage -net VDD_AON -voltage 0.7
set_pdnsim_net_voltage -net VDD_DEC -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD_DEC VDD_AON VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(REPORTS_DIR)/bumps_$net.loc \
    -voltage_file $::env(REPORTS_DIR)/ir_floorplan_$net.csv
}
