# Run by check_floorplan.py, which passes the level, the DEF and the mode in
# CHECK_LEVEL, CHECK_DEF and CHECK_DAMAGE, and the spare flip-flops in the
# file CHECK_SPARES.
set level $::env(CHECK_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# The flow's own settings are the targets. A level without a settings file
# takes those of the plan from its own part of this check.
proc set_routing_layers {args} {}
proc set_wire_rc {args} {}
if {[file exists $root/flow/$level/settings.tcl]} {
    source $root/flow/$level/settings.tcl
}
source [file join [file dirname [info script]] check_floorplan_$level.tcl]
foreach {name value} [list \
    supply_layers [list $supply_pin_layer] \
    unscanned_flops {} \
    partition_chains 0 \
    partition_instance {} \
    scan_chain_limit 2000] {
    if {![info exists $name]} {
        set $name $value
    }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Spare flip-flops, as instance and master, are taken out of the scan check
# by their exact names and nothing else.
set spare_flops {}
if {[info exists ::env(CHECK_SPARES)]} {
    set stream [open $::env(CHECK_SPARES)]
    while {[gets $stream line] >= 0} {
        lassign [split $line] name master
        dict set spare_flops $name $master
    }
    close $stream
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc check {name ok detail} {
    if {$ok} {
        puts "pass $name: $detail"
    } else {
        puts "fail $name: $detail"
        incr ::failures
    }
}

proc macros {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ax == $bx ? $ay - $by : $ax - $bx}
    }}} $found]
}

