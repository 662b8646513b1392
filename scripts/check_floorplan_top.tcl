# Targets of the plan for the top, where its flow has no settings file:
# taller than wide, signals up to M7, lookups in from the west, results out
# to the east, events, APB, clocks and resets from the south.
foreach {name value} {
    aspect_ratio 1.3
    macro_halo 0.54
    pin_layers {}
    supply_pin_layer M9
    signal_layers M2-M7
    clock_layers M4-M7
    top_routing_layer M7
    scan_chain_count 36
    sync_first_stage *first_stage*
    channel_limit 12.0
    partition_rows 4
} {
    if {![info exists $name]} {
        set $name $value
    }
}
if {![info exists pin_rules]} {
    set pin_rules {
        {lookup_* left 0 1}
        {result_* right 0 1}
        {event_* bottom 0 1}
        {apb_* bottom 0 1}
        {clk_core bottom 0 1}
        {apb_clk bottom 0 1}
        {rst_core_n bottom 0 1}
        {apb_rst_n bottom 0 1}
        {scan_* * 0 1}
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
