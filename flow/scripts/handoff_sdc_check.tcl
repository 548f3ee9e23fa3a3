set sdc $::env(CHECK_SDC)
set kit_corner $::env(CHECK_CORNER)
set tolerance 0.5
set failures 0

proc fail {message} {
  global failures sdc
  puts "sdc: FAIL [file tail $sdc]: $message"
  incr failures
}

# libraries
source [file dirname [info script]]/kit_liberty.tcl
read_kit_liberty $::env(CHECK_LIB_DIR) $kit_corner $::env(CHECK_MACROS)

# netlists and parasitics
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
foreach {path spef} $::env(CHECK_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# constraints alone
# Nothing of the sign-off installation is loaded, so a file that needs its helpers stops here.
if {[catch {read_sdc $sdc} message]} {
  puts "sdc: FAIL [file tail $sdc] cannot be read alone: $message"
  exit 1
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_full_name $clock] is not propagated"
  }
}

# expected figures
set expected {}
set source [open $::env(CHECK_EXPECTED)]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    wns { dict set expected wns [lindex $line 1] [lindex $line 2] }
    port { dict set expected port [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    default { puts "sdc: FAIL unknown line in $::env(CHECK_EXPECTED): $line"; exit 1 }
  }
}
close $source
if {![dict exists $expected wns setup] || ![dict exists $expected wns hold]} {
  puts "sdc: FAIL $::env(CHECK_EXPECTED) has no worst slacks"
  exit 1
}

# flat timing's summary, where there is one for this corner
set flat {}
if {$::env(CHECK_FLAT) ne ""} {
  set source [open $::env(CHECK_FLAT)]
  foreach line [split [read $source] \n] {
    if {[regexp {^timing +\S+ +\S+ +(setup|hold) +WNS +([-0-9.]+) ps} $line -> side slack]} {
      dict set flat $side $slack
    }
  }
  close $source
  if {[dict size $flat] != 2} {
    puts "sdc: FAIL $::env(CHECK_FLAT) gives no setup and hold WNS"
    exit 1
  }
}

# worst slacks
foreach {side min_max} {setup max hold min} {
  set worst [sta::worst_slack -$min_max]
  if {abs($worst) > 1e6} {
    fail "no constrained $side path"
    continue
  }
  set against [list expected [dict get $expected wns $side]]
  if {[dict exists $flat $side]} {
    lappend against flat [dict get $flat $side]
  }
  foreach {name value} $against {
    if {abs($worst - $value) > $tolerance} {
      fail [format "worst %s slack %.1f ps, %s %.1f ps" $side $worst $name $value]
    }
  }
  puts [format "sdc: %s %s %s WNS %.1f ps (%s)" [file tail $sdc] $kit_corner $side $worst \
          [join [lmap {name value} $against {format "%s %.1f" $name $value}] ", "]]
}

# every port
set compared 0
set off 0
set worst_off 0.0
dict for {side ports} [dict get $expected port] {
  set min_max [dict get {setup max hold min} $side]
  dict for {name value} $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "port $name not found"
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction $port -path_delay $min_max -group_path_count 1]
    if {![llength $ends]} {
      fail "port $name has no $side path"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    incr compared
    set difference [expr {abs($slack - $value)}]
    set worst_off [expr {max($worst_off, $difference)}]
    if {$difference > $tolerance} {
      incr off
      if {$off <= 10} {
        fail [format "port %s %s slack %.1f ps, expected %.1f ps" $name $side $slack $value]
      }
    }
  }
}
if {$off > 10} {
  fail "[expr {$off - 10}] more ports off"
}
if {$compared == 0} {
  fail "no port slack compared"
}
puts [format "sdc: %s %s %d port slacks within %.2f ps of the expected ones" [file tail $sdc] $kit_corner $compared $worst_off]

if {$failures > 0} {
  puts "sdc: FAIL ($failures)"
  exit 1
}
puts "sdc: PASS [file tail $sdc] $kit_corner"
