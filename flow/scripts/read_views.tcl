set cell $::env(VIEW_CELL)
set failures 0

proc fail {message} {
  global failures
  puts "views: FAIL $message"
  incr failures
}

read_lef $::env(VIEW_TECH_LEF)

# abstract
set lef $::env(VIEW_LEF)
if {[catch {read_lef $lef} message]} {
  puts "views: FAIL $lef cannot be read: $message"
  exit 1
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "views: FAIL $lef has no cell $cell"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "$lef: $cell is of class [$master getType], not BLOCK"
}

set signals {}
set supplies {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$layers eq {}} {
    fail "$lef: pin $name has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$term getSigType] [lsort -unique $layers]]
  } else {
    dict set signals $name [string tolower [$term getIoType]]
  }
}

foreach {name use layer} $::env(VIEW_SUPPLIES) {
  if {![dict exists $supplies $name]} {
    fail "$lef: no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] found_use found_layers
  if {$found_use ne $use} {
    fail "$lef: $name is $found_use, not $use"
  }
  if {$found_layers ne [list $layer]} {
    fail "$lef: $name has shapes on $found_layers, not on $layer alone"
  }
}
if {[info exists ::env(VIEW_PIN_COUNT)] && [dict size $signals] != $::env(VIEW_PIN_COUNT)} {
  fail "$lef: [dict size $signals] signal pins, not $::env(VIEW_PIN_COUNT)"
}
puts "views: $lef: $cell, [dict size $signals] signal pins, supplies [dict keys $supplies]"

# Liberty views
# Each must name exactly the abstract's signal pins, bit by bit, with the same directions, and its supplies as
# pg_pins of the abstract's use. A bus is listed both whole and by bit, so the whole name is dropped.
if {[llength $::env(VIEW_LIBS)] == 0} {
  fail "no Liberty view given"
}
foreach liberty $::env(VIEW_LIBS) {
  set failures_before $failures
  set known [get_libs -quiet *]
  if {[catch {read_liberty $liberty} message]} {
    fail "$liberty cannot be read: $message"
    continue
  }
  set added {}
  foreach library [get_libs -quiet *] {
    if {$library ni $known} {
      lappend added $library
    }
  }
  if {[llength $added] != 1} {
    fail "$liberty gave [llength $added] libraries"
    continue
  }
  set library [get_name [lindex $added 0]]
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {$lib_cell eq ""} {
    fail "$liberty has no cell $cell"
    continue
  }

  set names {}
  foreach port [get_lib_pins -quiet -of_objects $lib_cell] {
    dict set names [get_name $port] [get_property $port direction]
  }
  set missing {}
  set wrong {}
  foreach name [dict keys $signals] {
    if {![dict exists $names $name]} {
      lappend missing $name
      continue
    }
    set direction [dict get $names $name]
    set expected [dict get $signals $name]
    if {$direction ne $expected && !($expected eq "inout" && $direction eq "bidirect")} {
      lappend wrong "$name ($direction)"
    }
  }
  set extra {}
  foreach name [dict keys $names] {
    if {![dict exists $signals $name] && ![dict exists $supplies $name]
        && [lsearch -glob [dict keys $names] "$name\\\[*"] < 0} {
      lappend extra $name
    }
  }
  if {$missing ne {}} {
    fail "$liberty lacks [llength $missing] pins of the abstract: [lrange $missing 0 9]"
  }
  if {$extra ne {}} {
    fail "$liberty has [llength $extra] pins that the abstract lacks: [lrange $extra 0 9]"
  }
  if {$wrong ne {}} {
    fail "$liberty gives [llength $wrong] pins another direction: [lrange $wrong 0 9]"
  }
  set pg_pins {}
  foreach {name use layer} $::env(VIEW_SUPPLIES) {
    set port [$lib_cell find_liberty_port $name]
    if {$port eq "NULL" || ![$port is_pwr_gnd]} {
      fail "$liberty: $name is no pg_pin"
    } elseif {[sta::liberty_port_direction $port] ne [string tolower $use]} {
      fail "$liberty: pg_pin $name is [sta::liberty_port_direction $port], not [string tolower $use]"
    } else {
      lappend pg_pins $name
    }
  }
  if {$failures == $failures_before} {
    puts "views: $liberty: library $library, cell $cell, pg_pins $pg_pins"
  }
}

if {$failures > 0} {
  puts "views: FAIL ($failures)"
  exit 1
}
puts "views: PASS"
