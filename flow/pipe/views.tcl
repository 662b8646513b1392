set stage views
set stage_input final
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set corner [lindex $corners 0]
file mkdir $build/views
write_timing_model -corner $corner -library_name failover_pipe_$corner -cell_name failover_pipe $build/views/failover_pipe_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/failover_pipe.lef
}
