# Top clock trunk

set block [ord::get_db_block]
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
# Grid points are given in slice pitches, east of the centre line and up the stack from slice 0's
# clock pin. A whole number of pitches up is the channel just above that slice's pin.
set ::trunk_x [lindex $pins 0 0]
set ::trunk_y [lindex $pins 0 1]
set ::trunk_pitch [expr {[lindex $pins 1 1] - [lindex $pins 0 1]}]
puts [format "Top clock: centre line at %.3f um, slice pitch %.3f um" \
    [expr {$::trunk_x / double($dbu)}] [expr {$::trunk_pitch / double($dbu)}]]

# Add a trunk buffer at a grid point
# A buffer on side 1 stands just east of its partner on side 0, at the same grid point.
proc add_trunk_buffer {name master_name u v input_net {side 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net

    # Put it on the lowest row at or above the grid point that reaches it, inside the row's ends
    set x [expr {$::trunk_x + $u * $::trunk_pitch - [$master getWidth] / 2 + $side * [$master getWidth]}]
    set y [expr {$::trunk_y + $v * $::trunk_pitch}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y || $x + [$master getWidth] <= [$box xMin] || $x >= [$box xMax]} continue
        if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} {
            set best $row
        }
    }
    set site_width [[$best getSite] getWidth]
    set row_box [$best getBBox]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - [$master getWidth])}]
    set x [expr {[$row_box xMin] + $site_width * round(($x - [$row_box xMin]) / double($site_width))}]
    $inst setLocation $x [[$best getBBox] yMin]
    $inst setOrient [$best getOrient]
    $inst setPlacementStatus PLACED
    return $net
}

# Add a run of the trunk up or down the west column
# A run outside the slices may be laid on any layer, so it is cut into equal pieces of at most
# ::trunk_run_limit um by repeaters named after its end buffer. The end buffer stands at to_v and its net
# is returned.
proc add_trunk_run {name master_name u from_v to_v input_net {side 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {abs($to_v - $from_v) * $::trunk_pitch / double($dbu)}]
    set pieces [expr {max(1, int(ceil($length / $::trunk_run_limit)))}]
    set net $input_net
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set v [expr {$from_v + ($to_v - $from_v) * $piece / double($pieces)}]
        set net [add_trunk_buffer ${name}_run_$piece $master_name $u $v $net $side]
    }
    return [add_trunk_buffer $name $master_name $u $to_v $net $side]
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

# Build the slice trunk
# Two roots sit at the west edge of the column halfway up the stack of pins, one for the even and one for
# the odd slices. Each drives a lead buffer straight down or up the column to the middle channel of its
# half, and the lead drives that half's first buffers in the channel. From there each level goes one
# pitch north and one pitch south, so every path from the port runs three and a half pitches up or down
# the stack and one pitch and a fifth east. Every long wire has one driver and ends at a pair of buffers
# side by side, so that a fork costs two buffer inputs and no second wire. The last buffer of each path
# sits on its slice's clock pin, so that the net into the slice is only a pin-access stub.
# Wire lengths follow from where the route may lay a wire. A slice blocks M1 to M6, so a run across a
# slice can only be on M7, the layer that the longest runs (the feeds, up to 1.4 pitches) were sized on.
# In the west column and the channels the route may use any layer from M2 to M7, and the two roots' wires
# there, each 1.1 pitches to a pair of buffers, were over the 60 ps clock slew limit at the slow corner
# when the route laid part of them on M5. So every run there is kept to at most ::trunk_run_limit um: the
# root's run along the column (half a pitch), the lead's run east along the channel (0.635 pitches) and
# each run of the register spine below. Such a run, with a pair of buffers at its end, stays within the
# limit at the slow corner even when laid wholly on M4 or M5.
# The roots stand at the column's west edge because, with the roots 17 um further east, the router took
# their wires round by that edge all the same, where M7 was free.
set ::trunk_run_limit 62.0
set root_u [expr {([[$block getCoreArea] xMin] + $dbu / 2 - $::trunk_x) / double($::trunk_pitch)}]
set half_u [expr {$root_u + 0.635}]
set branch_u [expr {$half_u + 0.1}]
set feed_u [expr {$branch_u + 0.05}]
set half_v [dict create even 3 odd 4]
set trunk_nets [dict create]
foreach half {even odd} side {0 1} {
    set root_net [add_trunk_buffer clk_trunk_root_$half BUFx24_ASAP7_75t_L $root_u 3.5 $clock_net $side]
    dict set trunk_nets root_$half [add_trunk_run clk_trunk_lead_$half BUFx24_ASAP7_75t_L $root_u 3.5 \
        [dict get $half_v $half] $root_net $side]
}

