# spare clusters
# Expects spare_gates and spare_flops ({type master count} each), spare_reach
# and spare_keepouts (boxes in um) from the level's stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# registers, macros and blockages for the planner
set plan_file $build/spares.plan
set plan [open $plan_file w]
set core [$block getCoreArea]
puts $plan "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $plan "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
    puts $plan "register [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $plan "keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach box $spare_keepouts {
  puts $plan "keepout $box"
}
close $plan

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set sites_file $build/spares.sites
puts [exec $python [file join [file dirname [info script]] .. .. scripts spare_sites.py] \
  $plan_file $sites_file --radius $spare_reach]
set sites {}
set stream [open $sites_file]
while {[gets $stream line] >= 0} {
  lappend sites $line
}
close $stream

# Each cluster is laid out in four short rows around its site and legalized
# below. Inputs go to tie cells of the cluster's own: one for the gates, one
# for the flip-flops, and a high one for asynchronous set and reset.
proc tie_net {cluster kind index} {
  set name spare_c${cluster}_${kind}_$index
  set master [$::db findMaster [lindex [dict get {tielo {TIELOx1_ASAP7_75t_L L} tiehi {TIEHIx1_ASAP7_75t_L H}} $kind] 0]]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm [lindex [dict get {tielo {TIELOx1_ASAP7_75t_L L} tiehi {TIEHIx1_ASAP7_75t_L H}} $kind] 1]] connect $net
  lappend ::untouched $inst $net
  lappend ::spare_rows [list $name [$master getName] $kind $cluster]
  lappend ::cluster_cells $inst
  return $net
}

set spare_rows {}
set spare_list {}
set untouched {}
set cluster 0
foreach site $sites {
  lassign $site site_x site_y
  set cluster_cells {}
  set gate_tie [tie_net $cluster tielo 0]
  set flop_tie [tie_net $cluster tielo 1]
  set high_tie {}
  set numbers {}
  foreach {kind entries} [list gate $spare_gates flop $spare_flops] {
    foreach entry $entries {
      lassign $entry type master_name count
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set number [expr {[dict exists $numbers $type] ? [dict get $numbers $type] : 0}]
        dict set numbers $type [expr {$number + 1}]
        set name spare_c${cluster}_${type}_$number
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getName] in {SETN RESETN}} {
            if {$high_tie eq {}} {
              set high_tie [tie_net $cluster tiehi 0]
            }
            $iterm connect $high_tie
          } elseif {$kind eq "gate"} {
            $iterm connect $gate_tie
          } else {
            $iterm connect $flop_tie
          }
        }
        # the tree builder stops at a flip-flop that is don't-touch
        if {$kind eq "gate"} {
          lappend untouched $inst
        }
        lappend spare_rows [list $name $master_name $type $cluster]
        lappend cluster_cells $inst
      }
    }
  }

  set widths [lmap inst $cluster_cells {[$inst getMaster] getWidth}]
  set row_length [expr {[tcl::mathop::+ {*}$widths] / 4 + 1}]
  set x0 [expr {round($site_x * $dbu - $row_length / 2)}]
  set y [expr {round(($site_y - 2 * $row_height) * $dbu)}]
  set x $x0
  foreach inst $cluster_cells width $widths {
    if {$x + $width > $x0 + $row_length + 1} {
      set x $x0
      set y [expr {$y + round($row_height * $dbu)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  foreach row [lrange $spare_rows end-[expr {[llength $cluster_cells] - 1}] end] {
    lappend spare_list [concat $row $site]
  }
  incr cluster
}
global_connect

# once connected, the gates, their tie cells and tie nets are don't-touch
foreach object $untouched {
  $object setDoNotTouch 1
}

set_placement_padding -instances [get_cells spare_c*] -left $spare_padding -right $spare_padding
detailed_placement
check_placement

# the spare list, which the checks and the hand-off read
set stream [open $build/spares.txt w]
puts $stream "# spare cells of $design, written by the spare stage"
puts $stream "# instance master type cluster x_um y_um"
foreach row $spare_list {
  puts $stream [join $row " "]
}
close $stream
puts "spares: [llength $sites] clusters, [llength $spare_list] cells with their tie cells"
