# Run by flat_timing.py in one session for each corner. It passes the corner,
# the netlists, the parasitics, the constraints and the spare flip-flops in
# FLAT_* variables.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common platform.tcl]

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set blocks $::env(FLAT_BLOCKS)
file mkdir $reports
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# libraries of the corner
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_liberty $sram_lib

# Netlists, partition first. OpenROAD links to the LEF masters and keeps the
# hierarchy only when asked, which read_spef -path needs. A plain timer links
# to Liberty alone and keeps it anyway.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {[info commands read_lef] ne ""} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    link_design -hier $::env(FLAT_TOP)
} else {
    link_design $::env(FLAT_TOP)
}

# Parasitics come before the constraints, because the port delays refer to
# the mean clock arrival, which needs the extracted clock nets.
foreach {instance spef} $::env(FLAT_PARASITICS) {
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# whole design
set summary [open $reports/summary.txt w]
puts $summary "corner $corner"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "setup_tns [total_negative_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
puts $summary "hold_tns [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_end.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_end.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.txt

# Paths across a partition edge pass one of its pins. A partition timed
# alone has its ports as that edge.
if {[llength $blocks]} {
    set sides {}
    foreach instance $blocks {
        dict set sides $instance in [get_pins -filter "direction == input" $instance/*]
        dict set sides $instance out [get_pins -filter "direction == output" $instance/*]
    }
} else {
    set sides [dict create $::env(FLAT_TOP) [dict create in [all_inputs -no_clocks] out [all_outputs]]]
}
set edge {}
dict for {instance pins} $sides {
    dict for {direction through} $pins {
        lappend edge {*}$through
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -sort_by_slack] {
                set slack [get_property $end slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
                }
            }
            if {[llength $worst]} {
                puts $summary [list edge $instance $direction $check {*}$worst]
            }
        }
    }
}
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -through $edge -group_path_count 20 -format end > $reports/edge_${check}_end.txt
    report_checks -path_delay $delay -through $edge -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/edge_$check.txt
}
close $summary

# Clock arrival at every edge-triggered register, early and late. Registers
# on port paths are marked, the ports in FLAT_PORT_SKIP aside.
set skipped {}
if {$::env(FLAT_PORT_SKIP) ne ""} {
    set skipped [lmap port [get_ports $::env(FLAT_PORT_SKIP)] { get_full_name $port }]
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $skipped} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend outputs $port
    }
}
set at_port {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set at_port [get_full_name [$pin instance]] in
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set at_port [get_full_name [$pin instance]] out
    }
}

# Registers on the paths across each partition edge, on both sides of it
set across {}
foreach instance $blocks {
    set entries [get_pins -filter "direction == input" $instance/*]
    set exits [get_pins -filter "direction == output" $instance/*]
    set found [concat [get_fanin -to $entries -startpoints_only -flat] [get_fanout -from $entries -endpoints_only -flat] \
        [get_fanin -to $exits -startpoints_only -flat] [get_fanout -from $exits -endpoints_only -flat]]
    foreach pin $found {
        if {![get_property $pin is_port]} {
            dict set across [get_full_name [$pin instance]] $instance 1
        }
    }
}

# Spare flip-flops, named in full in the file FLAT_SPARES, are written to a
# file of their own.
set spares {}
set stream [open $::env(FLAT_SPARES)]
while {[gets $stream line] >= 0} {
    dict set spares $line 1
}
close $stream

set arrivals [open $reports/clock_arrivals.tsv w]
set spare_arrivals [open $reports/spare_arrivals.tsv w]
foreach stream [list $arrivals $spare_arrivals] {
    puts $stream [join {pin cell clock early late port across} \t]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set name [get_full_name $instance]
    set port [expr {[dict exists $at_port $name] ? [dict get $at_port $name] : "-"}]
    if {[llength $clocks]} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
    } else {
        set clocks -
        set early -
        set late -
    }
    set edges [expr {[dict exists $across $name] ? [join [dict keys [dict get $across $name]] ,] : "-"}]
    set stream [expr {[dict exists $spares $name] ? $spare_arrivals : $arrivals}]
    puts $stream [join [list [get_full_name $pin] $cell [join $clocks ,] $early $late $port $edges] \t]
}
close $arrivals
close $spare_arrivals
