# outline, channel widths and the fill of the top's own regions
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die dx]) / $dbu}]
set die_y [expr {double([$die dy]) / $dbu}]

set report [open $build/reports/$stage.regions.txt w]
puts $report "die_width_um [format %.3f $die_x]"
puts $report "die_height_um [format %.3f $die_y]"
puts $report "die_area_um2 [format %.1f [expr {$die_x * $die_y}]]"
puts $report "aspect_ratio [format %.3f [expr {$die_y / $die_x}]]"

# Gaps between the partitions and to the die edge, by row and column.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "failover_pipe"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set xs_min [lsort -integer -unique [lmap box $boxes {lindex $box 0}]]
set xs_max [lsort -integer -unique [lmap box $boxes {lindex $box 2}]]
set ys_min [lsort -integer -unique [lmap box $boxes {lindex $box 1}]]
set ys_max [lsort -integer -unique [lmap box $boxes {lindex $box 3}]]
proc gap {from to} {
  return [format %.3f [expr {double($to - $from) / $::dbu}]]
}
puts $report "west_strip_um [gap [$die xMin] [lindex $xs_min 0]]"
puts $report "spine_um [gap [lindex $xs_max 0] [lindex $xs_min end]]"
puts $report "east_strip_um [gap [lindex $xs_max end] [$die xMax]]"
puts $report "south_strip_um [gap [$die yMin] [lindex $ys_min 0]]"
for {set row 1} {$row < [llength $ys_min]} {incr row} {
  puts $report "channel_${row}_um [gap [lindex $ys_max [expr {$row - 1}]] [lindex $ys_min $row]]"
}
puts $report "north_block_um [gap [lindex $ys_max end] [$die yMax]]"

# Each region's own cells, and every standard cell inside its boxes.
foreach region [$block getRegions] {
  set area 0.0
  set inside 0.0
  set own 0.0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set own [expr {$own + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr members
    }
  }
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside [expr {$inside + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  set name [$region getName]
  puts $report "region_${name}_area_um2 [format %.1f $area]"
  puts $report "region_${name}_cells $members"
  puts $report "region_${name}_own_pct [format %.1f [expr {100.0 * $own / $area}]]"
  puts $report "region_${name}_all_pct [format %.1f [expr {100.0 * $inside / $area}]]"
}
close $report
