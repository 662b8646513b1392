add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Bumps stand at a 48 um pitch, centred on the die, VDD where column plus row
# is even. M9 and M8 straps repeat every 6 um with the two nets 3 um apart,
# so that each bump has two straps of its own net on either layer under it.
# The straps are 1.92 um wide, just under the 2 um maximum of both layers,
# because the spread from each bump through M8 and M9 is most of the drop at
# the partitions. Strap offsets are centre lines.
set bump_pitch 48.0
set strap_pitch 6.0
set strap_width 1.92
set die_x [um $die_width]
set die_y [um $die_height]
set bump_x0 [expr {($die_x - (floor($die_x / $bump_pitch) - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_y - (floor($die_y / $bump_pitch) - 1) * $bump_pitch) / 2}]

proc strap_offset {bump_origin} {
  set first [expr {$bump_origin - $::strap_pitch / 4}]
  return [format %.3f [expr {$first - floor($first / $::strap_pitch) * $::strap_pitch}]]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps
# A pair in each strip and pairs at 10.8 um over the partition columns. In
# the spine a pair stands close together at 18 um, so that the buses keep
# their M5 tracks, and a narrow pair at 9 um brings every spine cell beside
# the partitions within 9 um of a feed. M7 in the middle of the spine stays
# free for the clock trunk.
set m7_width 0.544
set m7_strap_pitch 10.8
proc m7_straps {centre spacing count {width {}}} {
  if {$width eq ""} { set width $::m7_width }
  add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $::m7_strap_pitch \
    -offset [format %.3f [expr {$centre - ($spacing + $width) / 2}]] -number_of_straps $count
}
proc m7_span {x0 x1} {
  set count [expr {int(floor(($x1 - $x0 - $::m7_strap_pitch / 2 - $::m7_width) / $::m7_strap_pitch)) + 1}]
  set centre [expr {($x0 + $x1) / 2 - ($count - 1) * $::m7_strap_pitch / 2}]
  m7_straps $centre [expr {$::m7_strap_pitch / 2 - $::m7_width}] $count
}
set strip_x [um $strip]
set spine_pair_spacing 0.512
set spine_narrow_width 0.288
set spine_narrow_x [expr {[um $spine_x0] + 9.0}]
m7_straps [expr {$strip_x / 2}] 4.856 1
m7_span [expr {[um $west_pipe_x] + 1.0}] [expr {[um $spine_x0] - 1.0}]
m7_straps $spine_narrow_x $spine_narrow_width 1 $spine_narrow_width
m7_straps [expr {[um $spine_x0] + 18.0}] $spine_pair_spacing 1
m7_span [expr {[um $east_pipe_x] + 1.0}] [expr {$die_x - $strip_x - 1.0}]
m7_straps [expr {$die_x - $strip_x / 2}] 4.856 1

# M8 and M9 straps under the bumps
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [strap_offset $bump_y0]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [strap_offset $bump_x0]

# vias
# Cuts from V6 up stand at a wider pitch than the grid builder picks, which
# breaks the cut spacing rules of V6 and V8. The rail stacks pass V6 too.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partitions -macro -cells failover_pipe -voltage_domains CORE -halo 0.54
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# The spine's narrow pair only runs beside the partitions, whose edges cut
# the rails of those rows to the spine's width. The rails of the channels,
# the strips and the north block run on past the spine and are fed by the
# straps over the partition columns, and the corners where the channels meet
# the spine are the most crowded on the die. The pin placer takes no slot on
# a track that any strap or via stack crosses, and keeps each ordered pin
# group on adjacent slots, so the pair is set aside until the pins are placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_span_x0 [expr {round(($spine_narrow_x - 1.5 * $spine_narrow_width - 0.1) * $dbu)}]
set spine_span_x1 [expr {round(($spine_narrow_x + 1.5 * $spine_narrow_width + 0.1) * $dbu)}]
set spine_rows [lmap y $row_y {list $y [expr {$y + $pipe_height}]}]
proc in_spine_row {box} {
  foreach row $::spine_rows {
    if {[$box yMin] >= [lindex $row 0] && [$box yMax] <= [lindex $row 1]} { return 1 }
  }
  return 0
}
set spine_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $spine_span_x0 || [$box xMax] > $spine_span_x1} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[in_spine_row $box]} { lappend spine_shapes [list $swire $via {*}[$box getViaXY]] }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        foreach row $spine_rows {
          lappend spine_shapes [list $swire [$box getTechLayer] [$box xMin] [lindex $row 0] [$box xMax] [lindex $row 1]]
        }
      } elseif {[in_spine_row $box]} {
        lappend spine_shapes [list $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbSBox_destroy $box
    }
  }
}

