# Detailed routing of the ECO, in a session of its own, from the database that eco.tcl wrote. The router can stop
# on a pin of an unchanged cell that has no access point in its routing window (DRT-1231, signoff-4, on the SE
# pin of a flop). The named cells go into ECO_FREE_CELLS and the session fails; make then starts this script
# again from the same database, which first takes the wires off every net of the cells listed there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco_grt.odb 6_1_eco_grt.sdc
set block [ord::get_db_block]

set free_file $::env(ECO_FREE_CELLS)
set freed 0
if {[file exists $free_file]} {
  set file [open $free_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco route: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "eco route: [llength $names] cells from earlier attempts, $freed nets without their wires"
}

set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set log_start [file size $log_path]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
  set log [open $log_path]
  seek $log $log_start
  set text [read $log]
  close $log
  set cells {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  if {[llength $cells]} {
    set file [open $free_file a]
    puts $file [join [lsort -unique $cells] "\n"]
    close $file
    puts "eco route: DRT-1231 on [llength $cells] pins, cells added to $free_file"
  }
  error $message
}

source $::env(PROJECT_DIR)/flow/scripts/route_check.tcl
check_route_log $log_path $log_start

check_routed_nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# eco_size.tcl reads this database and writes the stage's 6_1_fill
orfs_write_db $::env(RESULTS_DIR)/6_1_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_routed.sdc
