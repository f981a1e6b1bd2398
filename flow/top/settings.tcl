# Top level settings

set design spc_top
set bank_master spc_bank

# bank views
# BANK_LEF and BANK_LIB name other views, such as an abstract of the planned outline before the bank flow has run.
set bank_lef [expr {[info exists ::env(BANK_LEF)] ? $::env(BANK_LEF) : "build/bank/final/spc_bank.lef"}]
set bank_lib [expr {[info exists ::env(BANK_LIB)] ? $::env(BANK_LIB) : "build/bank/final/spc_bank_slow.lib"}]
set bank_fast_lib [expr {[info exists ::env(BANK_FAST_LIB)] ? $::env(BANK_FAST_LIB) : "build/bank/final/spc_bank_fast.lib"}]
lappend cell_lefs $bank_lef

# Read the banks' view of each corner of the session
# A session with both corners must have both views, since a bank without one would leave its paths untimed.
proc read_bank_views {} {
    global bank_lib bank_fast_lib corners
    if {![info exists corners] || [llength $corners] == 1} {
        if {[file exists $bank_lib]} { read_liberty $bank_lib }
        return
    }
    foreach corner $corners {
        set view [dict get [list SS $bank_lib FF $bank_fast_lib] $corner]
        if {![file exists $view]} { error "no bank timing view at $view for corner $corner" }
        read_liberty -corner $corner $view
    }
}

# Read the constraints again once the tree stands, so that port budgets count from its mean arrival
# aclk is generated on its own port, which no path from clk reaches, so a propagated clk draws a warning
# (STA-1062) that is let through, as are the arcs that the fast Liberty lacks (STA-1122).
# The functional SDC holds scan_en at 0, which would leave the shift paths out of hold repair. Freed, it has no
# input delay, so its own paths stay untimed while the chains' hold is repaired with the rest.
proc constrain_propagated {{free_scan_enable 1}} {
    global rc_script
    set ::clock_tree_built 1
    foreach sdc $::env(LAYOUT_SDC) {
        utl::teeStringBegin
        read_sdc $sdc
        set warnings [lsearch -all -inline -regexp [split [utl::teeStringEnd] "\n"] {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]}]
        if {[llength [lsearch -all -inline -not -regexp $warnings {STA-1062|STA-1122}]]} {
            error "constraints $sdc: warnings while reading, see above"
        }
    }
    source $rc_script
    if {$free_scan_enable} { unset_case_analysis [get_ports scan_en] }
}

# Count a router report's markers, apart from those against a partition's grown metal
# The partitions' abstract grows their metal by ten spacings, and the top's tracks stand a few nm off some south
# pins: on bank route 10 the top's M3 wire onto l1_rsp_data[43] reached 3 nm past the pin into that grown metal,
# at every bank, and the router found no other way in. A Metal Spacing marker between one top net and one
# partition instance alone, narrower than a spacing (18 nm) and at most 0.1 um long, is listed and left to the
# sign-off DRC, which judges the merged GDS with the partition's real metal. Every other marker counts.
proc own_markers {report stage} {
    set counted 0
    foreach record [lrange [split [string map {"violation type:" "\x01"} [read [open $report]]] "\x01"] 1 end] {
        set lines [split [string trim $record] "\n"]
        set type [string trim [lindex $lines 0]]
        set sources [regexp -all -inline {(?:net|inst):\S+} [lindex $lines 1]]
        set instances [lsearch -all -inline $sources inst:*]
        lassign [regexp -all -inline {\-?[0-9]+\.?[0-9]*} [lindex $lines 2]] x0 y0 x1 y1
        set sliver [expr {[string is double -strict $y1] && min($x1 - $x0, $y1 - $y0) < 0.018
            && max($x1 - $x0, $y1 - $y0) <= 0.1}]
        if {$type eq "Metal Spacing" && [llength $sources] == 2 && [llength $instances] == 1
                && [string match inst:u_bank* [lindex $instances 0]] && $sliver} {
            puts "$stage: left to sign-off DRC: $type, [join $sources { }], [string trim [lindex $lines 2]]"
            continue
        }
        incr counted
    }
    return $counted
}

# floorplan
# Snap steps keep the banks' own tracks and rows on the top's: x on 0.576 um (M3, M5, M7 pitches),
# y on 4.32 um (rows, M2, M4, M6 pitches).
set x_step 0.576
set y_step 4.32
set bank_count 8
set channel_width 10.0
set edge_margin 10.0
# The strip is 30 um tall rather than the planned 20, for horizontal tracks: the first global route, at 20 um,
# overflowed by 126,000 tracks, nearly all on horizontal layers around the arbiter's centre stage.
set strip_height 30.0
# The north gap holds rows for a buffer on each rf_ port, 1,046 a bank, and the core stops 1.08 um short of
# the die's north edge so that no M5 strap ends under an rf_ pin.
set north_gap 4.32
set core_north_margin 1.08
# The partition keeps M6 to itself above its reserved band, which takes 0.39 of its height, rounded up to a
# whole number of row pairs (0.54 um) as the partition rounds it.
set band_share 0.39
set band_step 0.54
set bank_layers {M2 M3 M4 M5}
set bank_pin_reach 0.5
set bank_halo {0.54 0.54 0.54 0.54}
set row_gap 1.08

