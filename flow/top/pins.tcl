# Top level pins

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# List the ports of one pattern, buses in bit order
proc ports_of {pattern} {
    set names [lmap port [[ord::get_db_block] getBTerms] { $port getName }]
    lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}

# Place a row of pins along the south edge from x, or up the west edge from y
proc place_row {names edge start step layer} {
    global pin_depth
    set at $start
    foreach name $names {
        if {$edge eq "south"} {
            place_pin -pin_name $name -layer $layer -location "$at 0" -pin_size "0.024 $pin_depth" -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location "0 $at" -pin_size "$pin_depth 0.024" -force_to_die_boundary
        }
        set at [expr {$at + $step}]
    }
    return $at
}

# Put each rf_ pin right above the bank pin that it feeds, on the same layer
set fed 0
foreach port [$block getBTerms] {
    if {![string match rf_* [$port getName]]} continue
    set target ""
    foreach pin [[$port getNet] getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq $bank_master} { set target $pin }
    }
    if {$target eq ""} { error "pins: [$port getName] reaches no bank pin" }
    set box [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([[$target getBBox] xMin] + [[$target getBBox] xMax]) / 2.0 / $units}]
    set width [expr {double([$box getDX]) / $units}]
    place_pin -pin_name [$port getName] -layer $layer -location "$x $die_height" -pin_size "$width $pin_depth" \
        -force_to_die_boundary
    incr fed
}
puts "pins: $fed rf_ pins above the banks"

# Clock, core reset and scan enable at the centre of the south edge
set centre [expr {$die_width / 2}]
place_row {rst_n clk scan_en} south [expr {$centre - $south_pin_step}] $south_pin_step $pin_layer_south

# L1 requests west of the centre, responses east of it, scheduler further west
set requests [concat [ports_of l1_req_valid] [ports_of l1_req_ready] [ports_of l1_req_write] \
    [ports_of l1_req_addr*] [ports_of l1_req_data*]]
set responses [concat [ports_of l1_rsp_valid] [ports_of l1_rsp_ready] [ports_of l1_rsp_write] [ports_of l1_rsp_data*]]
set request_start [expr {$centre - 3.0 - [llength $requests] * $l1_pin_step}]
place_row $requests south $request_start $l1_pin_step $pin_layer_south
set after_responses [place_row $responses south [expr {$centre + 3.0}] $l1_pin_step $pin_layer_south]
set scheduler [ports_of sch_*]
place_row $scheduler south [expr {$request_start - 1.0 - [llength $scheduler] * $south_pin_step}] $south_pin_step \
    $pin_layer_south

# Scan chains under the bank's own scan pins, or at the bank's west end where those lie in the centre's span
set centre_west [expr {$request_start - 1.0 - [llength $scheduler] * $south_pin_step}]
set centre_east [expr {$after_responses + 1.0 + 8 * $south_pin_step}]
for {set index 0} {$index < $bank_count} {incr index} {
    set names {}
    set bank_pins {}
    for {set chain [expr {$index * 16}]} {$chain < ($index + 1) * 16} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    foreach name $names {
        foreach pin [[[$block findBTerm $name] getNet] getITerms] {
            if {[[[$pin getInst] getMaster] getName] eq $bank_master} { lappend bank_pins [[$pin getBBox] xMin] }
        }
    }
    set width [expr {[llength $names] * $south_pin_step}]
    set start [expr {[tcl::mathfunc::min {*}$bank_pins] / $units}]
    if {$start < $centre_east && $start + $width > $centre_west} {
        set start [expr {[[[bank_instance $index] getBBox] xMin] / $units + 1.0}]
    }
    place_row $names south $start $south_pin_step $pin_layer_south
}

# Put the top's own clk chains east of the L1 pins
set names {}
for {set chain 128} {$chain < 132} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_row $names south [expr {$after_responses + 1.0}] $south_pin_step $pin_layer_south

# AXI slave, its clock and reset on the west edge; the AXI scan chain at the west end of the south edge
set axi [concat aresetn aclk [ports_of axi_*]]
place_row $axi west 2.0 $west_pin_step $pin_layer_west
place_row {{scan_in[132]} {scan_out[132]}} south 2.0 $south_pin_step $pin_layer_south

# Check that every port has a place
set loose [lmap port [$block getBTerms] { expr {[$port getFirstPinPlacementStatus] eq "NONE" ? [$port getName] : [continue]} }]
if {[llength $loose]} { error "pins: [llength $loose] ports left unplaced, such as [lindex $loose 0]" }
