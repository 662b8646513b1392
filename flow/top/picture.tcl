source [file join [file dirname [info script]] .. common platform.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PIPE_VIEWS)/failover_pipe.lef
read_def $::env(PICTURE_DEF)

# cells and partitions under the M7 straps; rails, via stacks and the upper straps hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names true}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] {*}$options $::env(PICTURE_PNG)
