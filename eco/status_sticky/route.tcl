# Routes the nets that the ECO rewired, in a scratch session from the DEF of
# the edit stage. The router moves the wires of every regular net of a
# routed design, so every other net is held as a special net with its shapes
# as special wires. The splice script takes the routed nets into the edit
# stage's DEF.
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
foreach line [split [read [open $::env(ECO_OUT)/changed_nets.txt]] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name kind
  if {$kind ni {clock grown}} {
    dict set routed $name 1
  }
}

# A net of the base that only gains pins keeps its wires, held with the
# rest, and a branch joins its new pins to the pin that the edit stage chose.
set branch_file [open $::env(ECO_OUT)/branch.txt w]
set count 0
foreach line [split [read [open $::env(ECO_OUT)/gained_pins.txt]] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex $line 0]
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco_branch_[incr count]]
  $branch setSigType [$net getSigType]
  foreach item [lrange $line 1 end] {
    lassign $item inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  dict set routed [$branch getName] 1
  lassign [lindex $line 1] anchor_inst anchor_pin
  puts $branch_file "[$branch getName] $name {$anchor_inst}"
  puts "eco route: branch [$branch getName] of $name from $anchor_inst/$anchor_pin"
}
close $branch_file

# every other net held as special wires
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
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
puts "eco route: $held nets held with $shapes shapes, [dict size $routed] nets and branches to route"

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
