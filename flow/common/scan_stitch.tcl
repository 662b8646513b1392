# Stitch the scan flip-flops into chains by location. scan_chains holds one
# {clock scan_in scan_out} triple per chain; the flip-flops of each clock are
# shared among its chains in bands of equal count from south to north. Each
# band is walked clock gate by clock gate, in rows that alternate direction,
# because a link between branches of the tree needs hold buffers for their
# skew. A chain never ends on
# the first stage of a synchronizer (sync_first_stage), where the crossing
# check would see scan data enter it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {A CLK}} {
                    set source [$iterm getNet]
                }
            }
        }
        set net $source
    }
    return ""
}

set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_by_clock $root $inst
}

set chains_by_clock {}
foreach chain $scan_chains {
    dict lappend chains_by_clock [lindex $chain 0] [lrange $chain 1 2]
}
foreach root [dict keys $flops_by_clock] {
    if {![dict exists $chains_by_clock $root]} {
        error "scan: [llength [dict get $flops_by_clock $root]] scan flip-flops on clock '$root' have no chain"
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc order_band {flops row_pitch} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int($y / $row_pitch)}]
        set sweep [expr {$row % 2 ? -$x : $x}]
        set branch [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list $branch $row $sweep $inst]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap entry [lsort -index 0 $keyed] { lindex $entry 3 }]
}

proc sort_rows {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        lappend keyed [list $y $x $inst]
    }
    return [lmap entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

dict for {root chains} $chains_by_clock {
    set flops [sort_rows [dict get $flops_by_clock $root]]
    set count [llength $flops]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [lindex $chains $index] in_port out_port
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set members [order_band [lrange $flops $first $last] $scan_row_pitch]
        if {[string match $sync_first_stage [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
        }

        set in_bterm [$block findBTerm $in_port]
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $in_port]
            $in_bterm connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] "[$inst getName].scan"]
        }

        # The netlist ties each scan output low, straight from a tie cell or
        # through a buffer, which then takes the end of the chain instead.
        set out_bterm [$block findBTerm $out_port]
        set out_net [$out_bterm getNet]
        set driver ""
        if {$out_net ne "NULL"} {
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {$driver ne "" && [[$driver getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
            set input [$driver findITerm A]
            set tied [$input getNet]
            $input connect $previous
        } else {
            set tied $out_net
            $out_bterm disconnect
            $out_bterm connect $previous
        }
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
        puts "scan: chain $in_port -> $out_port, [llength $members] flip-flops on $root"
    }
}
