set stage spares
set stage_input place
source [file join [file dirname [info script]] .. common open.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set spare_flops {{flop SDFHx1_ASAP7_75t_L 2} {flop DFFASRHQNx1_ASAP7_75t_L 2}}
set spare_reach 16.5
set spare_padding 0

# No cluster stands in the first 6 um of the spine beside each channel,
# which placement holds at half density for the router.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    lappend tops [$box yMax]
    lappend bottoms [$box yMin]
  }
}
set edges [lsort -integer -unique $edges]
set tops [lsort -integer -unique $tops]
set bottoms [lsort -integer -unique $bottoms]
set spare_keepouts {}
foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
  foreach {x0 x1} [list [lindex $edges 1] [expr {[lindex $edges 1] + 6 * $dbu}] \
                        [expr {[lindex $edges 2] - 6 * $dbu}] [lindex $edges 2]] {
    lappend spare_keepouts [lmap value [list $x0 $top $x1 $bottom] {expr {double($value) / $dbu}}]
  }
}

source [file join [file dirname [info script]] .. common spares.tcl]

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common save.tcl]
