set stage final
set ::clock_tree_built 1
set stage_input route
source [file join [file dirname [info script]] .. common open.tcl]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7

set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_dont_use $weak_buffers
set hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}

# repair on extracted wires
# The detailed routes of the spine's maintenance bus run longer than their
# global routes, which cost up to 190 ps of setup. The fillers make way for
# the repair, which routes its own changes, and come back without decaps,
# which can break spacing to the wires that are now in place.
remove_fillers
unset_dont_use $hold_cells
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
set_dont_use $hold_cells

# The hold cells were sized after the tree on the placement's estimate, and
# on the event inputs they hold 30 ps more at FF than they need, at the cost
# of setup at SS. Where a hold cell's load is short of setup, it takes the
# low-Vt twin of its cell, whose footprint and pins are the same, so no wire
# moves, and keeps it if its hold still meets the margin at FF.
extract_parasitics -for_timing
set twin_setup_below 40
set twin_hold_margin 12
set twins 0
foreach inst [get_cells hold*] {
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set master [get_property $inst ref_name]
  if {[llength $out] != 1 || ![string match *_ASAP7_75t_R $master]} continue
  if {[get_property $out slack_max] >= $twin_setup_below} continue
  set cell [[ord::get_db_block] findInst [get_full_name $inst]]
  $cell swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
  if {[get_property $out slack_min] < $twin_hold_margin} {
    $cell swapMaster [[ord::get_db] findMaster $master]
  } else {
    incr twins
  }
}
puts "hold cells on low Vt: $twins"
filler_placement [lsearch -all -inline $fill_cells FILLER*]

# checks
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $build/reports/final.drc.rpt
check_antennas -report_file $build/reports/final.antenna.txt

# hand-off views
extract_parasitics -for_timing
write_spef $build/final.spef
write_verilog $build/final.v
write_sdc $build/final.sdc

# The partitions enter the GDS as the cell of their own merged GDS, placed
# as instances like the standard cells. The SRAM has no layout in the kit.
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_gds $::env(BLOCK_GDS)] \
  -allow_empty fakeram_256x64 $build/final.gds

source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common save.tcl]
