set stage floorplan
set stage_input netlist
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# cell area with every flip-flop counted as its scan twin
set scan_master [$db findMaster $scan_flop]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    if {[$master getName] eq $plain_flop} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
if {$utilization > $max_utilization} {
    error "outline: the netlist fills [format %.1f [expr {100 * $utilization}]]% of the fixed core, above [expr {100 * $max_utilization}]%"
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "outline: cells [format %.1f $cell_area] um2 with scan, SRAMs [format %.1f $sram_area] um2, [format %.1f [expr {100 * $utilization}]]% of the core"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM row along the south edge from the west end. Each pair faces its pins
# (all on one edge, on M4) across a pin channel, mirrored left and plain
# right, and the pairs stand back to back. The row sits at the first height
# above the core edge where those pins fall on M4 tracks, since the router
# finds no access to them otherwise.
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
set pin_box [[lindex [[lindex [$sram_master getMTerms] 0] getMPins] 0] getBBox]
set pin_middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set base [expr {$track_origin - $pin_middle}]
set row_bottom [expr {($base + $track_step * int(ceil(double($core_bottom * $dbu - $base) / $track_step))) / double($dbu)}]

set x $core_left
set column 0
foreach sram $srams {
    if {$column % 2 == 0} {
        set orient MY
    } else {
        set orient R0
    }
    place_macro -macro_name [$sram getName] -location [list $x $row_bottom] -orientation $orient -exact
    $sram setPlacementStatus FIRM
    set x [expr {$x + $sram_width}]
    if {$column % 2 == 0} {
        set x [expr {$x + $pin_channel}]
    }
    incr column
}
set sram_top [expr {$row_bottom + $sram_height}]

# keep-outs around the SRAMs, then taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the spine edge, east in R0, by the bands of the settings
foreach rule $pin_rules {
    lassign $rule pattern side low high
    set from [expr {$low * $die_height}]
    set to [expr {$high * $die_height}]
    set_io_pin_constraint -pin_names [get_ports $pattern] -region $side:[format %.3f $from]-[format %.3f $to]
    if {$pattern eq "event_*"} {
        set event_bottom $from
        set event_top $to
    }
}
place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 1

source [file join [file dirname [info script]] grid.tcl]

source [file join [file dirname [info script]] .. common scan_swap.tcl]

source [file join [file dirname [info script]] .. common save.tcl]
