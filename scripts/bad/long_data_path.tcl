# Long slice data path
# Fault: a chain of 100 buffers is put in front of the data input of one slice register.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
set length 100
set buffer_name BUFx2_ASAP7_75t_L
puts "Bad input: reading $input"
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster $buffer_name]

# Find the first scan flop fed by a logic gate
set target ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    set net [$data getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![regexp {^(BUF|INV|HB|TIE)} [[[$driver getInst] getMaster] getName]]} {
            set target $inst
            break
        }
    }
    if {$target ne ""} break
}
if {$target eq ""} {
    puts "Bad input: no scan flop fed by a logic gate"
    exit 1
}
set data [$target findITerm D]
set net [$data getNet]
lassign [$target getLocation] x y

# Put the buffers between the net and the data pin
$data disconnect
for {set index 0} {$index < $length} {incr index} {
    set inst [odb::dbInst_create $block $buffer long_path_buffer_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block long_path_net_$index]
    [$inst findITerm Y] connect $net
}
$data connect $net
puts "Bad input: $length $buffer_name in front of [$target getName]/D"

write_db $output
puts "Bad input: wrote $output"
