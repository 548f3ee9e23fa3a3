# The strip grid's M5 VSS straps reach 2 um below the strip's first row, to the partition's edge, where their
# ends stand next to the M5 wires into the partition's pins and break their spacing. Below the first row they
# serve no rail, so they are cut back to it before detailed routing, with their vias to M6 there. The M6 strap
# at the edge stays joined through its vias to M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge [[[$block findInst u_core] getBBox] yMax]
set first_row ""
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $edge && ($first_row eq "" || $y < $first_row)} {
    set first_row $y
  }
}
# the cut stays 0.1 um below the first row, so that the vias of its rail remain
set cut [expr {$first_row - round(0.1 * $dbu)}]
set removed 0
set trimmed 0
foreach net_name {VSS VDD_AON} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] < $edge || [$box yMin] >= $cut} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set top [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
        if {[$top getRoutingLevel] <= 6 && [$box yMax] <= $cut} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        if {[$box yMax] > $cut} {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] $cut [$box xMax] [$box yMax] STRIPE
          incr trimmed
        } else {
          incr removed
        }
        odb::dbSBox_destroy $box
      }
    }
  }
}
puts "pdn: [expr {$removed + $trimmed}] strap pieces at the partition's edge removed or trimmed ($removed, $trimmed)"

# On the 212.598 x 141.75 um outline the strip's first row starts at the partition's edge and the M5 straps end
# 0.16 um above it, beside the router's M5 wires into the partition's north-edge pins: 27 spacing violations
# that the router could not repair (cts-top-2's top, routed on the base layout's views). A strap piece within
# 0.5 um of such a pin therefore starts 1.08 um above the edge, and its vias below that height go with it,
# among them its via to the M6 strap at the edge, which stays joined to the other M5 straps and to M7.
set clear [expr {$edge + round(1.08 * $dbu)}]
set near [expr {round(0.5 * $dbu)}]
set pins {}
foreach iterm [[$block findInst u_core] getITerms] {
  if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
    set box [$iterm getBBox]
    if {[$box yMax] >= $edge - round(0.5 * $dbu)} {
      lappend pins [list [$box xMin] [$box xMax]]
    }
  }
}
set shortened 0
set cleared 0
foreach net_name {VSS VDD_AON} {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] < $edge || [$box yMin] >= $clear} continue
      foreach pin $pins {
        if {[lindex $pin 0] - $near <= [$box xMax] && [lindex $pin 1] + $near >= [$box xMin]} {
          lappend straps [list $wire $box]
          break
        }
      }
    }
  }
  foreach strap $straps {
    lassign $strap wire box
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach other [[$block findNet $net_name] getSWires] {
      foreach via [$other getWires] {
        if {![$via isVia]} continue
        set top [expr {[$via getBlockVia] eq "NULL" ? [[$via getTechVia] getTopLayer] : [[$via getBlockVia] getTopLayer]}]
        if {[$top getRoutingLevel] > 6} continue
        if {[$via xMax] <= $x0 || [$via xMin] >= $x1 || [$via yMax] > $clear || [$via yMin] < $edge} continue
        odb::dbSBox_destroy $via
        incr cleared
      }
    }
    set layer [$box getTechLayer]
    set y1 [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer $x0 $clear $x1 $y1 STRIPE
    incr shortened
  }
}
puts "pdn: $shortened M5 strap pieces beside the partition's pins start [expr {($clear - $edge) / double($dbu)}] um above its edge, $cleared vias below that removed"
