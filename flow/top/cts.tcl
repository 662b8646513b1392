set stage cts
set stage_input spares
source [file join [file dirname [info script]] .. common open.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
set_dont_use $weak_buffers

# clock trees
# One tree for each clock, from its port under the spine. The builder takes
# the partitions' clock pins as sinks with the insertion delay of their
# timing views, so a partition's registers and the top's come out together.
# Clock gates are balanced with the free branches, since their own trees
# are built in the same pass.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew 30 -sink_clustering_max_diameter 25

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# setup, then hold at both corners
# Inputs and outputs are timed from the mean arrival at the registers, so
# every input path needs 60 to 80 ps of hold delay, where the early and late
# derates part the two clock paths. The slow delay cells give it with half
# as many cells as the LVT ones, which at the event and lookup ports
# crowded the strips.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
set hold_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}
unset_dont_use [concat $hold_cells $weak_buffers]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_dont_use [concat $hold_cells $weak_buffers]
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $corners {
  report_clock_skew -scene $corner -include_internal_latency > $build/reports/cts.skew_$corner.txt
  report_clock_latency -scene $corner -include_internal_latency > $build/reports/cts.latency_$corner.txt
}
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. common save.tcl]
