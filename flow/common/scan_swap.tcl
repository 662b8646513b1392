# Each plain flip-flop becomes its scan twin under the same name, with SE on
# scan_en. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} continue
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}.plain"
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flip-flops swapped to $scan_flop"
