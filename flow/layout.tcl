# Layout session of one level

# Take the level, its stages and the output folder from the make rule
source flow/common.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set level $::env(LAYOUT_LEVEL)
source flow/$level/settings.tcl
set out $::env(LAYOUT_OUT)
file mkdir $out

# Read the kit
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# Read the Liberty of the corners that the make rule names, the slow one alone by default
set corners [expr {[info exists ::env(LAYOUT_CORNERS)] ? $::env(LAYOUT_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner $vt_flavours] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [corner_libs $corners $vt_flavours] { read_liberty $lib }
}
set_dont_use $dont_use_cells

# Read the design from a netlist or from the last stage's database
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_verilog $::env(LAYOUT_NETLIST)
    link_design $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# Read the constraints, with port budgets from the tree's mean arrival once the tree stands
# Any warning while the SDC is read stops the run, so that a name which matches nothing is never let through.
# Arcs that the fast Liberty lacks (STA-1122) are left out, since the SDC's first timing update reports them.
# Stages read the SDC again once wires are estimated or extracted, since the budgets' reference register is
# chosen by the arrivals at hand.
if {[info exists ::env(LAYOUT_CLOCK_TREE)]} { set ::clock_tree_built 1 }
proc read_constraints {} {
    foreach sdc $::env(LAYOUT_SDC) {
        utl::teeStringBegin
        read_sdc $sdc
        set messages [utl::teeStringEnd]
        set warnings [lsearch -all -inline -regexp [split $messages "\n"] {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]}]
        if {[llength [lsearch -all -inline -not -regexp $warnings {STA-1122}]]} {
            error "constraints $sdc: warnings while reading, see above"
        }
    }
}
read_constraints
source $rc_script
if {[llength [$block getRows]]} { set_routing_layers -signal $signal_layers }

# Run the stages
foreach stage $::env(LAYOUT_STAGES) {
    puts "== stage $stage"
    source flow/$level/$stage.tcl
}

# Save, unless a stage saved its own database ahead of extraction
if {![info exists saved]} {
    write_db $out/$design.odb
    write_def $out/$design.def
    puts "== saved $out/$design.odb"
}
