# Bank clock tree

# Buffer each port that meets logic directly, and keep port buffers through every later repair
# Setup repair takes out buffers that synthesis put behind some inputs, and sign-off wants one at every port.
keep_port_buffers
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] eq $clock_port || [$net getSigType] in {POWER GROUND}} continue
    set cells [$net getITerms]
    if {![llength $cells]} continue
    if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr buffered
}
puts "clock tree: $buffered ports given a buffer"

# Price clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs' clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well before the flops. They are hung on
# the register tree once it stands, so that their arrival follows the flops' that feed and take their data.
set clock_net [[$block findBTerm $clock_port] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
    }
}
foreach iterm $sram_clocks { $iterm disconnect }
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off $clock_port"

# Build the tree from the middle of the south edge
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew

# Time the bare tree against the port budgets' reference
set ::clock_tree_built 1
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
set mean_arrival [mean_clock_arrival $clock_port SS]

# Return the slow corner's clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
    global clock_port
    with_output_to_variable report [list report_arrival -scene SS -digits 3 $pin]
    if {![regexp "\\($clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "clock tree: no arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Walk the ungated tree from the port, with the arrival at each net's driver
set arrival_of [dict create $clock_net [clock_arrival [get_ports $clock_port]]]
set queue [list $clock_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
            dict set arrival_of [$output getNet] [clock_arrival $pin]
            lappend queue [$output getNet]
        }
    }
}

# Give each SRAM a pair of buffers from a tree net that brings its edge with the flops'
# Data SRAMs stand far from the ungated flops, so hanging them on a leaf would stretch it across the
# partition. The first buffer taps the tree beside its nearest load and drives the long wire to the second,
# which stands at the SRAM's pin. Each micron of distance is weighed like a picosecond of arrival.
set buffer_masters [list tap [[ord::get_db] findMaster $sram_clock_buffer] pin [[ord::get_db] findMaster $sram_clock_pin_buffer]]
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set ranked {}
    dict for {net arrival} $arrival_of {
        foreach load [$net getITerms] {
            lassign [$load getAvgXY] found load_x load_y
            set distance [expr {hypot($load_x - $x, $load_y - $y) / double($units)}]
            set gap [expr {$arrival + $sram_clock_delay - $mean_arrival}]
            lappend ranked [list [expr {abs($gap) + $distance}] $gap $distance $net $load_x $load_y]
        }
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] cost gap distance tree_net tap_x tap_y
    set net $tree_net
    foreach stage {tap pin} place_x [list $tap_x $x] place_y [list $tap_y $y] {
        set buffer [odb::dbInst_create $block [dict get $buffer_masters $stage] "sram_clock_${stage}_$index"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "sram_clock_${stage}_net_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set side [expr {$place_x < [[$block getDieArea] xCenter] ? 1 : -1}]
        $buffer setLocation [expr {round($place_x + $side * 3 * $units)}] $place_y
        $buffer setPlacementStatus PLACED
    }
    $iterm connect $net
    puts [format "clock tree: %s from %s, %.1f um away, %+.1f ps from the flops' mean" [[$iterm getInst] getName] \
        [$tree_net getName] $distance $gap]
    incr index
}
detailed_placement

# Even out the tree with the SRAMs on it
estimate_parasitics -placement
even_clock_tree $clock_max_skew $clock_max_slew

# Read the constraints again, so that port budgets count from the finished tree's mean arrival
estimate_parasitics -placement
read_constraints
pad_north_hold

# Free the scan enable
# The functional SDC holds scan_en at 0, which would leave the shift paths out of hold repair. Freed, it has
# no input delay, so its own paths stay untimed while the chains' hold is repaired with the rest.
unset_case_analysis [get_ports $scan_enable_port]

# Buffer the scan enable and repair slew at the tighter figure
repair_slew_and_load $repair_slew_margin

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report the tree and the timing with the scan enable held as in the functional mode
estimate_parasitics -placement
read_constraints
report_clock_skew > $out/clock_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
puts [format "clock tree: setup %.1f ps, hold %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
