# Layout session of one level

# Take the level, its stages and the output folder from the make rule
source flow/common.tcl
set level $::env(LAYOUT_LEVEL)
source flow/$level/settings.tcl
set out $::env(LAYOUT_OUT)
file mkdir $out

# Read the kit
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libs SS $vt_flavours] { read_liberty $lib }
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

# Read the constraints
# Any warning while the SDC is read stops the run, so that a name which matches nothing is never let through.
foreach sdc $::env(LAYOUT_SDC) {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
        error "constraints $sdc: warnings while reading, see above"
    }
}
source $rc_script
if {[llength [$block getRows]]} { set_routing_layers -signal $signal_layers }

# Run the stages
foreach stage $::env(LAYOUT_STAGES) {
    puts "== stage $stage"
    source flow/$level/$stage.tcl
}

# Save
write_db $out/$design.odb
write_def $out/$design.def
puts "== saved $out/$design.odb"
