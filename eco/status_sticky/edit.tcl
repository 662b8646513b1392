# Rewires spare cells of release 1.1's routed top as the plan says. No cell
# is added, removed, moved or resized. The clock leaf, and a net of the base
# that only gains pins and has wires above M6, keep their wires and gain a
# branch in the routing stage; every other net whose pins change loses its
# wires here.
read_db $::env(ECO_BASE_DB)
source $::env(ECO_PLAN)
set block [ord::get_db_block]

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

# nets of the base, read before anything moves
set nets {}
foreach item [concat $eco_connections $eco_moves] {
  set spec [lindex $item 2]
  if {[dict exists $nets $spec]} continue
  lassign $spec kind name
  if {$kind eq "pin"} {
    set ref [split $name /]
    set net [[find_iterm [lindex $ref 0] [lindex $ref 1]] getNet]
    if {$net eq "NULL"} {
      error "pin $name of the base has no net"
    }
  } else {
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists in the base"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  dict set nets $spec $net
}

set clock_spec [lindex [lsearch -inline -index 1 $eco_connections CLK] 2]
set clock_net [dict get $nets $clock_spec]
if {[$clock_net getSigType] ne "CLOCK"} {
  error "the register's clock net [$clock_net getName] is no clock net"
}

# rewiring; spare cells and their ties are don't-touch, and are again after
set changed {}
set gained {}
set spares {}
set touched {}
foreach item [concat $eco_connections $eco_moves] {
  lassign $item inst_name pin spec
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  set new [dict get $nets $spec]
  foreach object [list [$iterm getInst] $old $new] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set touched $object 1
    }
  }
  if {$old ne "NULL"} {
    if {$old eq $new} continue
    dict set changed [$old getName] rewired
    $iterm disconnect
  }
  $iterm connect $new
  set name [$new getName]
  if {[lindex $spec 0] eq "new"} {
    dict set changed $name new
  } else {
    if {![dict exists $changed $name]} {
      dict set changed $name grown
    }
    dict lappend gained $name "{$inst_name} $pin"
  }
  dict set spares $inst_name 1
}
foreach object [dict keys $touched] {
  $object setDoNotTouch 1
}

# a used spare keeps no input on its tie
foreach inst_name [dict keys $spares] {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [string match *tie* [[$iterm getNet] getName]])} {
      error "input [[$iterm getMTerm] getName] of $inst_name is left [expr {[$iterm getNet] eq "NULL" ? "open" : "on its tie"}]"
    }
  }
}

# the clock leaf gains the register and nothing else
if {[dict get $changed [$clock_net getName]] ne "grown"} {
  error "the clock leaf [$clock_net getName] loses a pin"
}
dict set changed [$clock_net getName] clock

# A grown net keeps its wires only where routing it again would change a
# layer above M6, and the clock leaf always does: a branch then starts from
# the nearest pin of a flip-flop, buffer or inverter on it, since the router
# finds no access to the pins of denser cells under the held wires. Every
# other grown net is routed again whole, which leaves the router more room.
proc top_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}
set anchors {}
foreach name [dict keys $gained] {
  if {[dict get $changed $name] ni {clock grown}} continue
  set net [$block findNet $name]
  if {[dict get $changed $name] eq "grown" && [top_level $net] <= 6} {
    dict set changed $name rewired
    continue
  }
  set new_pins {}
  foreach item [dict get $gained $name] {
    lappend new_pins [find_iterm {*}$item]
  }
  set x 0.0
  set y 0.0
  foreach iterm $new_pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xMin] / double([llength $new_pins])}]
    set y [expr {$y + [$box yMin] / double([llength $new_pins])}]
  }
  set nearest ""
  set nearest_distance 1e12
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(SDF|DFF|INV|BUF|HB)} [$master getName]]} continue
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    dict set changed $name rewired
  } else {
    dict set anchors $name [list [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
  }
}
if {[dict get $changed [$clock_net getName]] ne "clock"} {
  error "the clock leaf [$clock_net getName] has no pin to branch from"
}

# wires of the rewired nets
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[dict get $changed $name] in {clock grown}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net setWireOrdered 0
}

set list [open $::env(ECO_OUT)/changed_nets.txt w]
puts $list "# nets that the ECO rewired, written by the edit stage: name kind"
foreach name [lsort [dict keys $changed]] {
  puts $list "$name [dict get $changed $name]"
}
close $list
set list [open $::env(ECO_OUT)/gained_pins.txt w]
puts $list "# nets of the base that keep their wires, written by the edit stage:"
puts $list "# net, the pin their branch starts from, and the pins they gain"
foreach name [lsort [dict keys $anchors]] {
  puts $list [concat [list $name [dict get $anchors $name]] [dict get $gained $name]]
}
close $list
puts "eco edit: [dict size $spares] spare cells rewired, [dict size $changed] nets changed, $destroyed wires removed"
write_db $::env(ECO_OUT)/edit.odb
write_def $::env(ECO_OUT)/edit.def
