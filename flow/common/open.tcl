source [file join [file dirname [info script]] platform.tcl]

set design $::env(DESIGN)
set build $::env(BUILD)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
file mkdir $build/reports $build/logs

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    read_lef $lef
}

# The SRAM and the hardened blocks bring a view per corner where they have one.
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $sram_lib
    set block_views BLOCK_LIBS_[string toupper $corner]
    foreach library [expr {[info exists ::env($block_views)] ? $::env($block_views) : {}}] {
        read_liberty -corner $corner $library
    }
}

if {$stage_input eq "netlist"} {
    read_verilog $build/synth.v
    link_design $design
} else {
    read_db $build/$stage_input.odb
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(THREADS)
