set stage placed_timing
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

# every setup endpoint below the margin at the slow corner, one path each
set margin $::env(SLACK_MARGIN)
set out [open $::env(ENDPOINTS) w]
puts $out "slack_ps,startpoint,endpoint,start_clock,end_clock"
set count 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    puts $out [join [list [format %.1f [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
        [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]] ,]
    incr count
}
close $out
puts "placed timing: $count setup endpoints below $margin ps at the slow corner after $stage_input"
puts "setup_wns [format %.1f [worst_slack -max]]"
puts "setup_tns [format %.1f [total_negative_slack -max]]"

# the worst path of each endpoint below the path margin, in full
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(PATH_MARGIN) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(PATHS)
