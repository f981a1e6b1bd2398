# B0 dry run on an A0 layout

# Take the level's layout, views and mode from the make rule
source flow/common.tcl
set mode $::env(DRY_MODE)
set out $::env(DRY_OUT)
file mkdir $out
set corners {SS FF}

# Read the kit and the partition's abstract, if any
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(DRY_LEFS)] { read_lef $lef }

# Read both corners
# The kit's clock gates carry a condition on their clock arc that passes no edge while the enable is held at 1,
# as in the shift mode. Copies without it are read where the make rule has written them, as sign-off does.
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libs $corner {R L SL}] {
        set copy $::env(DRY_LIBERTY)/[file tail [regsub {\.gz$} $library {}]]
        read_liberty -corner $corner [expr {[file exists $copy] ? $copy : $library}]
    }
    foreach library [dict get $::env(DRY_VIEWS) $corner] { read_liberty -corner $corner $library }
}

# Read the layout and its sign-off parasitics
# Any warning while the parasitics are read stops the run, because a net left without them would be timed as ideal.
# Arcs that the fast Liberty lacks (STA-1122) are let through.
read_def $::env(DRY_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
utl::teeStringBegin
foreach corner $corners { read_spef -corner $corner $::env(DRY_PARASITICS)/$corner.spef }
set warnings [lsearch -all -inline -regexp [split [utl::teeStringEnd] "\n"] {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]}]
if {[llength [lsearch -all -inline -not -regexp $warnings {STA-1122}]]} {
    error "dry run: warnings while reading the parasitics, which may not match $::env(DRY_DEF)"
}

# Read the mode's B0 constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(DRY_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
puts "dry run: $mode mode of [$block getName], [llength [$block getInsts]] instances"

# Mark the occupied sites of each row
# Fillers count as free, since the ECO removes them first.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
}
dict for {y spans} $taken { dict set taken $y [lsort -integer -index 0 $spans] }

# Count the free sites within 2 um of an instance, and the widest gap among them
set reach [expr {round(2.0 * $units)}]
proc free_sites {inst} {
    global rows taken reach site_width
    set box [$inst getBBox]
    set free 0
    set widest 0
    dict for {y span} $rows {
        if {$y < [$box yMin] - $reach || $y >= [$box yMax] + $reach} continue
        set left [expr {max([lindex $span 0], [$box xMin] - $reach)}]
        set right [expr {min([lindex $span 1], [$box xMax] + $reach)}]
        set cursor $left
        set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        foreach used [concat $spans [list [list $right $right]]] {
            lassign $used start end
            if {$end <= $cursor} continue
            set gap [expr {(min($start, $right) - $cursor) / $site_width}]
            if {$gap > 0} {
                incr free $gap
                set widest [expr {max($widest, $gap)}]
            }
            set cursor [expr {max($cursor, $end)}]
            if {$cursor >= $right} break
        }
    }
    list $free $widest
}

# Count the hold endpoints under the B0 margin at each corner
set sites {}
foreach corner $corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0]
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        dict set sites [get_full_name [get_property $pin instance]] hold
    }
    set scene [sta::find_scene $corner]
    puts [format "dry run: %s %s hold endpoints under the 10 ps margin: %d, worst hold %.1f ps, worst setup %.1f ps" \
        $mode $corner [llength $ends] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
}

# Count the pins over 80 ps at either corner, data nets and clock pins apart
set data_nets {}
set clock_pins 0
set worst 0.0
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] { sta::get_port_pin $port }]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 80.0} continue
    set worst [expr {max($worst, $slew)}]
    if {[sta::is_clock $pin]} {
        incr clock_pins
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    dict set data_nets [get_full_name $net] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set sites [get_full_name [get_property $driver instance]] slew
    }
}
puts [format "dry run: %s data nets over 80 ps: %d, clock pins over 80 ps: %d, worst %.1f ps" $mode \
    [dict size $data_nets] $clock_pins $worst]
puts "dry run: $mode pins over the constraints' slew limits: [sta::max_slew_violation_count]"

# Count the room around each fix site
# A site is crowded when no gap within reach takes the smallest repair buffer.
set buffer_sites [expr {[[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth] / $site_width}]
set crowded 0
set counts {}
set report [open $out/sites_$mode.txt w]
dict for {name reason} $sites {
    lassign [free_sites [$block findInst $name]] free widest
    lappend counts $free
    if {$widest < $buffer_sites} { incr crowded }
    puts $report "$reason\t$name\t$free\t$widest"
}
close $report
set counts [lsort -integer $counts]
if {[llength $counts]} {
    puts [format "dry run: %s fix sites: %d, free sites within 2 um: least %d, median %d; %d without a gap of %d" \
        $mode [llength $counts] [lindex $counts 0] [lindex $counts [expr {[llength $counts] / 2}]] $crowded \
        $buffer_sites]
} else {
    puts "dry run: $mode fix sites: 0"
}
