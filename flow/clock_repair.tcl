# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_slew_limit 60.0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find a net's pin nearest a point
# A new load joins the net's wire at its nearest pin, so the distance to it is the wire that the load adds.
proc nearest_pin {net point} {
    set nearest ""
    foreach iterm [$net getITerms] {
        set there [center [[$iterm getInst] getBBox]]
        set gap [distance $there $point]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap {*}$there]
        }
    }
    return $nearest
}

proc reach {net point} {
    lindex [nearest_pin $net $point] 0
}

proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Keep the nets within reach
# A branch longer than the tree's clustering diameter breaks the clock slew limit once routed, so only
# nets that pass within that distance are tried, or the nearest few where none does.
set ::clock_reach_um 25.0
set ::clock_feed_um 70.0
set ::clock_feed_slew 45.0
proc within_reach {candidates} {
    set near [lmap candidate $candidates {
        if {[lindex $candidate 2] > $::clock_reach_um} continue
        set candidate
    }]
    if {[llength $near]} {
        return $near
    }
    lrange [lsort -real -index 2 $candidates] 0 2
}

proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Time the built tree
set_propagated_clock [all_clocks]

# Buffer each clock port at its pin
# The tree's root buffer sits at the centre of its sinks, and the wire to it from the pin would exceed the
# clock slew limit behind the port's driver.
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        set port_net [$bterm getNet]
        set buffer [odb::dbInst_create $block $root_master "[$bterm getName]_pin_buffer"]
        set net [odb::dbNet_create $block "[$bterm getName]_buffered"]
        $net setSigType CLOCK
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        place_near $buffer {*}[center [$bterm getBBox]]
        puts "Clock repair: [$bterm getName] buffered at its pin"
    }
}
estimate_parasitics -placement

