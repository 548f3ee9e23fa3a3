# VSS serves both rails and must be one piece of metal. pdngen ends the partition's and the strip's M9 straps
# short of their common edge, so each VSS strap of the partition is carried on M9 to the strip's strap above it.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set ground [$block findNet VSS]
set edge [[[$block findInst u_core] getBBox] yMax]

set below {}
set above {}
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} {
      continue
    }
    set x [$box xMin]
    if {[$box yMax] <= $edge} {
      if {![dict exists $below $x] || [$box yMax] > [[dict get $below $x] yMax]} {
        dict set below $x $box
      }
    } elseif {![dict exists $above $x] || [$box yMin] < [[dict get $above $x] yMin]} {
      dict set above $x $box
    }
  }
}

set wire [lindex [$ground getSWires] 0]
set joined 0
dict for {x lower} $below {
  if {[dict exists $above $x]} {
    set upper [dict get $above $x]
    odb::dbSBox_create $wire $m9 [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin] STRIPE
    incr joined
  }
}
if {$joined == 0} {
  error "no VSS strap of the partition lines up with one of the strip"
}
puts "pdn: $joined VSS straps joined across the partition's edge"

# The same holds on M8 at the partition's east edge, where the strip's grid continues beside the partition and
# under the table. Joined there, the table's ground reaches the partition's VSS bumps too.
set m8 [[ord::get_db_tech] findLayer M8]
set east [[[$block findInst u_core] getBBox] xMax]
set west_of {}
set east_of {}
foreach strap [$ground getSWires] {
  foreach box [$strap getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} {
      continue
    }
    set y [$box yMin]
    if {[$box xMax] <= $east} {
      if {![dict exists $west_of $y] || [$box xMax] > [[dict get $west_of $y] xMax]} {
        dict set west_of $y $box
      }
    } elseif {[$box xMin] >= $east - 1 && (![dict exists $east_of $y] || [$box xMin] < [[dict get $east_of $y] xMin])} {
      dict set east_of $y $box
    }
  }
}
set joined_east 0
dict for {y left} $west_of {
  if {[dict exists $east_of $y]} {
    set right [dict get $east_of $y]
    odb::dbSBox_create $wire $m8 [$left xMax] [$left yMin] [$right xMin] [$left yMax] STRIPE
    incr joined_east
  }
}
puts "pdn: $joined_east VSS straps joined across the partition's east edge"

# The partition's rail gets block pins on its M9 straps, as the strip grid's rails do, so that the abstract and
# the GDS carry all three supplies.
set rail [$block findNet VDD_DEC]
set pin [$block findBTerm VDD_DEC]
if {$pin eq "NULL"} {
  set pin [odb::dbBTerm_create $rail VDD_DEC]
}
puts "pdn: VDD_DEC had [llength [$pin getBPins]] pins before"
$pin setSigType POWER
$pin setIoType INOUT
set count 0
foreach wire [$rail getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      set shape [odb::dbBPin_create $pin]
      odb::dbBox_create $shape $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $shape setPlacementStatus FIRM
      incr count
    }
  }
}
if {$count == 0} {
  error "no M9 strap of VDD_DEC to carry its pins"
}
puts "pdn: $count VDD_DEC pins on M9"
source $::env(PROJECT_DIR)/flow/scripts/pdn_vias.tcl
