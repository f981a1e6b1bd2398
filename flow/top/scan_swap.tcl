# Top level scan flops

set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop of the top for its scan twin, with the enable joined and the scan input left for stitching
set swapped 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$instance getMaster] getName] -> plain flavour]} continue
    if {[string match $scan_skip $name]} continue
    set master [[ord::get_db] findMaster "[dict get $scan_flop_of $plain]_ASAP7_75t_$flavour"]
    set nets {}
    foreach pin [$instance getITerms] {
        if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
    }
    odb::dbInst_destroy $instance
    set instance [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$instance findITerm $pin] connect $net }
    [$instance findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
global_connect

# Check that no flop outside the synchronizers is left without scan
set plain [lmap instance [$block getInsts] {
    expr {[regexp {^(DFF|DHL|DLL)} [[$instance getMaster] getName]] && ![string match $scan_skip [$instance getName]]
        ? [$instance getName] : [continue]}
}]
if {[llength $plain]} { error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]" }
