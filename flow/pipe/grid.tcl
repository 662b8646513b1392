add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The beat bus and the commit strobe enter on M4 and M6 in the middle of the
# spine edge. Blockages there keep the straps out of their way while the grid
# is built, and are removed afterwards.
proc microns {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set entry_blockages {}
foreach layer {M5 M6} {
    lappend entry_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [microns [expr {$core_right - $entry_zone_width}]] [microns $event_bottom] \
        [microns $die_width] [microns $event_top]]
}

# Rails on M1 and M2, straps on M5 and M6 with pins on M6. A second set of
# straps doubles the density over the SRAM row (M6) and over the band at the
# spine edge that holds the liveness flip-flops (M5).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

set dense_left [expr {$core_right - $dense_band_share * $core_width}]
set half_pitch [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$dense_left - $core_left + 0.3 + $half_pitch}] \
    -number_of_straps [expr {int(($core_right - $dense_left) / $strap_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {0.513 + $half_pitch}] \
    -number_of_straps [expr {int(($sram_top - $core_bottom) / $strap_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 stripes: cross them with dense M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $half_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach blockage $entry_blockages {
    odb::dbObstruction_destroy $blockage
}