# Collect the registers below a clock pin
proc registers_below {iterm} {
    set found {}
    set pending [list [[[$iterm getInst] findITerm [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                lappend found "[[$load getInst] getName]/CLK"
            } elseif {[string match BUFx* [$master getName]]} {
                lappend pending [[[$load getInst] findITerm Y] getNet]
            } elseif {[string match ICG* [$master getName]]} {
                lappend pending [[[$load getInst] findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    if {![llength $pins]} {
        return 0.0
    }
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Trim the balancing buffers
# The tree builder pads the free registers and the shallower gates with delay buffers to meet the deepest
# gate, and overshoots by up to three buffers. A delay buffer whose registers arrive more than half a
# buffer after the mean of all registers is taken out, one at a time, until none is.
set all_registers [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    format "%s/CLK" [$inst getName]
}]
set trimmed 0
set changed 1
while {$changed} {
    set changed 0
    set mean [mean_arrival $all_registers]
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set registers [registers_below [$inst findITerm A]]
        if {![llength $registers] || [mean_arrival $registers] < $mean + 10.0} continue
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach load [$output_net getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        incr trimmed
        set changed 1
        break
    }
}
puts [format "Clock repair: %d delay buffers taken out, registers at %.1f ps mean" $trimmed [mean_arrival $all_registers]]

# Collect the free tree
# The free tree is every clock net reached from a port through buffers alone. A macro hung on it is never
# behind a clock gate.
proc free_tree_drivers {} {
    set drivers {}
    set pending {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend pending [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend drivers $output
                lappend pending [$output getNet]
            }
        }
    }
    return $drivers
}

# Hang an SRAM clock buffer on a net
# A net that passes farther away than the clustering diameter feeds the buffer through a tap buffer at its
# nearest pin. Returns the tap, or nothing.
proc hang_sram_buffer {buffer net joint index} {
    lassign $joint distance joint_x joint_y
    if {$distance <= $::clock_reach_um} {
        [$buffer findITerm A] connect $net
        return ""
    }
    set block [ord::get_db_block]
    set tap [odb::dbInst_create $block [$buffer getMaster] "sram_clock_tap_$index"]
    set feed [odb::dbNet_create $block "sram_clock_feed_$index"]
    $feed setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $feed
    [$buffer findITerm A] connect $feed
    place_near $tap $joint_x $joint_y
    return $tap
}

# Unhang an SRAM clock buffer
# Takes the buffer off its net and removes the tap buffer that fed it, if any.
proc unhang_sram_buffer {buffer index} {
    set block [ord::get_db_block]
    [$buffer findITerm A] disconnect
    set tap [$block findInst "sram_clock_tap_$index"]
    if {$tap ne "NULL"} {
        set feed [[$tap findITerm Y] getNet]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $feed
    }
}

# Hang an SRAM clock buffer on the free-tree net that brings its macro nearest a target arrival
# The free-tree nets nearest by arrival are each tried in turn, and the buffer stays on the one whose timed
# arrival at the macro comes nearest the target. A net that passes farther away than the clustering
# diameter feeds the buffer through a tap buffer at its nearest pin, so that the long wire is a branch of
# its own and loads no register's net. Returns the arrival error and the distance.
proc aim_sram_buffer {inst_name buffer index target drivers} {
    set buffer_delay 40.0
    set tap_penalty 10.0
    set pin [[[ord::get_db_block] findInst $inst_name] findITerm clk]
    lassign [center [$pin getBBox]] pin_x pin_y

    # Rank the free-tree nets
    set candidates {}
    foreach driver $drivers {
        set arrival [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise]
        set joint [nearest_pin [$driver getNet] [list $pin_x $pin_y]]
        set buffers [expr {[lindex $joint 0] > $::clock_reach_um ? 2 : 1}]
        set cost [expr {abs($arrival + $buffers * $buffer_delay - $target) + min([lindex $joint 0], $::clock_reach_um)}]
        lappend candidates [list $driver $cost $joint]
    }
    if {![llength $candidates]} {
        error "clock repair: no free clock net found for $inst_name"
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 11]

    # Keep the tap's feed short
    # Routed feeds of up to about 70 um keep the buffer within the clock slew limit, and one of 129 um
    # breaks it, so nets within that reach are taken where any is.
    set near [lmap candidate $candidates {
        if {[lindex $candidate 2 0] > $::clock_feed_um} continue
        set candidate
    }]
    if {[llength $near]} {
        set candidates $near
    }

    # Try each ranked net
    # A net whose estimated slew at the buffer's input leaves no room for routing is taken only where no
    # other serves.
    set best ""
    foreach candidate $candidates {
        lassign $candidate driver cost joint
        set tap [hang_sram_buffer $buffer [$driver getNet] $joint $index]
        estimate_parasitics -placement
        set error [expr {[get_property [get_pins "$inst_name/clk"] arrival_max_rise] - $target}]
        set slew [get_property [get_pins "[$buffer getName]/A"] slew_max]
        set score [expr {abs($error) + ($tap eq "" ? 0.0 : $tap_penalty) + ($slew > $::clock_feed_slew ? 1000.0 : 0.0)}]
        if {$best eq "" || $score < $best_score} {
            set best $driver
            set best_score $score
            set best_error $error
            set best_joint $joint
        }
        unhang_sram_buffer $buffer $index
    }

    # Connect the best
    hang_sram_buffer $buffer [$best getNet] $best_joint $index
    estimate_parasitics -placement
    return [list $best_error [lindex $best_joint 0] [[$best getNet] getName]]
}

# Worst setup slack through a set of pins, or nothing where no path is timed
proc worst_setup_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[catch {expr {abs($slack) > 1e6}} unconstrained] || $unconstrained} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Hang the held SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its pin, first aimed at the flops' mean arrival. The macro's
# read paths start at its clock and its address and write paths end there, and which side is short differs
# from macro to macro, so that one macro's reads can miss setup while its inputs have slack to spare. Each
# macro is therefore aimed again, at the mean plus half the difference between its read and its input
# slack, which makes the two equal. The shift is held within 50 ps, which leaves over 20 ps of the macro
# inputs' hold slack of about 74 ps.
if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
    set flop_arrivals [lmap inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
    }]
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set sram_shift_limit 50.0
    set drivers [free_tree_drivers]

    # Aim each macro at the mean
    set index 0
    set sram_buffers {}
    foreach record $::sram_clock_pins {
        lassign $record inst_name
        set inst [$block findInst $inst_name]
        set pin [$inst findITerm clk]
        lassign [center [$pin getBBox]] pin_x pin_y

        # Place the buffer in the channel beside the pin
        set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
        set net [odb::dbNet_create $block "sram_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set box [$inst getBBox]
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set x [expr {[$box xMin] - 2 * $dbu - [$sram_master getWidth]}]
        } else {
            set x [expr {[$box xMax] + 2 * $dbu}]
        }
        place_near $buffer $x $pin_y
        aim_sram_buffer $inst_name $buffer $index $mean $drivers
        lappend sram_buffers [list $inst_name $buffer $index]
        incr index
    }

    # Aim each macro again to balance its read and input slack
    foreach record $sram_buffers {
        lassign $record inst_name buffer index
        set read_slack [worst_setup_slack [get_pins $inst_name/rd_out*]]
        set input_slack [worst_setup_slack [get_pins "$inst_name/addr_in* $inst_name/wd_in* $inst_name/we_in $inst_name/ce_in"]]
        set shift 0.0
        if {$read_slack ne "" && $input_slack ne ""} {
            set shift [expr {max(-$sram_shift_limit, min($sram_shift_limit, ($read_slack - $input_slack) / 2.0))}]
        }
        unhang_sram_buffer $buffer $index
        lassign [aim_sram_buffer $inst_name $buffer $index [expr {$mean + $shift}] $drivers] error distance net_name
        puts [format "Clock repair: %s clk from %s, %.1f um away%s, aimed %+.1f ps from the flops' mean (read slack %s ps, input slack %s ps), %+.1f ps off the aim" \
            $inst_name $net_name $distance [expr {$distance > $::clock_reach_um ? " through a tap" : ""}] $shift \
            [expr {$read_slack eq "" ? "none" : [format %.1f $read_slack]}] \
            [expr {$input_slack eq "" ? "none" : [format %.1f $input_slack]}] $error]
    }
    unset ::sram_clock_pins
}

# Find the clock gate or port above a buffer
# A buffer chain that starts at a port is named by the port's net, so that leaves of different clocks are
# never mixed.
proc gate_above {inst} {
    while {[string match BUFx* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq ""} {
            return "port [$net getName]"
        }
        set inst [$driver getInst]
    }
    return [$inst getName]
}

# Read the loads of a net and their worst slew
proc load_pins {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

proc load_slew {pins} {
    tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]
}

# Move stray registers
# The tree builder now and then leaves a few registers on a leaf buffer far from them, whose wire breaks the
# clock slew limit once routed. Such a register moves to the nearest leaf under the same gate within 15 um.
# Where there is none, the strays of one leaf get a leaf buffer of their own beside them, fed from the net
# under the same gate whose arrival and distance match the old leaf's input best.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers [lmap iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {![llength $registers]} continue
    lappend leaves [list $inst $registers [gate_above $inst]]
}
set moved 0
set added 0
foreach leaf $leaves {
    lassign $leaf inst registers gate
    set here [center [$inst getBBox]]
    set strays {}
    foreach iterm $registers {
        set there [center [[$iterm getInst] getBBox]]
        if {[distance $here $there] <= 40.0} continue
        set nearest ""
        foreach other $leaves {
            lassign $other other_inst other_registers other_gate
            if {$other_inst eq $inst || $other_gate ne $gate} continue
            set gap [distance [center [$other_inst getBBox]] $there]
            if {$gap <= 15.0 && ($nearest eq "" || $gap < $nearest_gap)} {
                set nearest $other_inst
                set nearest_gap $gap
            }
        }
        if {$nearest ne ""} {
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
            incr moved
        } else {
            lappend strays $iterm
        }
    }
    if {![llength $strays]} continue

    # Give the strays a leaf of their own
    set x_sum 0
    set y_sum 0
    foreach iterm $strays {
        lassign [center [[$iterm getInst] getBBox]] x y
        incr x_sum $x
        incr y_sum $y
    }
    set spot [list [expr {$x_sum / [llength $strays]}] [expr {$y_sum / [llength $strays]}]]
    set target [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
    set feeds {}
    foreach other $leaves {
        lassign $other other_inst other_registers other_gate
        if {$other_gate ne $gate} continue
        set feed [[$other_inst findITerm A] getNet]
        set driver [net_driver $feed]
        if {$driver eq ""} continue
        set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        set distance [reach $feed $spot]
        lappend feeds [list $feed [expr {abs($arrival - $target) + 0.5 * $distance}] $distance]
    }
    set buffer [odb::dbInst_create $block $leaf_master "clock_stray_buffer_$added"]
    set net [odb::dbNet_create $block "clock_stray_$added"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $strays {
        $iterm disconnect
        $iterm connect $net
    }
    place_near $buffer {*}$spot

    # Feed it from the best net that keeps its input slew low
    # The nearest feed can break the slew budget at the new buffer once routed, as a loaded trunk net does,
    # so the best few are timed and the first within the budget is kept.
    set best ""
    foreach feed [lrange [lsort -real -index 1 [within_reach $feeds]] 0 5] {
        [$buffer findITerm A] connect [lindex $feed 0]
        estimate_parasitics -placement
        set slew [get_property [get_pins "[$buffer getName]/A"] slew_max]
        [$buffer findITerm A] disconnect
        if {$best eq "" || $slew < $best_slew} {
            set best [lindex $feed 0]
            set best_slew $slew
        }
        if {$slew <= $::clock_feed_slew} break
    }
    # Move the leaf towards its feed while the feed's wire is too long
    # Where no feed keeps the input within the budget, as for registers far from the trunk at the slice's
    # edge, the leaf moves part of the way from its registers to the feed's nearest pin, so that it splits
    # the distance between its input wire and its output wire. The position with the lowest slew on either
    # side is kept.
    set feed_point [lrange [nearest_pin $best $spot] 1 2]
    [$buffer findITerm A] connect $best
    set placed $spot
    if {$best_slew > $::clock_feed_slew} {
        set best_worst [tcl::mathfunc::max $best_slew [load_slew [load_pins $net]]]
        foreach fraction {0.25 0.4 0.5 0.6} {
            set trial [list [expr {round([lindex $spot 0] + $fraction * ([lindex $feed_point 0] - [lindex $spot 0]))}] \
                [expr {round([lindex $spot 1] + $fraction * ([lindex $feed_point 1] - [lindex $spot 1]))}]]
            place_near $buffer {*}$trial
            estimate_parasitics -placement
            set in_slew [get_property [get_pins "[$buffer getName]/A"] slew_max]
            set worst [tcl::mathfunc::max $in_slew [load_slew [load_pins $net]]]
            puts [format "Clock repair: new leaf %.2f of the way to its feed reads %.1f ps at its input, %.1f ps worst" \
                $fraction $in_slew $worst]
            if {$worst < $best_worst} {
                set best_worst $worst
                set best_slew $in_slew
                set placed $trial
            }
        }
        place_near $buffer {*}$placed
    }
    puts [format "Clock repair: %d registers of %s on a new leaf fed from %s, %.1f um away, %.1f ps at its input" \
        [llength $strays] [$inst getName] [$best getName] [distance $placed $feed_point] $best_slew]
    incr added
}

# Take out the leaves that the moves emptied
# A leaf or tap buffer whose only register moved to another leaf drives nothing and is taken out.
set emptied 0
foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    puts "Clock repair: [$inst getName] drives no load after the moves and is taken out"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr emptied
}
if {$added} {
    detailed_placement
}
estimate_parasitics -placement
puts "Clock repair: $moved stray registers moved to a near leaf, $added leaf buffers added, $emptied emptied leaves taken out"

# Read the constraints against the finished tree
# Port budgets count from the mean arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Size the clock gates
# A gate whose loads see more than the limit less a margin for routing at the slow corner moves up a size.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sized 0
foreach inst [$block getInsts] {
    set size [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    set pins [load_pins [[$inst findITerm GCLK] getNet]]
    while {[load_slew $pins] > 0.8 * $::clock_slew_limit && $size < [llength $gate_sizes] - 1} {
        incr size
        replace_cell [get_cells [$inst getName]] [lindex $gate_sizes $size]
        estimate_parasitics -placement
        incr sized
    }
}
puts "Clock repair: $sized clock gate sizes changed"

# Size the clock buffers
# The tree builder sizes its buffers for the wire it estimates, and a few leaf nets come out within a few
# picoseconds of the limit before routing. Such a buffer moves up a size, and the last size stays.
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sized 0
foreach inst [$block getInsts] {
    set size [lsearch -exact $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf_* [$inst getName]])} continue
    set pins [load_pins $net]
    while {[load_slew $pins] > 0.8 * $::clock_slew_limit && $size < [llength $buffer_sizes] - 1} {
        incr size
        replace_cell [get_cells [$inst getName]] [lindex $buffer_sizes $size]
        estimate_parasitics -placement
        incr sized
    }
}
puts "Clock repair: $sized clock buffer sizes changed"

# Report the tree before repair
proc report_tree {} {
    set flops {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macros [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
        }
    }
    puts [format "Clock repair: flops from %.1f to %.1f ps, mean %.1f ps, macros from %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
        [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
}
report_tree

# Repair setup and hold at both corners
# Setup repair stops after a bounded number of passes, since it stalls on paths that only a logic change
# can close, and hold repair must still follow it.
repair_timing_helper -max_passes $::env(CTS_REPAIR_PASSES)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_tree
foreach scene {slow fast} {
    puts [format "Clock repair at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
