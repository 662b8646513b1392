set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name apb_clk -period $period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk_core apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core apb_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode: every scan flip-flop loads SI, every clock gate is open and the
# reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival apb_clk]

# Chain 37 and the apb interface are clocked by apb_clk, everything else by
# clk_core.
set apb_chain 37
set apb_inputs [get_ports [list apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$apb_chain\]"]]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $apb_inputs} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $apb_outputs} {
        lappend core_outputs $port
    }
}

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# The resets are asynchronous inputs of the reset synchronizers, which this
# mode bypasses. Bound them within one period and drop hold, as in the
# functional mode.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $period -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# The two clocks stay asynchronous, and scan chains never mix them. Crossing
# paths through the handshake are bounded by one period and have no hold
# check.
set_max_delay -ignore_clock_latency $period -from [get_clocks apb_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_core] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_clk]
