# Clock figures of the flat top

# Read and time the top with its partitions
source scripts/flat_timing.tcl
set table [open $::env(CLOCK_TABLE) w]

foreach clock [all_clocks] {
    set name [get_name $clock]

    # Sort the register clock pins by partition
    # Read from Liberty alone, the SRAMs are memories rather than macros and stand among the registers. They are
    # left out here and counted with the clock network below.
    set groups {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $name] {
        if {[get_property [$pin instance] is_macro] || [get_property [$pin instance] is_memory]} continue
        set group top
        foreach instance $::env(FLAT_INSTANCES) {
            if {[string first $instance/ [get_full_name $pin]] == 0} { set group $instance }
        }
        set slew [expr {max([$pin slew rise max], [$pin slew fall max])}]
        dict lappend groups $group [list [clock_latency $pin] $slew [get_full_name $pin]]
    }
    if {![dict size $groups]} { error "clock figures: $name reaches no register" }

    # Write insertion delay, skew and the worst clock-pin slew of each group
    dict set groups all [concat {*}[dict values $groups]]
    dict for {group pins} $groups {
        set latencies [lsort -real [lmap entry $pins { lindex $entry 0 }]]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        lassign [lindex [lsort -real -decreasing -index 1 $pins] 0] -> slew worst
        puts $table [join [list registers $name $group [llength $pins] [lindex $latencies 0] $mean \
            [lindex $latencies end] $slew $worst] \t]
    }

    # Write the worst slew over every pin of the clock's nets
    # Buffer, clock gate and SRAM clock pins count here, because the later stepping holds every net to its limit.
    set seen {}
    set worst {0 none}
    set over 0
    foreach net [sta::find_clk_nets $clock] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_hierarchical] || [dict exists $seen $pin]} continue
            dict set seen $pin 1
            set slew [expr {max([$pin slew rise max], [$pin slew fall max])}]
            if {$slew > $::env(CLOCK_SLEW_LIMIT) * 1e-12} { incr over }
            if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
        }
    }
    puts $table [join [list network $name all [dict size $seen] $over {} {} {*}$worst] \t]
}
close $table
puts "clock figures: table written"
