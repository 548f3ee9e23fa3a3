# Procedures of the sizing stage on the routed ECO database (eco_size.tcl): extraction, the limit report read
# line by line, and the geometry test that lets a driver change its cell without new wires.

# Parasitics of the routed database into a SPEF file. The extractor orders every wire of the block in memory
# and drops the wires' patch rectangles (none were left in signoff-6's first try, which wrote the database of
# the same session), so a session that extracts never writes its database.
proc size_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# A SPEF file read into each corner on its own.
proc size_read {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The stage's last check, on the database that the stage wrote: no pin over a limit against a fresh
# extraction of its wires.
proc size_final_check {spef} {
  size_extract $spef
  size_read $spef
  set left [size_violators]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "eco size: [dict size $left] pins over a limit after extraction; worst setup slack $setup, worst hold slack $hold"
  if {[dict size $left] > 0} {
    error "eco size: pins still over a limit: [dict keys $left]"
  }
}

# Every pin over its slew or capacitance limit, as a dict pin -> {check limit value}. A line of the report that
# is not understood stops the stage.
proc size_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set found [dict create]
  set check ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {$line in {"max slew" "max capacitance"}} {
      set check [lindex $line 1]
      continue
    }
    if {[regexp {^Pin\s+Limit\s+(Slew|Cap|Capacitance)\s+Slack$} $line]} {
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      dict set found $pin [list $check $limit $value]
      continue
    }
    error "eco size: line not understood in the limit report: '$line'"
  }
  return $found
}

# An STA name as a pattern that matches only itself.
proc size_sta_name {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# The cells of the same function as a master, from the resizer's table (sta::find_equiv_cells stops the
# session with a segmentation fault in this build).
proc size_equivalents {master_name} {
  sta::redirect_string_begin
  report_equiv_cells -all [lindex [get_lib_cells */$master_name] 0]
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\*?(\S+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.e+-]+\s+[0-9.]+\s+\S+$} [string trim $line] -> name]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "eco size: no equivalent cells listed for $master_name"
  }
  return $names
}

# The signal nets on an instance's pins.
proc size_inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The worst slew over every pin of an instance's signal nets, in the session's time unit.
proc size_worst_slew {inst} {
  set worst 0.0
  foreach net [size_inst_nets $inst] {
    foreach iterm [$net getITerms] {
      # a database name, with its brackets escaped, is an STA pattern that matches only itself
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# A master's layer-M1 shapes in the block's coordinates, for a placement at x y with an orientation: a list of
# {owner xl yl xh yh}, where owner is the terminal's name or OBS.
proc size_master_shapes {master x y orient} {
  set w [$master getWidth]
  set h [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
          lappend boxes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend boxes [list OBS [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set placed {}
  foreach box $boxes {
    lassign $box owner xl yl xh yh
    switch $orient {
      R0 { set r [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]] }
      MX { set r [list [expr {$x + $xl}] [expr {$y + $h - $yh}] [expr {$x + $xh}] [expr {$y + $h - $yl}]] }
      MY { set r [list [expr {$x + $w - $xh}] [expr {$y + $yl}] [expr {$x + $w - $xl}] [expr {$y + $yh}]] }
      R180 { set r [list [expr {$x + $w - $xh}] [expr {$y + $h - $yh}] [expr {$x + $w - $xl}] [expr {$y + $h - $yl}]] }
      default { error "eco size: orientation $orient not handled" }
    }
    lappend placed [list $owner {*}$r]
  }
  return $placed
}

# Two masters with the same footprint and the same M1 shapes, such as one cell in two threshold voltages.
proc size_same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  expr {[lsort [size_master_shapes $a 0 0 R0]] eq [lsort [size_master_shapes $b 0 0 R0]]}
}

# The landings of the wires on an instance's pins: each via from M1 up that lies on the instance or within
# margin of it, as a list of {terminal xl yl xh yh} with the via's M1 shape.
proc size_landings {inst margin} {
  set b [$inst getBBox]
  set bx0 [expr {[$b xMin] - $margin}]
  set bx1 [expr {[$b xMax] + $margin}]
  set by0 [$b yMin]
  set by1 [$b yMax]
  set landings {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "eco size: net [$net getName] on [$inst getName] has no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        continue
      }
      set boxes {}
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set boxes [[$decoder getVia] getBoxes]
      } else {
        continue
      }
      lassign $point px py
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        set r [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        if {[lindex $r 2] > $bx0 && [lindex $r 0] < $bx1 && [lindex $r 3] > $by0 && [lindex $r 1] < $by1} {
          lappend landings [list [[$iterm getMTerm] getName] {*}$r]
        }
      }
    }
  }
  return $landings
}

# Whether a master placed at x y keeps every landing: the via's M1 shape overlaps a shape of its own terminal
# and stands at least the M1 spacing from every shape of the master's other terminals and obstructions.
proc size_keeps_landings {master x y orient landings spacing} {
  set shapes [size_master_shapes $master $x $y $orient]
  foreach landing $landings {
    lassign $landing term lx ly hx hy
    set joined 0
    foreach shape $shapes {
      lassign $shape owner sx sy tx ty
      if {$owner eq $term} {
        if {$lx < $tx && $hx > $sx && $ly < $ty && $hy > $sy} {
          set joined 1
        }
        continue
      }
      if {$lx < $tx + $spacing && $hx > $sx - $spacing && $ly < $ty + $spacing && $hy > $sy - $spacing} {
        return 0
      }
    }
    if {!$joined} {
      return 0
    }
  }
  return 1
}

# The free span of the row around an instance, with fillers removed: {left right} in the block's units, from
# the nearest other instance on either side or the row's ends.
proc size_free_span {inst} {
  set block [$inst getBlock]
  set box [$inst getBBox]
  set left -1
  set right -1
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] == [$box yMin] && [$r xMin] <= [$box xMin] && [$r xMax] >= [$box xMax]} {
      set left [$r xMin]
      set right [$r xMax]
    }
  }
  if {$left < 0} {
    error "eco size: no row under [$inst getName]"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} {
      continue
    }
    if {[$o xMax] <= [$box xMin] && [$o xMax] > $left} {
      set left [$o xMax]
    }
    if {[$o xMin] >= [$box xMax] && [$o xMin] < $right} {
      set right [$o xMin]
    }
  }
  return [list $left $right]
}
