# Every partition output meets its clamp straight above the partition's pin, so that the net that the top keeps
# free of buffers is a few microns long. The clamps are moved after global placement, and the detailed placer
# then takes each to the nearest free site.
proc place_clamps {} {
  set block [ord::get_db_block]
  set core [$block findInst u_core]
  set top [[$core getBBox] yMax]
  set moved 0
  foreach iterm [$core getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $core} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x - $width / 2}] [expr {$top + 500}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved == 0} {
    error "place_clamps: no clamp found on the partition's outputs"
  }
  puts "place_clamps: $moved clamps moved to their partition pins"
}
place_clamps
