# Top register branch balance

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the target arrival
# A slice's registers see its pin's arrival plus the slice's own mean insertion, which the slice's final
# report records.
set record [open $::env(SLICE_CLOCK_INSERTION_FILE)]
set slice_insertion [string trim [read $record]]
close $record

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend found "[$inst getName]/CLK"
            } elseif {[string match BUFx* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Put a buffer in front of a cell's clock input
# The new buffer stands the given number of rows above the cell, or below it near the core's top edge.
proc insert_before {inst pin master name rows} {
    set block [ord::get_db_block]
    set input [$inst findITerm $pin]
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    set step [expr {$rows * [$master getHeight]}]
    if {$y + $step + [$master getHeight] > [[$block getCoreArea] yMax]} {
        set step [expr {-$step}]
    }
    $buffer setLocation $x [expr {$y + $step}]
    $buffer setOrient [expr {($rows % 2) == ([$inst getOrient] eq "R0") ? "MX" : "R0"}]
    $buffer setPlacementStatus PLACED
}

set slice_pins [lmap name $::slices {format "%s/clk" $name}]
# Order the taps by name
# Sorting the instance handles themselves ordered the taps by memory address, so the top's tree came out
# different from run to run at one thread count.
set taps [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match clk_registers_tap_* [$inst getName]]} continue
    $inst getName
}]] {$block findInst $name}]
set tap_registers [dict create]
foreach tap $taps {
    dict set tap_registers [$tap getName] [registers_below [[$tap findITerm Y] getNet]]
}
set register_pins [concat {*}[dict values $tap_registers]]

# Correct the estimate
# The placement estimate reads the trunk's long wires slower than extraction of the routed top does, and the
# register branch, whose length is mostly buffers, nearly as extraction does. Aimed at the estimate's
# slice registers, the top's registers land about 29 ps after the slices' registers in flat timing at SS,
# which costs setup on paths from the top's registers into the slices. The target is therefore 29 ps
# before the estimate's slice registers.
set estimate_correction 29.0
set target [expr {[mean_arrival $slice_pins] + $slice_insertion - $estimate_correction}]

# Match the taps
# The tree builder gives each tap a tree of its own, and a tap with more registers gets more levels.
# Each earlier tap gets small buffers at its input until its registers are within half a buffer of the
# latest tap's.
set step_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set means [dict create]
dict for {name pins} $tap_registers {
    if {[llength $pins]} {
        dict set means $name [mean_arrival $pins]
    }
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set tap_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set matched 0
dict for {name mean} $means {
    set pins [dict get $tap_registers $name]
    set step 25.0
    set rows 0
    while {$latest - $mean > $step / 2 && $rows < 8} {
        incr rows
        insert_before [$block findInst $name] A $step_master clk_registers_match_$matched $rows
        incr matched
        estimate_parasitics -placement
        set step [expr {[mean_arrival $pins] - $mean}]
        set mean [mean_arrival $pins]
    }

    # Size the tap for the remainder
    # A smaller tap buffer is slower by a few picoseconds. The size whose registers come nearest the
    # latest tap is kept, as long as its loads stay within the clock slew limit less a margin for routing.
    set tap [get_cells $name]
    set best [get_property $tap ref_name]
    set best_error [expr {abs($latest - $mean)}]
    foreach size $tap_sizes {
        replace_cell $tap $size
        estimate_parasitics -placement
        set error [expr {abs($latest - [mean_arrival $pins])}]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
        set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$error < $best_error && $slew < 0.8 * 60.0} {
            set best $size
            set best_error $error
        }
    }
    replace_cell $tap $best
    estimate_parasitics -placement
    puts [format "Top clock: %s, %d registers at %.1f ps after %d buffers, tap %s" $name [llength $pins] \
        [mean_arrival $pins] $rows $best]
}

# Delay early registers
# The tree builder hangs a register far from every cluster on an inner buffer of its tap's tree, where it
# sees the clock about two buffers early. Such a register gets small buffers of its own in front of its
# clock pin until it is within one buffer of its tap's mean.
set delayed 0
dict for {name pins} $tap_registers {
    if {![llength $pins]} continue
    set mean [mean_arrival $pins]
    foreach pin $pins {
        set rows 0
        while {[get_property [get_pins $pin] arrival_max_rise] < $mean - 20.0 && $rows < 4} {
            incr rows
            insert_before [$block findInst [file dirname $pin]] CLK $step_master clk_registers_early_$delayed $rows
            incr delayed
            estimate_parasitics -placement
        }
    }
}
puts "Top clock: $delayed buffers in front of early registers"

# Lengthen the register branch
# Buffers go in after the branch's head until the top's registers are within half a buffer (about 25 ps
# each) of the target.
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set spine [$block findInst clk_registers_spine]
set added 0
while {[mean_arrival $register_pins] < $target - 12.5 && $added < 16} {
    incr added
    insert_before $spine A $delay_master clk_registers_delay_$added $added
    estimate_parasitics -placement
}
puts [format "Top clock: %d tap buffers, %d delay buffers, registers at %.1f ps against %.1f ps (slice pins %.1f ps plus %.1f ps less %.1f ps)" \
    $matched $added [mean_arrival $register_pins] $target [mean_arrival $slice_pins] $slice_insertion $estimate_correction]

source $::env(PROJECT_ROOT)/flow/clock_repair.tcl
