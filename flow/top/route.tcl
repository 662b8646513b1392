set stage route
set ::clock_tree_built 1
set stage_input cts
source [file join [file dirname [info script]] .. common open.tcl]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_dont_use $weak_buffers
set hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}

# settings of the layout tool for the repairs
set hold_repair_options {}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Signals take M2 to M7, and only M7 over the partitions, whose abstract
# blocks M1 to M6. M8 and M9 carry supply only.
# The global routes keep every track. The strips, the spine and the north
# block have no room to spare, and with a quarter of the tracks held back
# they overflowed by over 10,000 tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route.congestion.rpt

# repair on global routes
# The scan enable and the scan mode are freed for the slew repair here too.
# Their nets reach every scan flip-flop and all eight partitions, and the
# buffers that placement gave them missed the slew limit at the slow corner
# once routed (30 pins, up to 352 ps against 318). The margin covers the
# difference between the global-route estimate and the extraction.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10
unset_dont_use [concat $hold_cells $weak_buffers]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 {*}$hold_repair_options
set_dont_use [concat $hold_cells $weak_buffers]
detailed_placement
check_placement
global_route

# The hold buffers and their legalization move the clock nets' global
# routes, which took up to 34 ps of hold from scan hops between branches of
# the north block's tree. Hold is repaired once more on the new routes.
estimate_parasitics -global_routing
unset_dont_use [concat $hold_cells $weak_buffers]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 {*}$hold_repair_options
set_dont_use [concat $hold_cells $weak_buffers]
detailed_placement
check_placement
global_route

# Detailed routing starts only from global routes without overflow, which
# global_route refuses, with hold met within 10 ps and setup within 20 ps.
# The last global route can lead a few of the walker's nets round the north
# block's crowded rows, which cost up to 15 ps at this point and is repaired
# on the extracted wires of the final stage.
estimate_parasitics -global_routing
set global_route_setup [worst_slack -max]
set global_route_hold [worst_slack -min]
puts "global route: setup [format %.1f $global_route_setup] ps, hold [format %.1f $global_route_hold] ps"
if {$global_route_setup < -20 || $global_route_hold < -10} {
  report_checks -path_delay min_max -fields {slew cap input_pins} -digits 1
  error "global route leaves setup at $global_route_setup ps and hold at $global_route_hold ps"
}

# Fillers and decaps go in before the detailed route, because decaps placed
# after it can break spacing to the wires.
filler_placement $fill_cells
global_connect

# The router goes on from its own wires while violations are left, up to
# three calls in all; the north block beside the spine needed more than one.
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
set route_report $build/reports/route.drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $route_report -bottom_routing_layer M2 -top_routing_layer M7 {*}$route_args
  set report [open $route_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  puts "detailed route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}
check_antennas -report_file $build/reports/route.antenna.txt

extract_parasitics -for_timing
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common save.tcl]
