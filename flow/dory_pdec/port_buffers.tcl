# Output ports that the flow's buffer_ports left without a buffer get one here. buffer_ports skips outputs whose
# logic is constant under the flow's case analysis: scan_out[13:0], which the AND with scan_mode after the
# clamps holds at 0 while the flow SDC holds scan_mode at 0. Sign-off wants a buffer between every port and the
# logic (electrical, port_buffers), so each such port gets the cell that buffer_ports uses, placed at the core's
# edge below its pin (insert_buffer appends a number to the name); the detailed placer then takes it to the nearest free site.
# a buffer, or a tie cell, which drives the constant outputs that sign-off's design check allows
proc port_buffered {master} {
  return [expr {[string match {HB[1-4]xp67_*} $master] || [string match BUF* $master] || [string match TIE* $master]}]
}

proc buffer_left_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "port buffers: [$bterm getName] has [llength $drivers] drivers"
    }
    set master [[[lindex $drivers 0] getInst] getMaster]
    if {[port_buffered [$master getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin] + 1000, min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + 1000, min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    set index [llength $buffered]
    insert_buffer -net [$net getName] -buffer_cell HB3xp67_ASAP7_75t_L -buffer_name port_buffer_$index \
      -net_name port_buffer_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend buffered [$bterm getName]
  }
  # check: every output port's net is now driven by a buffer
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && ![port_buffered $name]} {
        error "port buffers: [$bterm getName] is still driven by $name"
      }
    }
  }
  puts "port buffers: [llength $buffered] output ports buffered here: [join $buffered { }]"
}
buffer_left_ports