proc box {inst} {
    set bbox [$inst getBBox]
    return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# damage for the self-test: a turned macro, a pin on the wrong edge, a cell
# in a keep-out, a broken chain, a wire above the top layer, a supply
# without its feed pins, and a die one site column off its fixed width with
# a fuller core than allowed
proc damage {} {
    set ::die_width [expr {$::die_width + 0.054}]
    if {[info exists ::max_utilization]} {
        set ::max_utilization 0.40
    }
    set macro [lindex [macros] 0]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
    set pin [lindex [lsort [lmap bterm [$::block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; $bterm getName }]] 0]
    set die [$::block getDieArea]
    place_pin -pin_name $pin -layer M4 -location [list 10.0 [um [$die yMax]]] -pin_size {0.024 0.024} -force_to_die_boundary
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] ne "" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
            set target [lindex [macros] 1]
            $inst setPlacementStatus PLACED
            $inst setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
            break
        }
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $::spare_flops [$inst getName]]} continue
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} {
            $si disconnect
            break
        }
    }
    set ::signal_layers M2-M9
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "POWER"} continue
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[[$shape getTechLayer] getName] eq $::supply_pin_layer} {
                        odb::dbBPin_destroy $pin
                        break
                    }
                }
            }
        }
        break
    }
}

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE)} {
    damage
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {[info exists max_utilization]} {
    set most [expr {100.0 * $max_utilization}]
    check utilization [expr {$utilization <= $most}] "[format %.1f $utilization]% of the core, at most [format %.0f $most]%"
} else {
    puts "note utilization: [format %.1f $utilization]% of the core, no bound"
}

set die [$block getDieArea]
set die_size [list [um [$die dx]] [um [$die dy]]]
check die [expr {abs([lindex $die_size 0] - $die_width) < 1e-3 && abs([lindex $die_size 1] - $die_height) < 1e-3}] \
    "[format %.3f [lindex $die_size 0]] x [format %.3f [lindex $die_size 1]] um, fixed at $die_width x $die_height um"

# macros legal: inside the core, on the grid, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
set all [macros]
foreach macro $all {
    lassign [box $macro] x1 y1 x2 y2
    lassign [$macro getLocation] x y
    if {$x1 < $core_left - 1e-6 || $y1 < $core_bottom - 1e-6 || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
        lappend illegal "[$macro getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$macro getName] off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$macro getName] is not fixed"
    }
    foreach other $all {
        if {$other ne $macro && [overlaps [box $macro] [box $other]]} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
check macros_legal [expr {[llength $illegal] == 0}] [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $all] macros inside the core, on the grid and apart"}]

# keep-outs: no cell within the halo of a macro
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    foreach macro $all {
        lassign [box $macro] x1 y1 x2 y2
        set keep_out [list [expr {$x1 - $macro_halo + 0.001}] [expr {$y1 - $macro_halo + 0.001}] [expr {$x2 + $macro_halo - 0.001}] [expr {$y2 + $macro_halo - 0.001}]]
        if {[overlaps [box $inst] $keep_out]} {
            lappend intruders [$inst getName]
        }
    }
}
check keep_outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a macro keep-out, first [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# pins: on their edge, their band and their layers
proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] [[$shape getTechLayer] getName]]
        }
    }
    return {}
}
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
lassign $die_box die_left die_bottom die_right die_top
proc edge_of {place} {
    lassign $place x1 y1 x2 y2
    lassign $::die_box left bottom right top
    if {abs($x1 - $left) < 1e-3} { return left }
    if {abs($x2 - $right) < 1e-3} { return right }
    if {abs($y1 - $bottom) < 1e-3} { return bottom }
    if {abs($y2 - $top) < 1e-3} { return top }
    return inside
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $place x1 y1 x2 y2 layer
    set edge [edge_of $place]
    set middle [expr {$edge in {left right} ? (($y1 + $y2) / 2 - $die_bottom) / ($die_top - $die_bottom) : (($x1 + $x2) / 2 - $die_left) / ($die_right - $die_left)}]
    set expected ""
    foreach rule $pin_rules {
        lassign $rule pattern side low high
        if {[string match $pattern $name]} {
            set expected [list $side $low $high]
            break
        }
    }
    if {$expected eq ""} {
        lappend misplaced "$name has no rule"
        continue
    }
    lassign $expected side low high
    if {$edge ne $side || $middle < $low - 1e-3 || $middle > $high + 1e-3} {
        lappend misplaced "$name on $edge at [format %.2f $middle], wanted $side [format %.2f $low]-[format %.2f $high]"
    }
    if {[llength $pin_layers] && $layer ni $pin_layers} {
        lappend misplaced "$name on $layer"
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins misplaced, first [lindex $misplaced 0]" : "$pin_count pins on their edges, bands and layers"}]

# supply: every supply net fed on the top supply layer, supply pins only on
# the grid's layers, and no signal pin above the top routing layer
set supply_layers_found {}
set unfed {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set fed 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                dict set supply_layers_found $layer 1
                if {$layer eq $supply_pin_layer} {
                    set fed 1
                }
            }
        }
    }
    if {!$fed} {
        lappend unfed [$net getName]
    }
}
set stray_layers [lmap layer [dict keys $supply_layers_found] { expr {$layer in $supply_layers ? [continue] : $layer} }]
set high_signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [layer_number $top_routing_layer]} {
                lappend high_signals [$bterm getName]
            }
        }
    }
}
set supply_problems {}
if {[dict size $supply_layers_found] == 0} {
    lappend supply_problems "no supply pins"
}
foreach net $unfed {
    lappend supply_problems "$net has no pin on $supply_pin_layer"
}
if {[llength $stray_layers]} {
    lappend supply_problems "supply pins on [join $stray_layers {, }] outside the grid's layers [join $supply_layers {, }]"
}
if {[llength $high_signals]} {
    lappend supply_problems "[llength $high_signals] signal pins above $top_routing_layer, first [lindex $high_signals 0]"
}
check supply_pins [expr {[llength $supply_problems] == 0}] \
    [expr {[llength $supply_problems] ? [join $supply_problems "; "] : "supply fed on $supply_pin_layer, supply pins on [join [dict keys $supply_layers_found] {, }], no signal pin above $top_routing_layer"}]

# routing layers: the flow's settings and any wire in the layout
set highest 0
foreach layers [list $signal_layers $clock_layers] {
    lassign [split $layers -] low high
    set highest [expr {max($highest, [layer_number $high])}]
}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $wired} {
            set wired [$layer getRoutingLevel]
        }
    }
}
check routing_layers [expr {$highest <= [layer_number $top_routing_layer] && $wired <= [layer_number $top_routing_layer]}] \
    "settings reach [expr {$highest ? "M$highest" : "no layer"}], wires reach [expr {$wired ? "M$wired" : "no layer yet"}], limit $top_routing_layer"

level_checks

