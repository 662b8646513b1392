# floorplan
# The die stays at release 1.1's size, which the die-area goal allows by
# 0.5 um2, so a larger netlist raises the utilization instead of the die.
set die_width 124.74
set die_height 78.84
set core_margin 1.08
set max_utilization 0.66
set pin_channel 7.02
set macro_halo 1.0

# Pins, as pattern, edge and band in shares of the edge from its south or
# west end. Lookups and results are next to the channel that carries them,
# the beat bus in the middle, maintenance at the north end.
set pin_layers {M4 M6}
set pin_rules {
    {lookup_* right 0.00 0.30}
    {result_* right 0.00 0.30}
    {event_* right 0.30 0.66}
    {clk_core right 0.30 0.66}
    {rst_core_n right 0.30 0.66}
    {scan_en right 0.30 0.66}
    {maint_* right 0.66 1.00}
    {ecc_* right 0.66 1.00}
    {scan_in* right 0.66 1.00}
    {scan_out* right 0.66 1.00}
}

# power grid
set supply_pin_layer M6
set strap_pitch 5.4
set dense_band_share 0.65
set dense_cells u_liveness.*
set entry_zone_width 5.4

# scan
set scan_chain_count 4
set sync_first_stage *first_stage*

# placement
set place_density 0.68

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# clock tree and repair
set clock_max_skew 30
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set bottom_routing_layer M2
set routing_adjustment 0.25

# spares
set spare_flops {{flop SDFHx1_ASAP7_75t_L 2}}
set spare_reach 16.5
set spare_padding 0
