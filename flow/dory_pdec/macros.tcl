source $::env(PROJECT_DIR)/flow/scripts/floorplan_util.tcl

lassign [ord::get_core_area] core_left core_bottom core_right core_top
lassign [ord::get_die_area] die_left die_bottom die_right die_top

# The partition fills the south four fifths of the die, full width, with its pins on its north edge.
set partition [find_macro_instances pdec_core *]
if {[llength $partition] != 1} {
  error "expected one instance of pdec_core, found [llength $partition]"
}
set block [ord::get_db_block]
set inst [$block findInst $partition]
$inst setOrient R0
$inst setLocation 0 0
$inst setPlacementStatus FIRM

# The table stands in R0 against the north-east corner and reaches below the strip, beside the narrowed
# partition. Its pins face west into the channel between the two. The rotated macro has no pin access (review
# case R18).
set table [find_macro_instances fakeram_256x64 *]
if {[llength $table] != 1} {
  error "expected one reliability table, found [llength $table]"
}
set table_left [expr {$die_right - 0.5 - 16.72}]
set table_bottom [expr {$core_top - 42.0 - 0.5}]
place_macro_on_track $table $table_left $table_bottom R0

# nothing of the strip below the table's channel, up to a row edge
set dbu [$block getDbUnitsPerMicron]
set partition_right [[$inst getBBox] xMax]
set channel_bottom [expr {floor(($table_bottom - 2.0) / 0.27) * 0.27}]
set blockage [odb::dbBlockage_create $block $partition_right 0 \
  [expr {round($die_right * $dbu)}] [expr {round($channel_bottom * $dbu)}]]
