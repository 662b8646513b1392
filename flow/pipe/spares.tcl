set stage spares
set stage_input place
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] settings.tcl]

set spare_keepouts {}
source [file join [file dirname [info script]] .. common spares.tcl]

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common save.tcl]
