# Routes the nets that the ECO rewired, in a scratch session from the DEF of
# the edit stage. The router moves the wires of every regular net of a
# routed design, so every other net is held as a special net with its shapes
# as special wires. The register's clock pin is routed as a branch from the
# nearest pin of its leaf, whose wires are held too. The splice script takes
# the routed nets into the edit stage's DEF.
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $::env(BLOCK_LEF)
read_def $::env(ECO_OUT)/edit.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set routed {}
set clock_net ""
foreach line [split [read [open $::env(ECO_OUT)/changed_nets.txt]] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name kind
  if {$kind eq "clock"} {
    set clock_net [$block findNet $name]
  } else {
    dict set routed $name 1
  }
}

# branch of the clock leaf
set register_clock [[$block findInst $::env(ECO_REGISTER)] findITerm CLK]
set register_box [[$register_clock getInst] getBBox]
set nearest ""
set nearest_distance 1e12
foreach iterm [$clock_net getITerms] {
  if {$iterm eq $register_clock || ![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set distance [expr {abs([$box xMin] - [$register_box xMin]) + abs([$box yMin] - [$register_box yMin])}]
  if {$distance < $nearest_distance} {
    set nearest $iterm
    set nearest_distance $distance
  }
}
set branch [odb::dbNet_create $block eco_clock_branch]
$branch setSigType CLOCK
foreach iterm [list $register_clock $nearest] {
  $iterm disconnect
  $iterm connect $branch
}
puts "eco route: branch of [$clock_net getName] from [[$nearest getInst] getName]/CLK, [expr {$nearest_distance / 1000.0}] um away"
set branch_file [open $::env(ECO_OUT)/branch.txt w]
puts $branch_file "eco_clock_branch [$clock_net getName] [[$nearest getInst] getName]"
close $branch_file

# every other net held as special wires
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || $net eq $branch} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {$via ne "NULL"} {
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $routed] nets and the branch to route"

set_routing_layers -signal M2-M6 -clock M2-M6
global_route -allow_congestion -verbose

# a further call goes on from the wires of the last
proc violations {report} {
  set count 0
  foreach line [split [read [set handle [open $report]]] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
set drc $::env(ECO_OUT)/reports/route_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc -droute_end_iter 30 -verbose 1
  set left [violations $drc]
  puts "eco route: call $call leaves $left violations"
  if {$left == 0} break
}
write_def $::env(ECO_OUT)/routed_scratch.def
