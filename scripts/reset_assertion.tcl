set stage reset_assertion
set stage_input $::env(STAGE_INPUT)
set build $::env(BUILD)

# A missing database or extraction stops the check before anything is read.
set inputs [list $build/$stage_input.odb]
if {$stage_input eq "final"} {
    lappend inputs $build/final.spef
}
foreach input $inputs {
    if {![file isfile $input]} {
        error "reset assertion: $input is missing"
    }
}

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

# outputs that fall when the core reset is asserted
set reset [get_ports rst_core_n]
if {![llength $reset]} {
    error "reset assertion: the design has no port rst_core_n"
}
set output_names {}
for {set pipe 0} {$pipe < 8} {incr pipe} {
    lappend output_names "lookup_ready\[$pipe\]"
}
lappend output_names event_ready
set outputs {}
foreach name $output_names {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        error "reset assertion: the design has no output $name"
    }
    lappend outputs $name $port
}

# worst timed path from the reset to an output: {name arrival bound slack},
# with arrival, bound and slack empty where no path is timed
proc reset_path {name port} {
    set path_end [find_timing_paths -path_delay max -corner slow -from $::reset -to $port \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_end]} {
        return [list $name {} {} {}]
    }
    set last [lindex [get_property $path_end points] end]
    return [list $name [get_property $last arrival] [get_property $last required] [get_property $path_end slack]]
}

proc reset_paths {} {
    set rows {}
    foreach {name port} $::outputs {
        lappend rows [reset_path $name $port]
    }
    return $rows
}

# table of the rows and the outputs that fail
proc judge {stream title rows} {
    puts $stream $title
    puts $stream [format "%-16s %9s %9s %9s  %s" output arrival bound slack (ps)]
    set failed {}
    foreach row $rows {
        lassign $row name arrival bound slack
        if {$slack eq ""} {
            puts $stream [format "%-16s %9s %9s %9s  %s" $name - - - "no timed path"]
            lappend failed $name
            continue
        }
        set verdict [expr {$slack < 0 ? "VIOLATED" : "MET"}]
        puts $stream [format "%-16s %9.1f %9.1f %9.1f  %s" $name $arrival $bound $slack $verdict]
        if {$slack < 0} {
            lappend failed $name
        }
    }
    return $failed
}

set report [open $::env(RESET_REPORT) w]
set period [get_property [get_clocks clk_core] period]
puts $report "reset assertion of $design on $stage_input.odb at SS, clk_core [format %.0f $period] ps, $::env(SDC)"
puts $report ""

# The plain path through the ready gates sets the outputs' fall, because an
# AND output falls with its first falling input. The clear arcs stay off, as
# in sign-off, so a path through a clear pin alone counts as no path.
set sta_preset_clear_arcs_enabled 0
set rows [reset_paths]
set failed [judge $report "rst_core_n to each output, clear arcs not timed" $rows]
report_checks -path_delay max -corner slow -from $reset -to [dict values $outputs] -group_path_count 9 \
    -endpoint_path_count 1 -format full -digits 1 > $::env(RESET_PATHS)

# slower paths through the gate synchronizers' clear pins, not judged
set sta_preset_clear_arcs_enabled 1
puts $report ""
judge $report "for information, with clear arcs timed" [reset_paths]
set sta_preset_clear_arcs_enabled 0
puts $report ""

if {[llength $failed]} {
    puts $report "reset assertion FAIL: [join $failed {, }]"
} else {
    puts $report "reset assertion PASS: all [llength $rows] outputs fall within their bounds"
}

# Self-test: one output's driver is disabled, which must leave that output
# without a timed path, and then the bound of the output with the latest
# arrival is cut to 10 ps below that arrival, which must fail it.
if {[info exists ::env(RESET_SELF_TEST)] && $::env(RESET_SELF_TEST)} {
    set self_test_passed 1
    puts $report ""
    lassign [lrange $outputs end-1 end] victim_name victim
    set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
    set driver_instance [$driver instance]
    set_disable_timing $driver_instance
    set damaged [judge $report "self-test: the driver [get_full_name $driver_instance] of $victim_name disabled" \
        [reset_paths]]
    unset_disable_timing $driver_instance
    if {$victim_name ni $damaged} {
        puts $report "self-test: $victim_name passed without a driver, but it should fail"
        set self_test_passed 0
    }

    set latest {}
    foreach row $rows {
        lassign $row name arrival
        if {$arrival ne "" && (![llength $latest] || $arrival > [lindex $latest 1])} {
            set latest $row
        }
    }
    puts $report ""
    if {![llength $latest]} {
        puts $report "self-test: no output has a timed path, so no bound can be cut"
        set self_test_passed 0
    } else {
        lassign $latest name arrival
        set port [dict get $outputs $name]

        # the bound is the exception's value less the output delay
        set_max_delay -ignore_clock_latency $period -from $reset -to $port
        set output_delay [expr {$period - [lindex [reset_path $name $port] 2]}]
        set_max_delay -ignore_clock_latency [expr {$arrival - 10 + $output_delay}] -from $reset -to $port
        set damaged [judge $report "self-test: the bound of $name cut to 10 ps below its arrival" [reset_paths]]
        if {$name ni $damaged} {
            puts $report "self-test: $name passed with its bound cut, but it should fail"
            set self_test_passed 0
        }
    }
    puts $report [expr {$self_test_passed ? "self-test PASS: every damaged copy failed as it should" \
        : "self-test FAIL"}]
}
close $report
