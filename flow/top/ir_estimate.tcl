set stage ir_estimate
set stage_input [file rootname [file tail $::env(IR_ESTIMATE_DB)]]
source [file join [file dirname [info script]] .. common open.tcl]

set out $::env(IR_ESTIMATE_OUT)
file mkdir $out
set corner [lindex $corners 0]
set supply $::env(IR_SUPPLY_VOLTS)
set block [ord::get_db_block]

# supply layers
# setRC.tcl stops at M7, and without a value the analysis takes the bump
# straps as ideal. M8 and M9 take the resistance per micron that the
# platform's extraction rules give at their minimum width.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 0
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 0

# partitions
# The abstract has no power of its own, so every instance draws the power
# that the partition's sign-off run found on the virus workload.
set partition_run $::env(IR_PARTITION_RUN)
set stream [open $partition_run/report.json]
set report [read $stream]
close $stream
if {![regexp {"top":\s*"failover_pipe"} $report]} {
  error "$partition_run is no sign-off run of failover_pipe"
}
if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $report -> partition_mw]} {
  error "$partition_run/report.json gives no power_mw"
}
set partitions [get_cells -filter "ref_name == failover_pipe"]
if {[llength $partitions] != 8} {
  error "expected 8 partitions in $::env(IR_ESTIMATE_DB), found [llength $partitions]"
}
foreach partition $partitions {
  set_pdnsim_inst_power -inst [get_full_name $partition] -power [expr {$partition_mw * 1e-3}] -corner $corner
}

# activity of the top's own cells
# Pins and input ports take the activity of the top's sign-off run on the
# virus workload. The run gives transitions per second and duty, and
# clk_core's rate turns the first into transitions per clock period. A pin
# that the run lacks, such as a cell that synthesis or repair named afresh,
# takes the activity of its inputs by propagation. Without a run every pin
# takes the default.
set default_activity $::env(IR_DEFAULT_ACTIVITY)
set activity_file $::env(IR_ACTIVITY)
set pins [get_pins -hierarchical *]
set register_outputs [all_registers -output_pins]
set matched_pins 0
set matched_registers 0
if {$activity_file eq ""} {
  set_power_activity -global -activity $default_activity
  set_power_activity -input -activity $default_activity
} else {
  set stream [open $activity_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      set workload([subst -nocommands -novariables $name]) [list $density $duty]
    }
  }
  close $stream
  if {![info exists workload(clk_core)]} {
    error "$activity_file gives no activity of clk_core"
  }
  set clock_density [lindex $workload(clk_core) 0]
  foreach pin $register_outputs {
    if {[info exists workload([string map {\\ {} / .} [get_full_name $pin]])]} {
      incr matched_registers
    }
  }
  # A run of another netlist would leave most registers to propagation.
  if {$matched_registers < 0.9 * [llength $register_outputs]} {
    error "$activity_file names $matched_registers of the [llength $register_outputs] register outputs of $::env(IR_ESTIMATE_DB)"
  }

  # The global setting would override every pin's own, so it stays unset.
  set_power_activity -input -activity $default_activity
  foreach {kind objects} [list pins $pins input_ports [all_inputs -no_clocks]] {
    array unset groups
    foreach object $objects {
      set key [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists workload($key)]} {
        lassign $workload($key) density duty
        lappend groups([format "%.4g %.4g" [expr {2.0 * $density / $clock_density}] $duty]) $object
        if {$kind eq "pins"} {
          incr matched_pins
        }
      }
    }
    foreach group [array names groups] {
      lassign $group value duty
      set_power_activity -$kind $groups($group) -activity $value -duty $duty -clock clk_core
    }
  }
}
estimate_parasitics -placement
report_power -corner $corner > $out/power.txt

set settings [open $out/settings.txt w]
puts $settings "database $::env(IR_ESTIMATE_DB)"
puts $settings "corner $corner"
puts $settings "supply_volts $supply"
puts $settings "partition_run $partition_run"
puts $settings "partition_mw $partition_mw"
puts $settings "partition_names [lsort -dictionary [lmap partition $partitions {get_full_name $partition}]]"
set dbu [$block getDbUnitsPerMicron]
foreach partition $partitions {
  set box [[$block findInst [get_full_name $partition]] getBBox]
  puts $settings "box_[get_full_name $partition] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]"
}
puts $settings "activity [expr {$activity_file eq "" ? "default" : $activity_file}]"
puts $settings "default_activity $default_activity"
puts $settings "activity_pins $matched_pins [llength $pins]"
puts $settings "activity_registers $matched_registers [llength $register_outputs]"

# bump sources
# Each bump feeds the M9 straps of its net under it at the points that the
# sign-off configuration lists, each a 0.5 um square inside its strap.
set stream [open $::env(IR_SOURCES)]
set config [read $stream]
close $stream
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $config -> points]} {
    error "$::env(IR_SOURCES) lists no sources.$net"
  }

  # The analysis moves a point that misses the grid to the nearest node
  # without a word, so every point must lie on an M9 strap of its own net.
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file $out/$net.vsrc
  set stream [open $file w]
  set count 0
  foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error "the $net source at ($x, $y) lies on no M9 strap of $net"
    }
    puts $stream "$x, $y, 0.5, $volts"
    incr count
  }
  close $stream
  if {$count == 0} {
    error "sources.$net in $::env(IR_SOURCES) holds no M9 point"
  }

  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  file delete $out/$net.voltage.csv
  analyze_power_grid -net $net -corner $corner -vsrc $file -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt

  # one row for each supply pin
  set terminals [llength [[$block findNet $net] getITerms]]
  set rows -1
  if {[file exists $out/$net.voltage.csv]} {
    set stream [open $out/$net.voltage.csv]
    while {[gets $stream line] >= 0} {
      incr rows
    }
    close $stream
  }
  if {$rows != $terminals} {
    error "$net: the analysis gave [expr {max($rows, 0)}] voltages for $terminals supply pins"
  }
  puts $settings "sources_$net $count"
  puts $settings "terminals_$net $terminals"
}
close $settings
