# Rewires spare cells of release 1.1's routed top as the plan says. No cell
# is added, removed, moved or resized. Each net whose pins change loses its
# wires for the routing stage, but for the clock leaf, which keeps them and
# gains a branch there.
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
  if {![dict exists $changed [$new getName]]} {
    dict set changed [$new getName] [expr {[lindex $spec 0] eq "new" ? "new" : "rewired"}]
  }
  dict set spares $inst_name 1
}
dict set changed [$clock_net getName] clock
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

# wires of the rewired nets
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[dict get $changed $name] eq "clock"} continue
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
puts "eco edit: [dict size $spares] spare cells rewired, [dict size $changed] nets changed, $destroyed wires removed"
write_db $::env(ECO_OUT)/edit.odb
write_def $::env(ECO_OUT)/edit.def
