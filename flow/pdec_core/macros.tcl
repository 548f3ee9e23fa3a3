source $::env(PROJECT_DIR)/flow/scripts/floorplan_util.tcl

set core [ord::get_core_area]
lassign $core core_left core_bottom core_right core_top

# the SRAMs by master and role
set channel [find_macro_instances fakeram7_128x64 *]
set history [find_macro_instances fakeregfile_128x64 *hist*]
set partial [find_macro_instances fakeregfile_128x64 *partial*]
set path [lsort -dictionary [lsearch -all -inline -not -regexp [find_macro_instances fakeregfile_128x64 *] {hist|partial}]]
# one path memory for each path of the list, 4 to 8
set paths [llength $path]
if {[llength $channel] != 2 || [llength $history] != 1 || [llength $partial] != 1 || $paths < 4 || $paths > 8
    || $paths % 2 != 0} {
  error "expected 2 channel, an even 4 to 8 path, 1 partial-sum and 1 history memory, found\
    [llength $channel], $paths, [llength $partial] and [llength $history]"
}

# Channel memories stand at the north-west corner under the ingress stage, mirrored so that their pins face the
# matcher to the east. Three microns above them are left for the port buffers of llr_data. A gap of four rows
# between them keeps the lower memory's obstruction off the wire into the upper one's lowest pin.
set x $core_left
set y [expr {$core_top - 3.0 - 21.6}]
foreach name $channel {
  place_macro_on_track $name $x $y MY
  set y [expr {$y - 21.6 - 1.08}]
}

# Path memories stand in mirrored pairs along the south edge, pins facing a shared 10.8 um channel, and the
# partial-sum and history memories form the last pair at the east end.
set pairs [list {*}$path $partial $history]
set pair_width [expr {2 * 8.36 + 10.8}]
set pair_count [expr {[llength $pairs] / 2}]
set pair_gap [expr {($core_right - $core_left - $pair_count * $pair_width) / ($pair_count - 1)}]
set x $core_left
foreach {west east} $pairs {
  place_macro_on_track $west $x $core_bottom MY
  place_macro_on_track $east [expr {$x + $pair_width - 8.36}] $core_bottom R0
  set x [expr {$x + $pair_width + $pair_gap}]
}
