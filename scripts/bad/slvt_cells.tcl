# SLVT slice cells
# Fault: every LVT standard cell of the slice is swapped for its SLVT twin.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
puts "Bad input: reading $input"
read_db $input
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# Swap each LVT master for the SLVT one
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    if {[$inst swapMaster $master]} {
        incr swapped
    }
}
puts "Bad input: $swapped cells swapped to SLVT"
if {!$swapped} {
    puts "Bad input: no cell was swapped"
    exit 1
}

write_db $output
puts "Bad input: wrote $output"
