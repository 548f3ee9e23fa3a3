# The rows under the table's channel east of the partition carry only a placement blockage, so they and their
# taps and end caps are removed, and the grid draws no rails there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] >= [$area xMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

# supplies
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DEC -inst_pattern {^u_core$} -pin_pattern {^VDD_DEC$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_DEC

# Strip grid. The partition's rail is a secondary supply of the domain, so each strap names its nets.
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid strip -layer M7 -width 0.544 -pitch 8.64 -offset 1.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid strip -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# table
# The table's M4 rails meet the strip's M6 straps only where they overlap, so M5 straps over the table join
# every rail to them. They stay 2 um clear of the pin edge on the west.
define_pdn_grid -name table -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 2.0 -nets {VDD_AON VSS}
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M4 M6}

# partition
define_pdn_grid -name partition -macro -instances u_core -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid partition -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0 -nets {VDD_DEC VSS}
add_pdn_stripe -grid partition -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_DEC VSS}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
