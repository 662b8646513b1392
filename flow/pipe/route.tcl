set stage route
set ::clock_tree_built 1
set stage_input cts
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/route.congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement
global_route

# Fillers and decaps go in before the detailed route, because decaps placed
# after it can break spacing to the wires.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer

extract_parasitics -for_timing
source [file join [file dirname [info script]] .. common save.tcl]
