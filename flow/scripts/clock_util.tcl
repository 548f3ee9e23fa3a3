# The port or clock gate that drives a clock pin, through the tree's buffers and inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A group of clock pins gets a BUFx12 of its own beside them, fed from the net that feeds their leaf buffer, so
# that they arrive with the leaf's other pins without a long leaf wire.
proc buffer_clock_pins {iterms leaf_net name} {
  set block [ord::get_db_block]
  set leaf_driver ""
  foreach candidate [$leaf_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    # a clock gate's own net, with no buffer to mirror: the pins join it
    foreach iterm $iterms {
      $iterm connect $leaf_net
    }
    return ""
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "clock buffer: BUFx12_ASAP7_75t_L is not in the loaded libraries"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    error "clock buffer: the name $name or ${name}_net is taken"
  }
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# An SRAM's clock pins get a buffer of their own beside the SRAM, so that they do not load a leaf net with 25 fF a
# pin and a long wire.
proc buffer_sram_clock {iterms leaf_net} {
  set sram [[lindex $iterms 0] getInst]
  return [buffer_clock_pins $iterms $leaf_net "clkbuf_sram_[regsub -all {[^A-Za-z0-9_]} [$sram getName] _]"]
}

# The registers that face the level's ports: those that capture from a data input and those that launch toward
# an output. Resets, scan and the clocks reach every register and are left out. Returns a dict keyed by cell name.
proc port_stage_cells {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && ![string match *rst* $name] && $name ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [lsearch -all -inline -not -glob [all_outputs] scan_*]
  set cells [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $cells
}
