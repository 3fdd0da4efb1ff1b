# Low slice clock trunk
# Fault: a 20 um segment on M3 is added to the trunk net that leaves the slice's clock port.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
puts "Bad input: reading $input"
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

# Collect the clock nets from the clock port
set root [[$block findBTerm clk] getNet]
set queue [list $root]
set clock_nets {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CLKBUF|ICG|HB)} [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
}

# Step through the via stack between two routing levels
proc add_vias {encoder from to} {
    for {set level $from} {$level < $to} {incr level} {
        set via [[ord::get_db_tech] findVia VIA$level[expr {$level + 1}]]
        if {$via eq "NULL"} {
            puts "Bad input: no via from routing level $level"
            exit 1
        }
        $encoder addTechVia $via
    }
}

# Route the unrouted clock nets on M5 and M6
# The copied database has no detailed routing, so each clock net gets an M6 spine at its driver's
# height, an M5 drop to every pin and a via stack onto the pin. The wires are for this check only.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set routed 0
foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set level 1
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $level [$iterm isOutputSignal]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[$box getTechLayer] getRoutingLevel] 1]
        }
    }
    set spine_y [lindex [lsearch -inline -index 3 $pins 1] 1]
    if {$spine_y eq ""} {
        set spine_y [lindex $pins 0 1]
    }
    set xs [lmap pin $pins {lindex $pin 0}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m6 ROUTED
    $encoder addPoint [tcl::mathfunc::min {*}$xs] $spine_y
    $encoder addPoint [expr {[tcl::mathfunc::max {*}$xs] + 1}] $spine_y
    foreach pin $pins {
        lassign $pin x y level
        if {$level > 6} {
            puts "Bad input: pin of [$net getName] on routing level $level"
            exit 1
        }
        if {$level == 6} {
            $encoder newPath $m6 ROUTED
            $encoder addPoint $x $y
            $encoder addPoint $x $spine_y
            continue
        }
        set layer [$tech findRoutingLayer $level]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        add_vias $encoder $level 5
        if {$y != $spine_y} {
            $encoder addPoint $x $spine_y
        }
        add_vias $encoder 5 6
    }
    $encoder end
    incr routed
}
puts "Bad input: [llength $clock_nets] clock nets, $routed routed on M5 and M6"

# Add the M3 segment to the root net
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2 - 5 * $unit}]
set encoder [odb::dbWireEncoder]
$encoder append [$root getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - 20 * $unit}]
$encoder addPoint $x $y
add_vias $encoder 3 5
$encoder end
puts "Bad input: [$root getName] has 20 um on M3 below ([expr {$x / double($unit)}] [expr {$y / double($unit)}])"

write_db $output
puts "Bad input: wrote $output"
