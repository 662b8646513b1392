set stage final
set ::clock_tree_built 1
set stage_input route
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $build/reports/final.drc.rpt

extract_parasitics -for_timing
write_spef $build/final.spef
write_verilog $build/final.v
write_sdc $build/final.sdc

# the SRAM has no layout of its own in the kit
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty fakeram_256x64 $build/final.gds

source [file join [file dirname [info script]] .. common save.tcl]
