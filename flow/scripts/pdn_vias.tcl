# The deck forbids an M4 shape whose vertical width is an even multiple of the minimum width (M4.W.3). The
# SRAMs' supply rails on M4 are 96 nm tall, and pdngen fills each M4-M5 via's bottom enclosure to the rail,
# which draws exactly such a shape. Each such via gets a copy with a smaller bottom enclosure, whose M4 shape
# stays inside the rail, and every use of it is replaced.
proc pdn_fix_m4_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set step [expr {2 * [$m4 getWidth]}]
  set replaced [dict create]
  foreach via [$block getVias] {
    if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} {
      continue
    }
    set height 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
        set height [expr {[$box yMax] - [$box yMin]}]
      }
    }
    if {$height == 0 || $height % $step != 0} {
      continue
    }
    set params [$via getViaParams]
    set enclosure [$params getYBottomEnclosure]
    set span [expr {$height - 2 * $enclosure}]
    set new_enclosure -1
    for {set candidate [expr {$enclosure - 1}]} {$candidate >= 0} {incr candidate -1} {
      if {($span + 2 * $candidate) % $step != 0} {
        set new_enclosure $candidate
        break
      }
    }
    if {$new_enclosure < 0} {
      error "pdn_vias: no legal bottom enclosure for [$via getName]"
    }
    set copy [$block findVia "[$via getName]_m4"]
    if {$copy eq "NULL"} {
      set copy [odb::dbVia_create $block "[$via getName]_m4"]
      $params setYBottomEnclosure $new_enclosure
      $copy setViaParams $params
    }
    dict set replaced [$via getName] $copy
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set moves {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [dict exists $replaced [[$sbox getBlockVia] getName]]} {
          lappend moves [list $sbox [dict get $replaced [[$sbox getBlockVia] getName]]]
        }
      }
      foreach move $moves {
        lassign $move sbox copy
        lassign [$sbox getViaXY] x y
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $copy $x $y $type
        incr count
      }
    }
  }
  puts "pdn_vias: [dict size $replaced] M4-M5 via types with an even-multiple M4 height, $count uses replaced"
}
pdn_fix_m4_vias
