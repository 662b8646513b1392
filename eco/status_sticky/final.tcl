# The ECO'd top from the spliced DEF: checks, timing of the joined clock leaf
# and of the whole top at both corners, and the views that sign-off and the
# hand-off read.
set ::clock_tree_built 1
source flow/common/platform.tcl
set build $::env(ECO_OUT)
set corners {slow fast}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $::env(BLOCK_LEF)
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $sram_lib
  read_liberty -corner $corner $::env(BLOCK_LIB_[string toupper $corner])
}
read_def $build/$::env(ECO_DEF)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# checks
check_placement
detailed_route -check_only -output_drc $build/reports/final.drc.rpt
check_antennas -report_file $build/reports/final.antenna.txt

# timing on extracted wires
extract_parasitics -for_timing
set report $build/reports/final
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $report.setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.txt

# every register on the joined leaf, and the scan hops into and out of the
# new register, at both corners
set leaf [get_nets $::env(ECO_CLOCK_NET)]
set leaf_report $report.leaf.txt
file delete $leaf_report
set registers {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  lappend registers [get_full_name [get_cells -of_objects $pin]]
}
set register $::env(ECO_REGISTER)
puts "eco final: [llength $registers] registers on [get_full_name $leaf]"
foreach corner $corners {
  set min_max [expr {$corner eq "slow" ? "max" : "min"}]
  foreach name $registers {
    report_checks -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
      -path_delay $min_max -corner $corner -format end -digits 1 >> $leaf_report
  }
  report_checks -from [get_cells $register] -path_delay $min_max -corner $corner \
    -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $leaf_report
}

set summary [open $report.summary.txt w]
puts $summary "stage eco_final"
puts $summary "setup_wns [format %.1f [worst_slack -max]]"
puts $summary "setup_tns [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns [format %.1f [worst_slack -min]]"
puts $summary "hold_tns [format %.1f [total_negative_slack -min]]"
close $summary

# views
write_spef $build/final.spef
write_verilog $build/final.v
write_sdc $build/final.sdc
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_gds $::env(BLOCK_GDS)] \
  -allow_empty fakeram_256x64 $build/final.gds
write_db $build/final.odb
