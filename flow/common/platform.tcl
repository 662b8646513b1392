set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL R} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_lef $platform/lef/fakeram_256x64.lef
set sram_lib $nldm/fakeram_256x64.lib
set cell_gds {}
foreach vt {L SL R} {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# liberty of one corner, LVT first
proc corner_libraries {corner} {
    set process [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set date [dict get {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} $group]
            lappend files {*}[glob $::nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
        }
    }
    return $files
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# fillers of every threshold, since a row takes the implant of its neighbours
set fill_cells {}
foreach vt {L SL R} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# Repair and the tree keep to LVT flip-flops and clock gates, and never add
# a flip-flop without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* DFFASRHQNx1*}

# spare gates of every cluster, at the smallest LVT drive of each function;
# the AO22 with an inverter on its select makes a multiplexer
set spare_gates {
    {nand2 NAND2x1_ASAP7_75t_L 2}
    {nor2 NOR2x1_ASAP7_75t_L 2}
    {inv INVx1_ASAP7_75t_L 2}
    {buf BUFx2_ASAP7_75t_L 1}
    {aoi22 AOI22x1_ASAP7_75t_L 1}
    {oai22 OAI22x1_ASAP7_75t_L 1}
    {ao22 AO22x1_ASAP7_75t_L 1}
    {xor2 XOR2x1_ASAP7_75t_L 1}
    {hb HB4xp67_ASAP7_75t_L 2}
}
