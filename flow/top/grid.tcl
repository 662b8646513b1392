add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Bumps stand at a 48 um pitch, centred on the die, VDD where column plus row
# is even. M9 and M8 straps repeat every 8 um with the two nets 4 um apart,
# so that each bump has two straps of its own net on either layer under it.
# Strap offsets are centre lines.
set bump_pitch 48.0
set strap_pitch 8.0
set strap_width 1.6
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
# A pair in each strip and pairs at 10.8 um over the partitions, which reach
# their M6 supply pins. The spine keeps its M5 tracks from 1 um to 16.5 um
# free for the beat and maintenance buses, so its own pair stands close
# together at 18 um, and M7 in the middle of the spine stays free for the
# clock trunk.
set m7_width 0.544
set m7_pitch 10.8
proc m7_straps {centre spacing count} {
  add_pdn_stripe -grid top -layer M7 -width $::m7_width -spacing $spacing -pitch $::m7_pitch \
    -offset [format %.3f [expr {$centre - ($spacing + $::m7_width) / 2}]] -number_of_straps $count
}
proc m7_span {x0 x1} {
  set count [expr {int(floor(($x1 - $x0 - $::m7_pitch / 2 - $::m7_width) / $::m7_pitch)) + 1}]
  set centre [expr {($x0 + $x1) / 2 - ($count - 1) * $::m7_pitch / 2}]
  m7_straps $centre [expr {$::m7_pitch / 2 - $::m7_width}] $count
}
set strip_x [um $strip]
set spine_pair_spacing 0.512
m7_straps [expr {$strip_x / 2}] 4.856 1
m7_span [expr {[um $west_pipe_x] + 1.0}] [expr {[um $spine_x0] - 1.0}]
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
