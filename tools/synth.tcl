set design $env(DESIGN)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $env(THREADS)

# slow corner, LVT first so that it sets the units and gives the flip-flops
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set date [dict get {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} $group]
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    }
}
foreach library $libraries {
    read_liberty $library
}
if {[info exists env(BLACKBOX_LIB)] && [file exists $env(BLACKBOX_LIB)]} {
    read_liberty $env(BLACKBOX_LIB)
}
read_liberty $nldm/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Flip-flops map to DFFHQNx1 in LVT alone, whose scan twin SDFHx1 is swapped in
# after the floorplan. DFFHQx4 and the larger DFFHQN sizes have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_R}

set blackbox {}
if {[info exists env(BLACKBOX)] && $env(BLACKBOX) ne ""} {
    set blackbox [list -blackbox $env(BLACKBOX)]
}
# modules stay as groups of cells, so that layout scripts find them by path
set_keep_hierarchy -all -across
read_rtl -top $design {*}$blackbox {*}$env(SYNTH_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# keep every instantiated clock gate, including any that an enable holds open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $env(SYNTH_NETLIST)
