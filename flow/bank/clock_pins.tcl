# Bank clock pin slews on the routed layout
# The six SRAM clock pins saw 82.1 to 83.1 ps at SS on route 4, driven by the BUFx4f at each pin, over the 80 ps
# that the later stepping holds every net to. Built with larger buffers in the tree stage, the whole bank was
# legalized and repaired again and its ports' arcs moved by up to 200 ps (bank route 6). Resized here, on the
# routed layout, only these cells and their nets change.
source flow/clock_pins.tcl
set clock_pin_aim 72
set clock_pin_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_pin_max_move 2

# Time the routed wires at both corners
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints

# Resize, legalize and route again
repair_clock_pin_slews $clock_pin_aim $clock_pin_buffers $clock_pin_max_move {} $out/clock_pins_drc.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [open $out/clock_pins_drc.rpt]]]]
puts "clock pins: $markers router markers left"
if {$markers} { error "clock pins: the router left $markers markers" }

# Hold every net under the specification's 80 ps for SRAM inputs and port nets, on the routed wires
# The repair at global route aims at 110 ps less repair_slew_margin by its wire estimate, and the routed repair
# reads the SDC's 110 ps. On route 8 the flow's extraction read 82.1 ps at rebuffer16727/A, on the address net of a
# data SRAM, where sign-off read 81.2 ps, and 29 pins of the bank stood over 76 ps. The aim holds in this session
# alone. The repair keeps setup to the flow's margin and leaves hold to the route stage's repair.
set_max_transition $routed_slew_aim [current_design]
puts [format "routed slews: %d pins over the aim of %d ps" [sta::max_slew_violation_count] $routed_slew_aim]
repair_routed_slews $repair_setup_margin $platform_dir/rcx_patterns.rules $out/routed_slews_drc.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [open $out/routed_slews_drc.rpt]]]]
puts [format "routed slews: after the repair %d pins over the aim, setup %.1f ps, hold %.1f ps, %d router markers" \
    [sta::max_slew_violation_count] [sta::worst_slack -max] [sta::worst_slack -min] $markers]
if {$markers} { error "routed slews: the router left $markers markers" }