# Scan: every flip-flop a scan flip-flop in exactly one chain, or one of the
# unscanned flip-flops the level names. A chain is traced back from its
# scan_out port to its scan_in port over buffers, inverters, scan flip-flops
# and the chains of hardened blocks, never ending on a synchronizer's first
# stage.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc repeater_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {[llength $inputs] == 1 && $outputs == 1 && [regexp {^((CK)?(BUF|INV)|HB)} [[$inst getMaster] getName]] ? [lindex $inputs 0] : "NULL"}]
}

set spare_problems {}
dict for {name master} $spare_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend spare_problems "the spare list names $name, which the layout lacks"
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend spare_problems "spare $name is [[$inst getMaster] getName] in the layout and $master in the list"
    }
}

set plain {}
set unscanned 0
set spares_out 0
set scan_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $spare_flops [$inst getName]]} {
        incr spares_out
    } elseif {[string match SDF* $master]} {
        dict set scan_cells [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        set allowed 0
        foreach rule $unscanned_flops {
            lassign $rule cell_pattern name_pattern
            if {[string match $cell_pattern $master] && [string match $name_pattern [$inst getName]]} {
                set allowed 1
            }
        }
        if {$allowed} {
            incr unscanned
        } else {
            lappend plain [$inst getName]
        }
    }
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set start [port_net "scan_in\[$chain\]"]
    set net [port_net "scan_out\[$chain\]"]
    set length 0
    set first ""
    set blocks {}
    set reaches 0
    set stop "an open net"
    set steps 0
    while {$net ne "NULL" && $steps <= 4 * [dict size $scan_cells] + 1000} {
        incr steps
        if {$net eq $start} {
            set reaches 1
            break
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set stop "[$net getName] without a driver"
            break
        }
        set stop "[$net getName] driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} break
            lappend blocks "[$inst getName]/$pin"
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
            if {$first eq ""} {
                set first [$inst getName]
            }
            if {[dict exists $spare_flops [$inst getName]]} {
                lappend spare_problems "spare [$inst getName] lies on chain $chain"
            } else {
                dict incr scan_cells [$inst getName]
            }
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            set input [repeater_input $inst]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    if {!$reaches} {
        lappend chain_problems "chain $chain does not reach scan_in\[$chain\] after $length flip-flops, stopped at $stop"
    }
    if {$first ne "" && [string match $sync_first_stage $first]} {
        lappend chain_problems "chain $chain ends on $first"
    }
    if {$length > $scan_chain_limit} {
        lappend chain_problems "chain $chain holds $length flip-flops, limit $scan_chain_limit"
    }

    # chains of the partitions pass exactly their own partition
    if {$chain < $partition_chains * [llength [macros]]} {
        set wanted [list "$partition_instance[expr {$chain / $partition_chains}]/scan_out\[[expr {$chain % $partition_chains}]\]"]
        if {$blocks ne $wanted || $length} {
            lappend chain_problems "chain $chain passes [expr {[llength $blocks] ? [join $blocks {, }] : "no partition"}] with $length own flip-flops, wanted only $wanted"
        }
    } elseif {$partition_chains && ([llength $blocks] || $length == 0)} {
        lappend chain_problems "chain $chain of the top passes [llength $blocks] partitions with $length flip-flops"
    }
    lappend lengths $length
}
set strays [lmap {name uses} $scan_cells { if {$uses != 1} { set name } else continue }]
set outside [llength $strays]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set chain_problems [concat $spare_problems $chain_problems]
check scan_chains [expr {[llength $chain_problems] == 0 && $outside == 0 && [llength $plain] == 0}] \
    "[llength $lengths] chains of [join $lengths {, }] own flip-flops (longest $longest, limit $scan_chain_limit), $outside scan flip-flops outside exactly one chain[expr {$outside ? " (first [lindex $strays 0])" : ""}], [llength $plain] plain flip-flops[expr {[llength $plain] ? " (first [lindex $plain 0])" : ""}][expr {$unscanned ? " besides $unscanned unscanned by design" : ""}][expr {[dict size $spare_flops] ? ", $spares_out spare flip-flops taken out by the list" : ""}][expr {[llength $chain_problems] ? ", [lindex $chain_problems 0]" : ""}]"

puts "checks failed: $failures"
if {$failures} {
    exit 1
}
