# Bank scan chains

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
puts "scan stitch: [llength $flops] flops in $scan_chains chains of up to $length"
if {$length > $scan_chain_limit} { error "scan stitch: chains of $length flops exceed $scan_chain_limit" }

# Return the net on an output pin, making one if the pin has none
proc output_net {iterm} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Cut the partition into one column of flops per chain
# Each chain runs north through the west half of its column and back south through the east half, so
# that both of its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [lsort -integer -index 0 [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 1 [lrange $column 0 $half-1]]
    set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    lappend chains [lmap flop [concat $up $down] { lindex $flop 2 }]
}

# Stitch each chain from its scan_in pin to its scan_out pin
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain 0
foreach members $chains {
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_term connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
    }

    # Remove the RTL's tie on scan_out, with the buffers that synthesis put behind it
    set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} { error "scan stitch: $scan_out_port\[$chain\] is driven by $master" }
        set tie_net [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        set driver ""
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            set driver [lindex [$tie_net getITerms] 0]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain holds [llength $members] flops"
    incr chain
}

# Check that every clock gate's test enable is on scan_en
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
        error "scan stitch: clock gate [$inst getName] has its test enable off $scan_enable_port"
    }
}
global_connect
