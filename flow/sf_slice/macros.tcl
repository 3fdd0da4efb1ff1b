# Slice SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the SRAMs in macro order
# Macro m holds cores 2m and 2m+1, and a dictionary sort of the instance names follows that index.
set sram_names [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    $inst getName
}]]
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]

# Derive the columns
# The row fills the core's width, so the two channels share what the four macros leave.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel [expr {([$core dx] / double($dbu) - 4 * $sram_width) / 2}]
set columns [list $core_left \
    [expr {$core_left + $sram_width + $channel}] \
    [expr {$core_left + 2 * $sram_width + $channel}] \
    [expr {$core_left + 3 * $sram_width + 2 * $channel}]]
puts [format "Slice SRAM columns %s, channels %.3f um" [lmap x $columns {format %.3f $x}] $channel]

# Place the row on the south edge
# Macro 0 is mirrored so that its pins face east across channel A to macro 1. Macros 1 and 2 stand back
# to back, and macro 2 is mirrored to face macro 3 across channel B.
foreach name $sram_names x $columns orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
}
