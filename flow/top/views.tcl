set stage views
set stage_input final
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# one corner a session, so that each view holds its own corner's delays
set corner [lindex $corners 0]
set views $::env(VIEWS)
file mkdir $views
write_timing_model -corner $corner -library_name failover_top_$corner -cell_name failover_top $views/failover_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/failover_top.lef
}
