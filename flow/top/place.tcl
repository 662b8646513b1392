set stage place
set stage_input floorplan
source [file join [file dirname [info script]] .. common open.tcl]

# M8 and M9 carry supply only
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# The regions hold the top's own logic to its strips, spine and north block.
# The north block, which holds most of it, sets the density.
global_placement -timing_driven -density 0.65

# Five chains on clk_core and one on apb_clk; the partitions' own chains
# pass through the top on ports 0 to 31.
set scan_chains {}
for {set chain 32} {$chain < 37} {incr chain} {
  lappend scan_chains [list clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains [list apb_clk "scan_in\[37\]" "scan_out\[37\]"]
set scan_row_pitch [expr {4 * $row_height}]
set sync_first_stage *first_stage*
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# The spine and channel buses run up to 350 um in one cycle, so they are
# buffered for timing here already, not only for slew.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common save.tcl]
