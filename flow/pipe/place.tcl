set stage place
set stage_input floorplan
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

global_placement -timing_driven -density $place_density

# chains, all on clk_core
set scan_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_chains [list clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_row_pitch [expr {4 * $row_height}]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# every port meets a buffer of its own before the logic
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common save.tcl]
