write_db $build/$stage.odb
write_def $build/$stage.def

set report $build/reports/$stage
report_checks -path_delay max -corner slow -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup.txt
report_checks -path_delay min -corner fast -group_path_count 30 -format full_clock_expanded -digits 1 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.txt

set summary [open $report.summary.txt w]
puts $summary "stage $stage"
puts $summary "setup_wns [format %.1f [worst_slack -max]]"
puts $summary "setup_tns [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns [format %.1f [worst_slack -min]]"
puts $summary "hold_tns [format %.1f [total_negative_slack -min]]"
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set cells 0
set thresholds {L 0 SL 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> threshold]} {
        dict incr thresholds $threshold
    }
}
puts $summary "instances $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $thresholds SL] / $cells}]]"
puts $summary "instance_area_um2 [format %.1f $cell_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $cell_area / $core_area}]]"
close $summary