# Feed each slice from a branch two channels away
# Slices 0 to 3 are fed from the channel above their pin and slices 4 to 7 from the channel below.
foreach slice {0 1 2 3 4 5 6 7} {
    set half [expr {$slice % 2 ? "odd" : "even"}]
    if {$slice < 4} {
        set branch [expr {2 + $slice % 2}]
        set feed [expr {$slice + 1}]
    } else {
        set branch [expr {4 + $slice % 2}]
        set feed [expr {$slice - 1}]
    }
    set half_side [expr {$branch < [dict get $half_v $half] ? "south" : "north"}]
    set branch_side [expr {$feed < $branch ? "south" : "north"}]

    # Add the half and branch buffers on first use
    set half_name ${half}_$half_side
    if {![dict exists $trunk_nets $half_name]} {
        dict set trunk_nets $half_name [add_trunk_buffer clk_trunk_$half_name BUFx12f_ASAP7_75t_L $half_u \
            [dict get $half_v $half] [dict get $trunk_nets root_$half] [expr {$half_side eq "north"}]]
    }
    set branch_name branch_${branch}_$branch_side
    if {![dict exists $trunk_nets $branch_name]} {
        dict set trunk_nets $branch_name [add_trunk_buffer clk_trunk_$branch_name BUFx12f_ASAP7_75t_L $branch_u \
            $branch [dict get $trunk_nets $half_name] [expr {$branch_side eq "north"}]]
    }

    set feed_net [add_trunk_buffer clk_trunk_feed_$slice BUFx16f_ASAP7_75t_L $feed_u $feed \
        [dict get $trunk_nets $branch_name] [expr {$slice < 4 ? 0 : 1}]]
    set pin_net [add_trunk_buffer clk_trunk_pin_$slice BUFx2_ASAP7_75t_L 0 $slice $feed_net 0]
    [[$block findInst [lindex $::slices $slice]] findITerm clk] connect $pin_net
}

# Collect the top's own registers
set registers [lmap iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "sf_slice"} continue
    set iterm
}]
set heights [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]]
set register_low [lindex $heights 0]
set register_high [lindex $heights end]

# Build the register spine
# The registers are split by height among eight taps, one at the middle of each eighth of their span.
# The span reaches the registers that drive the end slices' control pins, so some taps hold only a few
# registers and get a shallow tree, which the balance step makes up for.
# A balanced spine along the column's west edge, where M7 is free, reaches every tap through the same
# length of wire. It runs two eighths north and south from the middle, with a repeater after the first,
# then one eighth, then half an eighth. Each run longer than ::trunk_run_limit gets repeaters. The branch
# hangs on the port beside the slice trunk's roots, and its delay to the slices' registers is added after
# the tree is built.
set register_u [expr {([[$block getCoreArea] xMin] + $dbu - $::trunk_x) / double($::trunk_pitch)}]
set eighth [expr {($register_high - $register_low) / 8.0 / $::trunk_pitch}]
set middle [expr {($register_low + $register_high) / 2.0 / $::trunk_pitch - $::trunk_y / double($::trunk_pitch)}]
set port_v [expr {([[[$block findBTerm clk] getBBox] yMin] - $::trunk_y) / double($::trunk_pitch)}]
set register_master BUFx16f_ASAP7_75t_L
set head_net [add_trunk_buffer clk_registers_head $register_master $register_u $port_v $clock_net]
set spine_net [add_trunk_run clk_registers_spine $register_master $register_u $port_v $middle $head_net]
set tap_nets {}
foreach side {south north} sign {-1 1} {
    set repeat_net [add_trunk_run clk_registers_${side}_1 $register_master $register_u $middle \
        [expr {$middle + $sign * $eighth}] $spine_net]
    set far_net [add_trunk_run clk_registers_${side}_2 $register_master $register_u \
        [expr {$middle + $sign * $eighth}] [expr {$middle + $sign * 2 * $eighth}] $repeat_net]
    foreach step {-1 1} {
        set span_v [expr {$middle + $sign * 2 * $eighth + $step * $eighth}]
        set span_net [add_trunk_run clk_registers_${side}_span_[expr {$step > 0 ? "up" : "down"}] \
            $register_master $register_u [expr {$middle + $sign * 2 * $eighth}] $span_v $far_net]
        foreach half {-0.5 0.5} {
            set tap_v [expr {$span_v + $half * $eighth}]
            set tap [expr {int(round(($tap_v - ($register_low - $::trunk_y) / double($::trunk_pitch)) / $eighth - 0.5))}]
            dict set tap_nets $tap [add_trunk_buffer clk_registers_tap_$tap $register_master $register_u $tap_v $span_net]
        }
    }
}

# Hang each register on its tap
foreach iterm $registers {
    set y [lindex [[$iterm getInst] getLocation] 1]
    set tap [expr {max(0, min(7, int(($y - $register_low) / ($eighth * $::trunk_pitch))))}]
    $iterm connect [dict get $tap_nets $tap]
}
puts [format "Top clock: %d slice pins on the trunk, %d registers on eight taps from %.1f to %.1f um" \
    [llength $::slices] [llength $registers] [expr {$register_low / double($dbu)}] [expr {$register_high / double($dbu)}]]

# Let the tree builder fan out the register taps and cfg_clk only
set tree_nets [lmap tap [lsort -integer [dict keys $tap_nets]] {[dict get $tap_nets $tap] getName}]
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
