# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# SDFH has no pin in common order with DFFHQN, so each flop is rebuilt under its own name. SI stays open
# until the chains are stitched after global placement. Scan flops are LVT like every other flop.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
