# Targets of the plan for the top, where its flow has no settings file:
# taller than wide, signals up to M7, M8 and M9 for the supply only, fed on
# M9.
foreach {name value} {
    die_width 297.432
    die_height 393.39
    macro_halo 0.54
    pin_layers {M4 M5 M6 M7}
    supply_pin_layer M9
    supply_layers {M1 M2 M7 M8 M9}
    signal_layers M2-M7
    clock_layers M4-M7
    top_routing_layer M7
    scan_chain_count 38
    scan_chain_limit 2000
    partition_chains 4
    partition_instance u_pipe
    sync_first_stage *first_stage*
    channel_limit 12.0
    partition_rows 4
    test_band 40.0
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# The reset synchronizers' flip-flops have an asynchronous reset and no scan
# twin, so they stay out of the chains.
if {![info exists unscanned_flops]} {
    set unscanned_flops {{DFFASRHQN* *.u_gate.stages*}}
}

# Pin bands follow the partitions. Each row's lookups enter on the west edge
# and its results leave on the east edge, from the channel below the row to
# half its height. Events, APB and clocks enter under the spine, resets,
# scan enable, scan mode and scan inputs west of it, scan outputs east of it.
proc exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc bus_rules {port first count side low high} {
    set rules {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend rules [list [exact "$port\[$bit\]"] $side $low $high]
    }
    return $rules
}

if {![info exists pin_rules]} {
    set pin_block [ord::get_db_block]
    set pin_die [$pin_block getDieArea]
    set die_x0 [$pin_die xMin]
    set die_y0 [$pin_die yMin]
    set die_dx [expr {double([$pin_die xMax] - $die_x0)}]
    set die_dy [expr {double([$pin_die yMax] - $die_y0)}]
    set test_dbu [expr {$test_band * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set pin_rules {}
    set spine_x0 ""
    set spine_x1 ""
    for {set pipe 0} {$pipe < 2 * $partition_rows} {incr pipe} {
        set inst [$pin_block findInst "u_pipe$pipe"]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        if {$pipe % 2 == 0} {
            set spine_x0 [$box xMax]
        } else {
            set spine_x1 [$box xMin]
        }
        set below [$pin_block findInst "u_pipe[expr {$pipe - 2}]"]
        set y0 [expr {$pipe < 2 || $below eq "NULL" ? $die_y0 : [[$below getBBox] yMax]}]
        set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {($y0 - $die_y0) / $die_dy}]
        set high [expr {($y1 - $die_y0) / $die_dy}]
        foreach port {lookup_valid lookup_ready} {
            lappend pin_rules {*}[bus_rules $port $pipe 1 left $low $high]
        }
        lappend pin_rules {*}[bus_rules lookup_index [expr {10 * $pipe}] 10 left $low $high]
        lappend pin_rules {*}[bus_rules lookup_tag [expr {16 * $pipe}] 16 left $low $high]
        foreach port {result_valid result_no_live} {
            lappend pin_rules {*}[bus_rules $port $pipe 1 right $low $high]
        }
        lappend pin_rules {*}[bus_rules result_adjacency [expr {16 * $pipe}] 16 right $low $high]
        lappend pin_rules {*}[bus_rules result_tag [expr {16 * $pipe}] 16 right $low $high]
    }
    if {$spine_x0 ne "" && $spine_x1 ne ""} {
        set spine_low [expr {($spine_x0 - $die_x0) / $die_dx}]
        set spine_high [expr {($spine_x1 - $die_x0) / $die_dx}]
        set test_low [expr {($spine_x0 - $test_dbu - $die_x0) / $die_dx}]
        set test_high [expr {($spine_x1 + $test_dbu - $die_x0) / $die_dx}]
        foreach pattern {event_* apb_p* clk_core apb_clk} {
            lappend pin_rules [list $pattern bottom $spine_low $spine_high]
        }
        foreach pattern {rst_core_n apb_rst_n scan_en scan_mode scan_in*} {
            lappend pin_rules [list $pattern bottom $test_low $spine_low]
        }
        lappend pin_rules [list scan_out* bottom $spine_high $test_high]
    }
}

# Eight partitions in two columns of four along the spine, the west column
# in R0 and the east column mirrored, with channels between rows no wider
# than the limit.
proc level_checks {} {
    uplevel #0 {
        set problems {}
        set partitions [macros]
        if {[llength $partitions] != 2 * $partition_rows} {
            lappend problems "[llength $partitions] partitions, wanted [expr {2 * $partition_rows}]"
        }
        set middle [expr {($die_left + $die_right) / 2}]
        set columns {west {} east {}}
        foreach partition $partitions {
            lassign [box $partition] x1 y1 x2 y2
            set side [expr {($x1 + $x2) / 2 < $middle ? "west" : "east"}]
            dict lappend columns $side $partition
            set wanted [expr {$side eq "west" ? "R0" : "MY"}]
            if {[$partition getOrient] ne $wanted} {
                lappend problems "[$partition getName] is [$partition getOrient], wanted $wanted"
            }
        }
        dict for {side members} $columns {
            if {[llength $members] != $partition_rows} {
                lappend problems "$side column holds [llength $members] partitions"
                continue
            }
            set previous ""
            foreach partition [lsort -command {apply {{a b} {
                expr {[lindex [box $a] 1] < [lindex [box $b] 1] ? -1 : 1}
            }}} $members] {
                if {$previous ne ""} {
                    set channel [expr {[lindex [box $partition] 1] - [lindex [box $previous] 3]}]
                    if {$channel > $channel_limit + 1e-3 || $channel < 0} {
                        lappend problems "channel of [format %.2f $channel] um below [$partition getName]"
                    }
                }
                set previous $partition
            }
        }
        foreach edge {left right} side {west east} {
            set gap {}
            foreach partition [dict get $columns $side] {
                lassign [box $partition] x1 y1 x2 y2
                lappend gap [expr {$edge eq "left" ? $x1 - $die_left : $die_right - $x2}]
            }
            if {[llength $gap] && [tcl::mathfunc::max {*}$gap] > $channel_limit + 1e-3} {
                lappend problems "$side strip of [format %.2f [tcl::mathfunc::max {*}$gap]] um"
            }
        }
        check partition_columns [expr {[llength $problems] == 0}] \
            [expr {[llength $problems] ? [lindex $problems 0] : "[llength $partitions] partitions in two columns, west R0 and east MY, strips and channels within $channel_limit um"}]
    }
}
