# Output ports that the flow's buffer_ports left without a buffer get one here. buffer_ports skips outputs whose
# logic is constant under the flow's case analysis: scan_out[13:0], which the AND with scan_mode after the
# clamps holds at 0 while the flow SDC holds scan_mode at 0. Sign-off wants a buffer between every port and the
# logic (electrical, port_buffers). The buffer is made through the database, as the scan stitch makes its port
# buffers (insert_buffer here stopped on EST-0104 after the stitch's edits), 2 um inside the core below the
# port's pin; the detailed placer then takes it to the nearest free site.

# a buffer, or a tie cell, which drives the constant outputs that sign-off's design check allows
proc port_buffered {master} {
  return [expr {[string match {HB[1-4]xp67_*} $master] || [string match BUF* $master] || [string match TIE* $master]}]
}

proc port_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# stops if an output port is still driven by logic
proc check_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [port_driver [$bterm getNet]] {
      set name [[[$iterm getInst] getMaster] getName]
      if {![port_buffered $name]} {
        error "port buffers: [$bterm getName] is still driven by $name"
      }
    }
  }
}

proc buffer_left_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "port buffers: no BUFx2_ASAP7_75t_L"
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers [port_driver $net]
    if {[llength $drivers] != 1} {
      error "port buffers: [$bterm getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[port_buffered [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name "port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight] - 2000, [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered [$bterm getName]
  }
  check_port_buffers
  puts "port buffers: [llength $buffered] output ports buffered here: [join $buffered { }]"
}

if {![info exists ::port_buffers_check_only]} {
  buffer_left_ports
} else {
  check_port_buffers
}
