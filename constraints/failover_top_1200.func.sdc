set core_period 833
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk_core apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core apb_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: scan flip-flops load D, clock gates follow their enable and
# the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival apb_clk]

# lookup and result interface
set lookup_inputs [get_ports {lookup_valid* lookup_index* lookup_tag*}]
set_input_delay {*}$core -max 420 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set lookup_outputs [get_ports {lookup_ready* result_valid* result_adjacency* result_tag* result_no_live*}]
set_output_delay {*}$core -max 470 $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs

# event interface
set event_inputs [get_ports {event_valid event_last event_mask*}]
set_input_delay {*}$core -max 510 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set_output_delay {*}$core -max 510 [get_ports event_ready]
set_output_delay {*}$core -min 0 [get_ports event_ready]

# apb interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan data do not move in this mode, and their budgets are the shift
# mode's. Here the scan ports keep a token tenth of their clock's period
# outside, so that every path through them stays timed within one cycle
# while their wires cross the whole die from the south edge. Chain 37 is
# the apb_clk chain and the others are clocked by clk_core.
set apb_chain 37
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_controls [get_ports {scan_en scan_mode}]
set core_scan_budget [expr {round(0.10 * $core_period)}]
set apb_scan_budget [expr {round(0.10 * $apb_period)}]
set_input_delay {*}$core -max $core_scan_budget [concat $scan_controls $core_scan_in]
set_input_delay {*}$core -min 0 [concat $scan_controls $core_scan_in]
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $apb_scan_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]

# resets
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# The resets are asserted asynchronously and only enter the reset
# synchronizers and the gates on the ready outputs. Bound each within one
# period of its own clock, so that every stage sees the assertion in the
# same cycle, and drop hold, which the synchronizers make irrelevant.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# The two clocks are asynchronous. Requests and responses cross through a
# toggle handshake with two-stage synchronizers while address and data are
# held, so each crossing path is bounded by one clk_core period, which keeps
# the held words settled before the synchronized toggle is seen, and has no
# hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_clk]
