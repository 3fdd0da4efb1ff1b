# Delayed slice clock
# Fault: a chain of 24 buffers is put in front of the clock pin of the first slice instance.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
set length 24
set buffer_name BUFx2_ASAP7_75t_L
puts "Bad input: reading $input"
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster $buffer_name]

# Find the first slice instance
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sf_slice"} {
        lappend slices $inst
    }
}
if {![llength $slices]} {
    puts "Bad input: no sf_slice instance"
    exit 1
}
set slice [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] 0]
set clock [$slice findITerm clk]
set net [$clock getNet]
set box [$clock getBBox]

# Put the buffers between the trunk and the clock pin
$clock disconnect
for {set index 0} {$index < $length} {incr index} {
    set inst [odb::dbInst_create $block $buffer slice_delay_buffer_$index]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block slice_delay_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
}
$clock connect $net
puts "Bad input: $length $buffer_name in front of [$slice getName]/clk"

write_db $output
puts "Bad input: wrote $output"
