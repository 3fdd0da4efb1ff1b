# Top clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the slice clock pins in slice order
set ::slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sf_slice"} continue
    $inst getName
}]]
if {[llength $::slices] != 8} {
    error "top clock: expected eight sf_slice instances, found [llength $::slices]"
}
set pins {}
foreach name $::slices {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}

# Set the trunk grid
# Grid points lie on the stack's centre line at each slice's clock pin, in the channel just above it, with
# the slice pitch as the unit in both directions.
set ::trunk_x [lindex $pins 0 0]
set ::trunk_y [expr {[lindex $pins 0 1] + 2 * $dbu}]
set ::trunk_pitch [expr {[lindex $pins 1 1] - [lindex $pins 0 1]}]
puts [format "Top clock: centre line at %.3f um, slice pitch %.3f um" \
    [expr {$::trunk_x / double($dbu)}] [expr {$::trunk_pitch / double($dbu)}]]

proc add_trunk_buffer {name master_name u v input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set x [expr {round($::trunk_x + $u * $::trunk_pitch - [$master getWidth] / 2)}]
    set y [expr {round($::trunk_y + $v * $::trunk_pitch)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# Take the clock loads off the port
set clock_net [[$block findBTerm clk] getNet]
set loads [lmap iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
foreach iterm $loads {
    $iterm disconnect
}

# Build the binary tree
# Each tree node is {name buffer u v children}, with u east of the centre line and v up the stack from
# slice 0's pin, in slice pitches. The root sits in the channel at mid-height, and every path from it to a
# slice pin runs one pitch to the second level, one and a half to the third and two to the pin, each long
# run broken by a repeater in the channel it crosses. A leaf names the slice whose pin it drives.
proc pair {level3 u v} {
    list $level3 BUFx16f_ASAP7_75t_L $u $v [list \
        [list ${level3}_south BUFx12_ASAP7_75t_L $u [expr {$v - 1}] [list [expr {$v - 2}]]] \
        [list ${level3}_north BUFx12_ASAP7_75t_L $u [expr {$v + 1}] [list [expr {$v + 2}]]]]
}
set tree [list clk_trunk_root BUFx16f_ASAP7_75t_L -0.5 3 [list \
    [list clk_trunk_east BUFx16f_ASAP7_75t_L 0.5 3 [list \
        [list clk_trunk_east_south BUFx12_ASAP7_75t_L 0.5 2 [list [pair clk_trunk_tap_2 0 2]]] \
        [list clk_trunk_east_north BUFx12_ASAP7_75t_L 0.5 4 [list [pair clk_trunk_tap_4 0 4]]]]] \
    [list clk_trunk_west BUFx16f_ASAP7_75t_L -0.5 4 [list \
        [list clk_trunk_west_south BUFx12_ASAP7_75t_L -0.5 3 [list [pair clk_trunk_tap_3 0 3]]] \
        [list clk_trunk_west_north BUFx12_ASAP7_75t_L -0.5 5 [list [pair clk_trunk_tap_5 0 5]]]]]]]

proc build {node input_net} {
    lassign $node name master u v children
    set net [add_trunk_buffer $name $master $u $v $input_net]
    foreach child $children {
        if {[llength $child] == 1} {
            set slice [[ord::get_db_block] findInst [lindex $::slices $child]]
            [$slice findITerm clk] connect $net
        } else {
            build $child $net
        }
    }
}
build $tree $clock_net

# Start the top's own branch
# The top's registers hang on a chain from the root with as many buffers as a slice path, placed in the
# west column at mid-height, and the tree builder fans it out to them.
set core [$block getCoreArea]
set column_u [expr {([$core xMin] + 12 * $dbu - $::trunk_x) / double($::trunk_pitch)}]
set net [[[$block findInst clk_trunk_root] findITerm Y] getNet]
foreach stage {1 2 3 4} {
    set net [add_trunk_buffer clk_trunk_registers_$stage BUFx12_ASAP7_75t_L $column_u 3 $net]
}
set register_net $net
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sf_slice"} continue
    $iterm connect $register_net
}
puts "Top clock: [llength $::slices] slice taps, [expr {[llength [$register_net getITerms]] - 1}] registers on the top's branch"

# Let the tree builder fan out the register branch and cfg_clk only
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list [$register_net getName] [[[$block findBTerm cfg_clk] getNet] getName]]]]
