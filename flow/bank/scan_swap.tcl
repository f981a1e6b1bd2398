# Bank scan flop swap

# Find the scan enable net
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Replace each plain flop by its scan twin under the same name
# The twins have only QN, as the plain flops do, so D, CLK and QN keep their nets.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_(.*)$} [[$inst getMaster] getName] -> size flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_$flavour]
    if {$twin eq "NULL"} { error "scan swap: no SDFHx${size}_$flavour" }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
}

# Count the flops that are left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        puts "scan swap: [$inst getName] ($master) has no scan twin"
        incr plain
    }
}
puts "scan swap: $swapped flops swapped, $plain left plain"
if {$plain} { error "scan swap: $plain flops have no scan twin" }
global_connect