# pins
set pin_layer_south M5
set pin_layer_west M4
set pin_depth 0.5
set l1_pin_step 0.096
set south_pin_step 0.192
set west_pin_step 0.096

# power grid
# The strip's M6 straps stand 8.64 um apart, where route 16 had 4.32 um: each VDD and VSS pair keeps about 13 M6
# tracks from the strip's horizontal wires, the strip is the most crowded part of the die, and the top's drop was
# 0.95 % of its 2 % share. It was judged together with the thinned straps in the partitions' band (see the run
# records): at global route the share of the die over what detailed routing can fill stayed at 3.4 to 3.8 %.
set rail_width 0.018
set strip_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set strip_m6 {width 0.288 spacing 0.096 pitch 8.64 offset 1.0}
set top_m7 {width 0.544 spacing 0.384 pitch 10.8 offset 2.0}
set top_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set m6_m7_cut_pitch {0.078 0.078}

# taps
set tap_distance 25

# global placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# The bank instance that carries register file link b, found through the port buffer and any buffers that
# placement's repair put behind it
proc bank_instance {index} {
    global bank_master
    set net [[[ord::get_db_block] findBTerm "rf_spill_valid\[$index\]"] getNet]
    for {set hop 0} {$hop < 8} {incr hop} {
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] getName] eq $bank_master} { return [$pin getInst] }
            if {[$pin isInputSignal]} { set next [[[$pin getInst] findITerm Y] getNet] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "rf_spill_valid\[$index\] reaches no $bank_master"
}

# scan
# The reset synchronizers keep plain flops, so that no chain ends on a first stage.
set scan_skip {*sync_stage*}
set scan_chains {clk {128 129 130 131} aclk {132}}
set scan_bin 5.0
set scan_chain_limit 1000
set scan_port_buffer BUFx2_ASAP7_75t_R

# arbiter tree
# Each half's 4:1 stage should land under the middle of its four banks, and the rest of the arbiter (2:1 stage,
# L1 port and response registers) at the centre beside the L1 pins. A register counts in the first stage that
# matches, and ? stands for a bracket.
set arbiter_stages {
    west   u_l1_arbiter.g_half?0?.u_half.*
    east   u_l1_arbiter.g_half?1?.u_half.*
    centre u_l1_arbiter.*
}

# routing
set top_routing_layer M7
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# clock trees
# Clock wires are estimated on M5, where the trunks run. Register clock pins must see at most 60 ps of slew at
# TT, and the port registers must stand within 30 ps of the mean arrival.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 50
set clock_cluster_size 24
set clock_cluster_diameter 40
# Without a bound the builder left trunks of up to 307 um to the far banks on one BUFx12f each, whose far ends
# saw 115 ps of slew at SS after routing, over the 110 ps limit and far over the later stepping's 80 ps. The
# builder places a buffer at least every so many microns of the tree and balances the branches with them. The
# bound counts from a cell to each of its loads, not along the net: at 150 um a net of 305 um to four banks
# stayed. At 90 um no clock net spans more than about 95 um.
set clock_longest_wire 90
source tools/top_hooks.tcl
# The tree builder balances the strip's flops against the latest flop inside a bank, and builds aclk's tree
# apart from clk's. Each bank's clk pin and the aclk tree's root then get buffers of about 20 ps each until
# the banks' flops and the AXI flops take their edge with the strip's clk flops.
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 20
set clock_delay_stages 24

# Return the middle of a bank view's insertion delay, from its earliest and latest clock tree paths
proc bank_insertion {view} {
    set text [read [set channel [open $view]]]
    close $channel
    set ends {}
    foreach side {min max} {
        set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([-0-9.e]+)}
        if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
            error "no ${side}_clock_tree_path on the clk pin of $view"
        }
        lappend ends $value
    }
    expr {([lindex $ends 0] + [lindex $ends 1]) / 2}
}

# repair after the tree
# Port nets are repaired to 80 ps and 10 ps of hold margin, the figures of the later stepping, so that its ECO
# has cells to spare. The sign-off limits stay 110 ps and 5 ps.
set repair_slew_margin 28
set repair_setup_margin 10
set repair_hold_margin 10
