# Run by check_floorplan.py, which passes the level, the DEF and the mode in
# CHECK_LEVEL, CHECK_DEF and CHECK_DAMAGE.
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

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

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
# in a keep-out, a broken chain and a wire above the top layer
proc damage {} {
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
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} {
            $si disconnect
            break
        }
    }
    set ::signal_layers M2-M9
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
if {[info exists target_utilization]} {
    set target [expr {100.0 * $target_utilization}]
    check utilization [expr {$utilization >= $target - 2.0 && $utilization <= $target + $utilization_growth}] \
        "[format %.1f $utilization]% of the core, target [format %.0f $target]% plus at most $utilization_growth points"
} else {
    puts "note utilization: [format %.1f $utilization]% of the core, no target"
}

set aspect [expr {$level eq "pipe" ? $core_width / $core_height : $core_height / $core_width}]
check aspect [expr {abs($aspect - $aspect_ratio) <= 0.05}] \
    "[format %.3f $aspect]:1 ([format %.2f $core_width] x [format %.2f $core_height] um), target $aspect_ratio:1"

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

# supply pins on the top supply layer
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
check supply_pins [expr {[dict keys $supply_layers] eq [list $supply_pin_layer]}] \
    "supply pins on [join [dict keys $supply_layers] {, }], wanted $supply_pin_layer"

# routing layers: the flow's settings and any wire in the layout
set highest 0
foreach layers [list $signal_layers $clock_layers] {
    lassign [split $layers -] low high
    set highest [expr {max($highest, [layer_number $high])}]
}
set wired 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $wired} {
            set wired [$layer getRoutingLevel]
        }
    }
}
check routing_layers [expr {$highest <= [layer_number $top_routing_layer] && $wired <= [layer_number $top_routing_layer]}] \
    "settings reach [expr {$highest ? "M$highest" : "no layer"}], wires reach [expr {$wired ? "M$wired" : "no layer yet"}], limit $top_routing_layer"

level_checks

# Scan: every flip-flop a scan flip-flop, in one chain from its scan_in port
# to its scan_out port, never ending on a synchronizer's first stage. A chain
# may pass buffers and the chains of a hardened block.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

# the next chain element behind a net: {flop INST}, {block INST PIN} or {end}
proc next_link {net end} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq $end} {
            return end
        }
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list block $inst $pin]
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set plain 0
set scan_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    }
    if {[string match SDF* $master]} {
        dict set scan_cells [$inst getName] 0
    }
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set end [port_net "scan_out\[$chain\]"]
    set length 0
    set last ""
    set reaches 0
    while {$net ne "NULL" && $length <= [dict size $scan_cells]} {
        set link [next_link $net $end]
        if {$link eq "end"} {
            set reaches 1
            break
        } elseif {[lindex $link 0] eq "flop"} {
            set last [lindex $link 1]
            dict incr scan_cells [$last getName]
            incr length
            set net [[$last findITerm QN] getNet]
        } elseif {[lindex $link 0] eq "block"} {
            lassign $link kind inst pin
            set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
            set last $inst
        } else {
            break
        }
    }
    if {!$reaches} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\] after $length flip-flops"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend chain_problems "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
set outside [llength [lmap {name uses} $scan_cells { if {$uses != 1} { set name } else continue }]]
check scan_chains [expr {[llength $chain_problems] == 0 && $outside == 0 && $plain == 0}] \
    "[llength $lengths] chains of [join $lengths {, }] own flip-flops, $outside scan flip-flops outside exactly one chain, $plain plain flip-flops[expr {[llength $chain_problems] ? ", [lindex $chain_problems 0]" : ""}]"

puts "checks failed: $failures"
if {$failures} {
    exit 1
}
