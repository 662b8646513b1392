set stage reset_assertion
set stage_input $::env(STAGE_INPUT)
if {$stage_input ne "place"} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow common open.tcl]

set_wire_rc -clock -layer M5
if {$stage_input ne "place"} {
    set_propagated_clock [all_clocks]
}
if {$stage_input eq "final"} {
    read_spef -corner slow $build/final.spef
} else {
    estimate_parasitics -placement
}

# The ready outputs fall through the clear pins of the gate synchronizers,
# whose arcs the timer leaves out unless asked.
set sta_preset_clear_arcs_enabled 1
set resets [get_ports {rst_core_n apb_rst_n}]
report_checks -path_delay max -corner slow -from $resets -to [all_outputs] -group_path_count 100 \
    -endpoint_path_count 1 -format end -digits 1 > $::env(RESET_REPORT)
report_checks -path_delay max -corner slow -from $resets -to [all_outputs] -group_path_count 2 \
    -endpoint_path_count 1 -format full -digits 1 >> $::env(RESET_REPORT)
