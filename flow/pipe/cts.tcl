set stage cts
set stage_input spares
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The SRAM clock pins stay sinks of the register tree, which balances them
# with the flip-flops. Taken off for the build and hung on the nearest leaf
# afterwards, they were clocked over 100 ps after the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# the delay cells serve hold repair alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -scene slow > $build/reports/cts.skew.txt
report_clock_latency -scene slow > $build/reports/cts.latency.txt
set sram_clocks [open $build/reports/cts.sram_clock.txt w]
foreach pin [get_pins -hierarchical */clk] {
    puts $sram_clocks "[get_full_name $pin] [with_output_to_variable arrival { report_arrival -scene slow $pin }]"
}
close $sram_clocks
source [file join [file dirname [info script]] .. common save.tcl]
