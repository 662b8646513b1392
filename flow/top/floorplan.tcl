set stage floorplan
set stage_input netlist
source [file join [file dirname [info script]] .. common open.tcl]

# outline
# The strips, channels and spine are laid out from the partition's size, and
# the die that results must stay at release 1.1's size, which the die-area
# goal allows by 3 um2.
set fixed_die {297.432 393.39}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc snap {microns step} {
  return [expr {int(round($microns * $::dbu / $step)) * $step}]
}

set pipe_master [[ord::get_db] findMaster failover_pipe]
set pipe_width [$pipe_master getWidth]
set pipe_height [$pipe_master getHeight]

set strip [snap 12.0 $site_step]
set spine [snap 24.0 $site_step]
set gap [snap 12.0 $row_step]
# The north block is 30 um tall. Its logic spans the die, and at 25 um the
# 1,200 to 1,450 nets across each cut of it overflowed the global routes.
set north [snap 30.0 $row_step]

set west_pipe_x $strip
set spine_x0 [expr {$west_pipe_x + int(ceil(double($pipe_width) / $site_step)) * $site_step}]
set spine_x1 [expr {$spine_x0 + $spine}]
set east_pipe_x $spine_x1
set die_width [expr {$east_pipe_x + int(ceil(double($pipe_width) / $site_step)) * $site_step + $strip}]

# The partitions' pins on M4 and M6 meet the top's tracks only where a row of
# partitions starts on a common multiple of the two pitches.
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set tech [ord::get_db_tech]
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set pin_step [expr {$m4_pitch * $m6_pitch / [gcd $m4_pitch $m6_pitch]}]

set row_y {}
set y $gap
for {set row 0} {$row < 4} {incr row} {
  set y [expr {int(round(double($y) / $pin_step)) * $pin_step}]
  lappend row_y $y
  set y [expr {$y + $pipe_height + $gap}]
}
set south [lindex $row_y 0]
set north_y0 [expr {[lindex $row_y end] + $pipe_height}]
set die_height [expr {int(ceil(double($north_y0 + $north) / $row_step)) * $row_step}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {abs([um $die_width] - [lindex $fixed_die 0]) > 1e-3 || abs([um $die_height] - [lindex $fixed_die 1]) > 1e-3} {
  error "outline: the partitions need a die of [um $die_width] x [um $die_height] um, not [join $fixed_die { x }] um"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $platform/openRoad/make_tracks.tcl

# partitions
# Pipe p stands in row p/2, even pipes in the west column (R0) and odd pipes
# in the east column, mirrored so that its pins face the spine too.
set pipes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == failover_pipe"] {get_full_name $cell}]]
if {[llength $pipes] != 8} {
  error "expected 8 partitions, found [llength $pipes]"
}
foreach name $pipes {
  regexp {(\d+)$} $name -> index
  set row [expr {$index / 2}]
  set y [lindex $row_y $row]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list [um $west_pipe_x] [um $y]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [um $east_pipe_x] [um $y]] -orientation MY -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.54

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# regions of the top's own logic
# The fences hold the top's logic through global placement and are taken
# down after it. The APB half of the crossing sits with the APB ports in the
# south strip, its core half in the north block. The south region also takes
# the foot of the spine, below the event pins of the first row, because the
# event registers, the restore masks and their hold buffers packed the strip
# under the spine to over 90% and overflowed its horizontal tracks, which the
# lookups and results of the first row cross too.
set south_foot [expr {$south + [snap 24.0 $row_step]}]
set region_boxes [dict create \
  west [list [list 0 $south $west_pipe_x $north_y0]] \
  east [list [list [expr {$die_width - $strip}] $south $die_width $north_y0]] \
  south [list [list 0 0 $die_width $south] [list $spine_x0 $south $spine_x1 $south_foot]] \
  north [list [list 0 $north_y0 $die_width $die_height]]]
set region_patterns [dict create west {u_west*} east {u_east*} south {u_south* u_apb*} north {u_north*}]

# Each spine bank reaches to the middle of the channels beside its row.
set band_edges [list $south_foot]
for {set row 1} {$row < 4} {incr row} {
  lappend band_edges [expr {([lindex $row_y [expr {$row - 1}]] + $pipe_height + [lindex $row_y $row]) / 2}]
}
lappend band_edges $north_y0
for {set row 0} {$row < 4} {incr row} {
  dict set region_boxes spine_row$row [list [list $spine_x0 [lindex $band_edges $row] $spine_x1 [lindex $band_edges [expr {$row + 1}]]]]
  dict set region_patterns spine_row$row "u_spine_row${row}*"
}

# Registers keep their module's path in the netlist, logic cells may not.
# Such a cell joins the region of the cells around it, found outward from
# the named ones over nets of up to 32 pins, and stays free where two
# regions meet.
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  lappend cells $name
  dict for {region patterns} $region_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set label($name) $region
        break
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > 32} continue
  set names [lmap iterm $iterms {[$iterm getInst] getName}]
  foreach name $names {
    foreach other $names {
      if {$other ne $name} {
        lappend neighbours($name) $other
      }
    }
  }
}
set open [lmap name $cells {expr {[info exists label($name)] || ![info exists neighbours($name)] ? [continue] : $name}}]
while {[llength $open] > 0} {
  set found {}
  foreach name $open {
    set around {}
    foreach other $neighbours($name) {
      if {[info exists label($other)] && $label($other) ne "shared"} {
        dict set around $label($other) 1
      }
    }
    if {[dict size $around] == 1} {
      lappend found $name [dict keys $around]
    } elseif {[dict size $around] > 1} {
      lappend found $name shared
    }
  }
  if {[llength $found] == 0} break
  foreach {name region} $found {
    set label($name) $region
  }
  set open [lmap name $open {expr {[info exists label($name)] ? [continue] : $name}}]
}

dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set named 0
  set joined 0
  foreach cell $cells {
    if {[info exists label($cell)] && $label($cell) eq $name} {
      $group addInst [$block findInst $cell]
      set is_named 0
      foreach pattern [dict get $region_patterns $name] {
        if {[string match $pattern $cell]} {
          set is_named 1
        }
      }
      incr [expr {$is_named ? "named" : "joined"}]
    }
  }
  if {$named + $joined == 0} {
    error "region $name: no cell matches [dict get $region_patterns $name]"
  }
  puts "region $name: $named named cells, $joined joined"
}
set shared [llength [lmap cell $cells {expr {[info exists label($cell)] && $label($cell) eq "shared" ? $cell : [continue]}}]]
puts "regions: $shared cells between regions stay free"

# power grid
source [file join [file dirname [info script]] grid.tcl]

# pins
# Lookups enter on the west edge and results leave on the east edge, each
# pair of pipes beside the lower end of its row, where the channel below it
# carries the buses to the pipes' pins. Events, the APB and the clocks enter
# under the spine, resets and scan beside it.
proc bus_bits {port low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

for {set row 0} {$row < 4} {incr row} {
  set row_y0 [lindex $row_y $row]
  set y0 [um [expr {$row > 0 ? [lindex $row_y [expr {$row - 1}]] + $pipe_height : 0}]]
  set y1 [um [expr {$row_y0 + $pipe_height / 2}]]
  set lookups {}
  set results {}
  foreach pipe [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    lappend lookups "lookup_valid\[$pipe\]" "lookup_ready\[$pipe\]"
    lappend lookups {*}[bus_bits lookup_index [expr {10 * $pipe}] [expr {10 * $pipe + 9}]]
    lappend lookups {*}[bus_bits lookup_tag [expr {16 * $pipe}] [expr {16 * $pipe + 15}]]
    lappend results "result_valid\[$pipe\]" "result_no_live\[$pipe\]"
    lappend results {*}[bus_bits result_adjacency [expr {16 * $pipe}] [expr {16 * $pipe + 15}]]
    lappend results {*}[bus_bits result_tag [expr {16 * $pipe}] [expr {16 * $pipe + 15}]]
  }
  set_io_pin_constraint -region left:$y0-$y1 -pin_names $lookups
  set_io_pin_constraint -group -order -pin_names $lookups
  set_io_pin_constraint -region right:$y0-$y1 -pin_names $results
  set_io_pin_constraint -group -order -pin_names $results
}

# clocks on M7 tracks at the middle of the spine, where the trunk starts
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_x0 [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_x0}]
proc m7_track {x} {
  return [expr {$::m7_x0 + int(round(double($x - $::m7_x0) / $::m7_pitch)) * $::m7_pitch}]
}
set spine_middle [m7_track [expr {($spine_x0 + $spine_x1) / 2}]]
place_pin -pin_name clk_core -layer M7 -location [list [um $spine_middle] 0.128] -pin_size {0.032 0.256}
place_pin -pin_name apb_clk -layer M7 -location [list [um [expr {$spine_middle + 20 * $m7_pitch}]] 0.128] -pin_size {0.032 0.256}

set events [list event_valid event_last event_ready {*}[bus_bits event_mask 0 255]]
set apb [list apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  {*}[bus_bits apb_paddr 0 11] {*}[bus_bits apb_pwdata 0 31] {*}[bus_bits apb_prdata 0 31]]
set_io_pin_constraint -region bottom:[um $spine_x0]-[um $spine_x1] -pin_names [concat $events $apb]
set_io_pin_constraint -group -order -pin_names $events
set_io_pin_constraint -group -order -pin_names $apb

set test_in [list rst_core_n apb_rst_n scan_en scan_mode {*}[bus_bits scan_in 0 37]]
set test_out [bus_bits scan_out 0 37]
set_io_pin_constraint -region bottom:[um [expr {$spine_x0 - 40 * $dbu}]]-[um $spine_x0] -pin_names $test_in
set_io_pin_constraint -group -order -pin_names $test_in
set_io_pin_constraint -region bottom:[um $spine_x1]-[um [expr {$spine_x1 + 40 * $dbu}]] -pin_names $test_out
set_io_pin_constraint -group -order -pin_names $test_out

# Pins on the south edge keep 1 um clear of the M7 straps, whose via stacks
# to the rails reach M5 at the edge; pins under them were shorted to VSS.
set strap_gaps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7" || [$shape yMin] > $dbu} continue
      lappend strap_gaps -exclude bottom:[um [expr {[$shape xMin] - $dbu}]]-[um [expr {[$shape xMax] + $dbu}]]
    }
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks {*}$strap_gaps
foreach shape $spine_shapes {
  odb::dbSBox_create {*}$shape STRIPE
}
partition_straps


source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common save.tcl]
