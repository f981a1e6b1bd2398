# Top level scan chains, stitched by location


# Find the clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# Return a place for a port's buffer in the row next to the port
proc port_location {port} {
    global units
    lassign [$port getFirstPinLocation] found x y
    list $x [expr {max($y, round(0.54 * $units))}]
}

# Keep the port buffers through the repairs that follow, which would otherwise take some of them out again
keep_port_buffers

# Sort scan flops by clock
set flops {}
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    dict lappend flops [clock_port [$instance findITerm CLK]] $instance
}

# Order each clock's flops in 5 um columns from west to east, up and down in turn, and cut them into chains
dict for {clock chains} $scan_chains {
    if {![dict exists $flops $clock]} { error "stitch: no scan flop on $clock" }
    set keyed {}
    foreach instance [dict get $flops $clock] {
        lassign [$instance getLocation] x y
        set column [expr {int($x / ($scan_bin * $units))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $instance]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
    if {$length > $scan_chain_limit} { error "stitch: chains of $length flops on $clock exceed $scan_chain_limit" }
    foreach chain $chains {
        set members [lrange $ordered 0 [expr {$length - 1}]]
        set ordered [lrange $ordered $length end]

        # Join scan_in through a port buffer to the first flop, and each flop's output to the next one's scan input
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block "scan_in\[$chain\]"] }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect [$port getNet]
        set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $source
        $buffer setLocation {*}[port_location $port]
        $buffer setPlacementStatus PLACED
        foreach instance $members {
            [$instance findITerm SI] connect $source
            set output [$instance findITerm QN]
            if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_[$instance getName]_QN"] }
            set source [$output getNet]
        }

        # Drive scan_out from the last flop, in place of the RTL's constant and the buffers behind it
        set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [lsearch -inline -all -not [lmap pin [$output getITerms] { expr {[$pin isOutputSignal] ? $pin : ""} }] {}]
        while {[llength $driver]} {
            set instance [[lindex $driver 0] getInst]
            set master [[$instance getMaster] getName]
            if {![regexp {^(TIE|BUF)} $master]} { error "stitch: scan_out\[$chain\] is driven by $master" }
            set constant [expr {[string match BUF* $master] ? [[$instance findITerm A] getNet] : "NULL"}]
            odb::dbInst_destroy $instance
            set driver {}
            if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
                set driver [$constant getITerms]
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[port_location [$block findBTerm "scan_out\[$chain\]"]]
        $buffer setPlacementStatus PLACED
        puts "stitch: chain $chain on $clock, [llength $members] flops"
    }
}
global_connect
