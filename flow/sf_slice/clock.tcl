# Slice clock tree preparation

# Take the SRAM clock pins off the tree
# The tree builder would put the four macros on a tree of their own, clocked well ahead of the flops.
# Their pins are hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "slice clock: [$inst getName] has no connected clk pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Slice clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

# Split the large clock gates
# A gate that clocks more than 150 registers is copied, one copy for each band of about 100 registers
# across the slice's width, so that each copy's tree is a level shallower and the tree builder needs fewer
# delay buffers to balance the other gates against it. Every copy shares the gate's clock and enables.
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        list $iterm $x $y
    }]
    if {[llength $sinks] <= 150} continue
    set bands [expr {int(ceil([llength $sinks] / 100.0))}]
    set sinks [lsort -integer -index 1 $sinks]
    for {set band 1} {$band < $bands} {incr band} {
        set first [expr {$band * [llength $sinks] / $bands}]
        set last [expr {($band + 1) * [llength $sinks] / $bands - 1}]
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$band"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy_$band"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set x_sum 0
        set y_sum 0
        foreach sink [lrange $sinks $first $last] {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        set count [expr {$last - $first + 1}]
        $copy setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
detailed_placement
puts "Slice clock: $copies clock gate copies added"
