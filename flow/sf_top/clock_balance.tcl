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
set slice_pins [lmap name $::slices {format "%s/clk" $name}]
set register_pins {}
set pending [list [[[$block findInst clk_trunk_registers_4] findITerm Y] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend register_pins "[$inst getName]/CLK"
        } elseif {[string match BUFx* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
set target [expr {[mean_arrival $slice_pins] + $slice_insertion}]

# Lengthen the register branch
# Buffers go in at the head of the branch, beside its first stage, until the top's registers reach the
# slices' mean arrival.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set first [$block findInst clk_trunk_registers_1]
set added 0
while {[mean_arrival $register_pins] < $target - 10.0 && $added < 16} {
    set input [$first findITerm A]
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $master "clk_trunk_delay_$added"]
    set net [odb::dbNet_create $block "clk_trunk_delay_${added}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    lassign [$first getLocation] x y
    $buffer setLocation $x [expr {$y + ($added + 1) * [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
}
puts [format "Top clock: %d delay buffers, registers at %.1f ps against %.1f ps (slice pins %.1f ps plus %.1f ps)" \
    $added [mean_arrival $register_pins] $target [mean_arrival $slice_pins] $slice_insertion]

source $::env(PROJECT_ROOT)/flow/clock_repair.tcl
