set stage place
set stage_input floorplan
source [file join [file dirname [info script]] .. common open.tcl]

# M8 and M9 carry supply only
set_routing_layers -signal M2-M7 -clock M4-M7

# settings of the layout tool for the repairs
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}

# Repeaters on the long buses are BUFx4 and up, which keep their edges on
# spans of 60 to 80 um at the slow corner.
set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_dont_use $weak_buffers

# global placement
# The regions hold the top's own logic to its strips, spine and north block.
# The north block, which holds most of it, sets the density. The walker
# gathers the read data of all eight pipes and the master liveness, and is
# given two free sites on either side of each cell, because the wires around
# it were the last to overflow the north block's horizontal tracks.
set_placement_padding -instances [get_cells u_north.u_walker*] -left 2 -right 2

# Where the spine opens into the north block, its buses turn to run along
# the block, and at the block's own density the router could not clear the
# cells' pins under them. Global placement holds cells there to 30%; the
# blockage goes afterwards, since the taps under it would fail the checks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    lappend tops [$box yMax]
  }
}
set edges [lsort -integer -unique $edges]
set mouth_x0 [expr {[lindex $edges 1] / double($dbu) - 20.0}]
set mouth_x1 [expr {[lindex $edges 2] / double($dbu) + 20.0}]
set north_y0 [tcl::mathfunc::max {*}$tops]
set mouth [odb::dbBlockage_create $block [expr {round($mouth_x0 * $dbu)}] $north_y0 \
  [expr {round($mouth_x1 * $dbu)}] [[$block getDieArea] yMax]]
$mouth setMaxDensity 30

# The corners where the channels meet the spine gather the spine's and the
# partitions' wires, and at the density that global placement gave them the
# router left shorts on M2 to M4 there. The first 6 um of the spine beside
# each channel is held to 50% in the same way.
set bottoms [lsort -integer -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set tops [lsort -integer -unique $tops]
set junctions {}
foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
  foreach {x0 x1} [list [lindex $edges 1] [expr {[lindex $edges 1] + 6 * $dbu}] \
                        [expr {[lindex $edges 2] - 6 * $dbu}] [lindex $edges 2]] {
    set junction [odb::dbBlockage_create $block $x0 $top $x1 $bottom]
    $junction setMaxDensity 50
    lappend junctions $junction
  }
}

global_placement -timing_driven -density 0.65
odb::dbBlockage_destroy $mouth
foreach junction $junctions {
  odb::dbBlockage_destroy $junction
}

# Five chains on clk_core and one on apb_clk; the partitions' own chains
# pass through the top on ports 0 to 31.
set scan_chains {}
for {set chain 32} {$chain < 37} {incr chain} {
  lappend scan_chains [list clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains [list apb_clk "scan_in\[37\]" "scan_out\[37\]"]
set scan_row_pitch [expr {4 * $row_height}]
set sync_first_stage *first_stage*
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]

# The fences are taken down once the top's logic stands in its regions.
# Repairs and the clock tree builder place no cell inside a region that it
# does not belong to, so with the fences kept the spine buses got repeaters
# only in the channels, 80 um apart and in pairs, and the tree's leaf
# buffers stood up to 100 um from their registers.
source [file join [file dirname [info script]] regions.tcl]
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Every port that switches gets a buffer of its own. The scan enable and
# the scan mode, which the constraints hold by case analysis, are freed for
# the buffering and the repair of slew, which leave such nets with all
# their loads; the scan enable reaches 8,000 flip-flops.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# The spine and channel buses run up to 350 um in one cycle, so they are
# buffered for timing here already, not only for slew.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common save.tcl]
