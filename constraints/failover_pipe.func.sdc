set period 941
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has one Liberty view for every corner, so it takes a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# functional mode: scan flip-flops load D and clock gates follow their enable
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets. Every input of the partition is captured by a register at its
# spine edge, and every output leaves a register there. The partition keeps
# one absolute share of 348 ps of each port path, after the uncertainty, for
# its pin-to-register and register-to-pin paths, in both speed grades, so
# that a port path inside it that passes at one clock passes at the other on
# the same layout. The top takes the rest of the period: 565 ps at 941 ps and
# 457 ps at 833 ps. Its longest side, from the walker and the counter pulses
# over about 330 um to the north block, needs about 60 ps of clock-to-output,
# 290 ps of repeated wire, the 30 ps of clock offset between the two trees
# and the capturing setup (Failover engine specification, section Timing
# budgets). Hold is closed inside the partition against an arrival at the
# edge itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set share 348
set budget [expr {$period - 28 - $share}]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
