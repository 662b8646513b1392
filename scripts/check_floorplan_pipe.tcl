# the pipe's targets are all in its settings
proc level_checks {} {
    uplevel #0 {
        # SRAMs in one row on the south edge from the west end, in pairs that face
        # their pins across a pin channel (MY then R0) and stand back to back
        set row_problems {}
        set previous ""
        set index 0
        foreach macro [macros] {
            lassign [box $macro] x1 y1 x2 y2
            set wanted [expr {$index % 2 ? "R0" : "MY"}]
            if {[$macro getOrient] ne $wanted} {
                lappend row_problems "[$macro getName] is [$macro getOrient], wanted $wanted"
            }
            if {abs($y1 - $core_bottom) > 0.05} {
                lappend row_problems "[$macro getName] is not on the south edge of the core"
            }
            if {$previous eq ""} {
                if {abs($x1 - $core_left) > 1e-3} {
                    lappend row_problems "the row does not start at the west edge"
                }
            } else {
                set gap [expr {$x1 - [lindex [box $previous] 2]}]
                set wanted_gap [expr {$index % 2 ? $pin_channel : 0.0}]
                if {abs($gap - $wanted_gap) > 1e-3} {
                    lappend row_problems "gap of [format %.3f $gap] um before [$macro getName], wanted $wanted_gap"
                }
            }
            set previous $macro
            incr index
        }
        check macro_row [expr {[llength $row_problems] == 0 && $index == 4}] \
            [expr {[llength $row_problems] ? [lindex $row_problems 0] : "$index SRAMs in face-to-face pairs with $pin_channel um pin channels, back to back between pairs"}]

        # liveness flip-flops under the denser straps at the spine edge
        set dense_left [expr {$core_right - $dense_band_share * $core_width}]
        set inside 0
        set total 0
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]] || ![string match $dense_cells [$inst getName]]} continue
            incr total
            lassign [box $inst] x1
            if {$x1 >= $dense_left} {
                incr inside
            }
        }
        set share [expr {$total ? 100.0 * $inside / $total : 0.0}]
        check dense_band [expr {$total > 0 && $share >= 95.0}] \
            "[format %.1f $share]% of $total flip-flops of $dense_cells lie under the denser straps east of [format %.2f $dense_left] um"
    }
}
