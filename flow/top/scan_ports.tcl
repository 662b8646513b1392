# The partitions' chains pass through the top: scan_in[4p+c] already reaches
# u_pipe<p>/scan_in[c] in the netlist, and here u_pipe<p>/scan_out[c] takes
# over scan_out[4p+c] from the tie that held it low.
set block [ord::get_db_block]
set chains_per_pipe 4
set ties {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_pipe(\d+)$} [$inst getName] -> pipe]} {
    continue
  }
  for {set chain 0} {$chain < $chains_per_pipe} {incr chain} {
    set index [expr {$chains_per_pipe * $pipe + $chain}]
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]

    # the port gets a net of its own
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
    set net [odb::dbNet_create $block "scan_out_chain_$index"]
    $port connect $net

    set pin [$inst findITerm "scan_out\[$chain\]"]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
}

# ties and nets that no longer drive anything
foreach tie [lsort -unique $ties] {
  set used 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      if {$loads > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $tie
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "scan ports: partition chains joined to scan_out\[0\] to scan_out\[[expr {8 * $chains_per_pipe - 1}]\]"