# The north block's wires leave the spine's mouth along its edges, where
# global placement packs the cells that it keeps out of the mouth. The M7
# straps there keep their place but lose their rail stacks, whose pads on M3
# to M6 took the horizontal tracks that the router lacked, out to 35 um from
# the spine. With stacks from 29 um on, the router left 31 violations on the
# first of them east of the mouth. The straps further out feed those rails.
set mouth_windows [list \
  [list [expr {round(([um $spine_x0] - 35.0) * $dbu)}] [expr {round(([um $spine_x0] - 18.0) * $dbu)}]] \
  [list [expr {round(([um $spine_x1] + 18.0) * $dbu)}] [expr {round(([um $spine_x1] + 35.0) * $dbu)}]]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $north_y0} continue
      set window_hit 0
      foreach window $mouth_windows {
        if {[$box xMin] >= [lindex $window 0] && [$box xMax] <= [lindex $window 1]} { set window_hit 1 }
      }
      if {!$window_hit} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] in {M2 M3 M4 M5 M6}} { odb::dbSBox_destroy $box }
      } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Over each partition a second M7 strap stands halfway between each two of
# the top grid's, because the drop at the partitions' M6 pins bounds the top's
# share. Each joins the M8 straps and the partition's M6 pins of its net
# through the same vias as the top grid's straps. None stands within 5 um of
# a partition's edge, where the spine's wires spill onto M7 over the
# partition. They are drawn once the pins are placed, for the reason given
# above.
proc via_between {bottom top} {
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
        if {[$box getDX] == round($::m7_width * $::dbu)} { return $via }
      }
    }
  }
  error "no $bottom to $top via under an M7 strap"
}

proc partition_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set via_m6 [via_between M6 M7]
  set via_m8 [via_between M7 M8]
  set half [expr {round($::m7_width * $::dbu / 2)}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set owner($net_name) [lindex [$net getSWires] 0]
    set rows($net_name) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} { lappend rows($net_name) [$box yCenter] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "failover_pipe"} continue
    set box [$inst getBBox]
    set transform [$inst getTransform]
    set column_centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pitch [expr {round($::m7_strap_pitch * $::dbu)}]
    set count [expr {int(floor(([$box getDX] - 2 * $::dbu - $pitch / 2 - 2 * $half) / double($pitch))) + 1}]
    set first [expr {$column_centre - ($count - 1) * $pitch / 2}]
    for {set index 0} {$index < $count} {incr index} {
      foreach {net_name x} [list VSS [expr {$first + $index * $pitch}] VDD [expr {$first + $index * $pitch + $pitch / 2}]] {
        if {$x - $half < [$box xMin] + 5 * $::dbu || $x + $half > [$box xMax] - 5 * $::dbu} continue
        odb::dbSBox_create $owner($net_name) $m7 [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax] STRIPE
        foreach y $rows($net_name) {
          if {$y > [$box yMin] && $y < [$box yMax]} { odb::dbSBox_create $owner($net_name) $via_m8 $x $y STRIPE }
        }
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getName] ne $net_name} continue
          foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
              if {[[$geometry getTechLayer] getName] ne "M6"} continue
              set rect [odb::Rect]
              $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
              $transform apply $rect
              if {$x - $half >= [$rect xMin] && $x + $half <= [$rect xMax]} {
                odb::dbSBox_create $owner($net_name) $via_m6 $x [expr {([$rect yMin] + [$rect yMax]) / 2}] STRIPE
              }
            }
          }
        }
      }
    }
  }
}
