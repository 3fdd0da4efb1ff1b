# Clock trunk route
#
# Routes the clock trunk alone on its own layers between the global and the detailed route, in a session of
# its own, and writes 5_1_grt_trunk.odb for the main detailed route. The global router gives its clock
# layer range only to nets that it takes for non-leaf clocks, and even so it can lay trunk nets along M4
# where the M6 straps take a whole row of its grid, which the detailed router keeps. Here the trunk nets,
# taken by the trunk layer check's own rule, get guides on the trunk layers with a stack at each pin, every
# layer below the trunk layers is blocked outside a window round each trunk pin, and the detailed router
# routes those nets alone. The obstructions are then taken away and the trunk nets' guides cleared, so that
# the main route, which reads this database in a new session, keeps the trunk wires as they are. The main
# route cannot share this session, since the router keeps the obstructions that it read first.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/scripts/check_common.tcl
set start [clock seconds]

# A level whose layout settings set TRUNK_ROUTE to 0 passes its global route on unchanged, and its
# detailed route then routes the trunk with the signals.
if {!$::env(TRUNK_ROUTE)} {
    puts "Trunk route: off for $::env(DESIGN_NAME), the global route is passed on unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_trunk.odb
    exit
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set permitted [dict get $::clock_trunk_layers $::env(DESIGN_NAME)]
set lowest [[$tech findLayer [lindex $permitted 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $permitted end]] getRoutingLevel]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
# The window leaves room for the stack from the pin to the lowest trunk layer and little more, since the
# check allows only a pin-access stub of 2 um of wire below the trunk layers. Windows of 0.2 and 0.3 um
# are too narrow, and the router then keeps markers for many passes.
set window [expr {round(0.5 * $unit)}]
set gap [expr {round(0.05 * $unit)}]
puts "Trunk route: $::env(DESIGN_NAME) on [join $permitted -], layers\
    [[$tech findRoutingLayer $bottom] getName] to [[$tech findRoutingLayer [expr {$lowest - 1}]] getName]\
    blocked outside [expr {$window / double($unit)}] um round each trunk pin"

# Take the trunk
set trunk [clock_trunk_nets $block]
if {![llength $trunk]} {
    error "trunk route: no trunk net found"
}
set trunk_names [dict create]
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}
puts "Trunk route: [llength $trunk] trunk nets of $::clock_net_count clock nets"

# Set the other nets' guides aside
# Nets without guides are not routed, so the other nets' guides are recorded and cleared for the trunk
# route and laid again after it. The trunk's own global routes are kept too, for a trunk net that this
# route leaves to the main route.
proc saved_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}
proc lay_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via box congested jumper term
        set made [odb::dbGuide_create $net $layer $via $box $congested]
        $made setIsJumper $jumper
        $made setIsConnectedToTerm $term
    }
}
set saved {}
set saved_count 0
set trunk_guides [dict create]
foreach net [$block getNets] {
    if {[dict exists $trunk_names [$net getName]]} {
        dict set trunk_guides [$net getName] [saved_guides $net]
        continue
    }
    set guides [saved_guides $net]
    if {[llength $guides]} {
        lappend saved $net $guides
        incr saved_count [llength $guides]
        $net clearGuides
    }
}
puts "Trunk route: [expr {[llength $saved] / 2}] other nets' $saved_count guides set aside"

# Find the global-route cell round a point
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
proc cell_span {lines value} {
    set low [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        if {$line > $value} {
            return [list $low $line]
        }
        set low $line
    }
    return [list [lindex $lines end-1] [lindex $lines end]]
}

# List a net's pins as {lowest routing level, x1 y1 x2 y2, {net, cell or port}}
proc trunk_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set level 99
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    set level [expr {min($level, [$layer getRoutingLevel])}]
                }
            }
        }
        set box [$iterm getBBox]
        lappend pins [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [list [$net getName] [[$iterm getInst] getName]]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [list [$net getName] [$bterm getName]]]
            }
        }
    }
    return $pins
}

# Open a window round each trunk pin
# Where two windows of one net would meet, each is cut back short of the line halfway between the two
# pins, on the side where they lie furthest apart, so that an obstruction stands between them. Met
# windows let the router join neighbouring pins of one net below the trunk layers, as at the clock gates
# that a leaf buffer drives. The windows of different nets are left whole, since cutting every pair, or
# also the input and output of one cell, leaves windows too narrow for a via stack and the router does not
# clear its markers. Where a leaf buffer sits among the gates that it drives, its input's window, which
# belongs to the net above, still joins two windows of the net below.
proc pin_windows {pins window gap die} {
    set boxes {}
    foreach pin $pins {
        lassign $pin level px1 py1 px2 py2
        lappend boxes [list [expr {$px1 - $window}] [expr {$py1 - $window}] [expr {$px2 + $window}] [expr {$py2 + $window}]]
    }
    set count [llength $pins]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
            lassign [lindex $boxes $j] bx1 by1 bx2 by2
            if {$ax1 >= $bx2 + 2 * $gap || $bx1 >= $ax2 + 2 * $gap || $ay1 >= $by2 + 2 * $gap || $by1 >= $ay2 + 2 * $gap} continue
            if {[lindex $pins $i 5 0] ne [lindex $pins $j 5 0]} continue
            lassign [lrange [lindex $pins $i] 1 4] pax1 pay1 pax2 pay2
            lassign [lrange [lindex $pins $j] 1 4] pbx1 pby1 pbx2 pby2
            set dx [expr {max($pbx1 - $pax2, $pax1 - $pbx2)}]
            set dy [expr {max($pby1 - $pay2, $pay1 - $pby2)}]
            if {$dx >= $dy} {
                if {$pax2 <= $pbx1} {
                    set middle [expr {($pax2 + $pbx1) / 2}]
                    set ax2 [expr {min($ax2, max($pax2, $middle - $gap))}]
                    set bx1 [expr {max($bx1, min($pbx1, $middle + $gap))}]
                } else {
                    set middle [expr {($pbx2 + $pax1) / 2}]
                    set bx2 [expr {min($bx2, max($pbx2, $middle - $gap))}]
                    set ax1 [expr {max($ax1, min($pax1, $middle + $gap))}]
                }
            } else {
                if {$pay2 <= $pby1} {
                    set middle [expr {($pay2 + $pby1) / 2}]
                    set ay2 [expr {min($ay2, max($pay2, $middle - $gap))}]
                    set by1 [expr {max($by1, min($pby1, $middle + $gap))}]
                } else {
                    set middle [expr {($pby2 + $pay1) / 2}]
                    set by2 [expr {min($by2, max($pby2, $middle - $gap))}]
                    set ay1 [expr {max($ay1, min($pay1, $middle + $gap))}]
                }
            }
            lset boxes $i [list $ax1 $ay1 $ax2 $ay2]
            lset boxes $j [list $bx1 $by1 $bx2 $by2]
        }
    }
    lmap box $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]
    }
}

# Lay the trunk guides
# Each trunk net gets a guide over its pins' whole extent on every trunk layer, and each pin a stack of
# one global-route cell from its own layer up through the trunk layers. Guides that follow the global
# route's path lifted onto the trunk layers leave more wire below them.
set all_pins {}
set guide_count 0
foreach net $trunk {
    $net clearGuides
    set pins [trunk_pins $net]
    set boxes [dict create]
    set x1 [$die xMax]; set y1 [$die yMax]; set x2 [$die xMin]; set y2 [$die yMin]
    foreach pin $pins {
        lassign $pin level px1 py1 px2 py2
        lassign [cell_span $grid_x [expr {($px1 + $px2) / 2}]] cx1 cx2
        lassign [cell_span $grid_y [expr {($py1 + $py2) / 2}]] cy1 cy2
        set x1 [expr {min($x1, $cx1)}]; set y1 [expr {min($y1, $cy1)}]
        set x2 [expr {max($x2, $cx2)}]; set y2 [expr {max($y2, $cy2)}]
        for {set l $level} {$l <= $highest} {incr l} {
            if {![dict exists $boxes [list $l $cx1 $cy1 $cx2 $cy2]]} {
                dict set boxes [list $l $cx1 $cy1 $cx2 $cy2] [expr {$l == $level}]
            }
        }
    }
    for {set l $lowest} {$l <= $highest} {incr l} {
        dict set boxes [list $l $x1 $y1 $x2 $y2] 0
    }
    dict for {key at_pin} $boxes {
        lassign $key l bx1 by1 bx2 by2
        set guide [odb::dbGuide_create $net [$tech findRoutingLayer $l] \
            [$tech findRoutingLayer [expr {$l < $highest ? $l + 1 : $l}]] [odb::new_Rect $bx1 $by1 $bx2 $by2] 0]
        if {$at_pin} {
            $guide setIsConnectedToTerm 1
        }
        incr guide_count
    }
    lappend all_pins {*}$pins
}
set windows [pin_windows $all_pins $window $gap $die]
puts "Trunk route: $guide_count guides laid for the trunk, [llength $windows] pin windows"

# Block the layers below the trunk outside the pin windows
# The die less the windows is cut into upright strips at every window edge, and each strip's open
# stretches are blocked. The layer just below the trunk gets its windows stretched a further 0.5 um each
# way along its own direction, so that a stack under a strap of the lowest trunk layer can step out from
# under it. Without the stretch, a stack under a pair of M6 straps, 0.672 um across, keeps its markers
# against them.
proc blocked_strips {windows die} {
    set edges [list [$die xMin] [$die xMax]]
    foreach box $windows {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set strips {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set sx1 [lindex $edges $index]
        set sx2 [lindex $edges [expr {$index + 1}]]
        set spans {}
        foreach box $windows {
            lassign $box wx1 wy1 wx2 wy2
            if {$wx1 <= $sx1 && $wx2 >= $sx2} {
                lappend spans [list $wy1 $wy2]
            }
        }
        set open {}
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span wy1 wy2
            if {$wy1 > $y} {
                lappend open [list $y $wy1]
            }
            set y [expr {max($y, $wy2)}]
        }
        if {$y < [$die yMax]} {
            lappend open [list $y [$die yMax]]
        }
        # Strips with the same open stretches as the one before join it
        if {[llength $strips] && [lindex $strips end 2] eq $open && [lindex $strips end 1] == $sx1} {
            lset strips end 1 $sx2
        } else {
            lappend strips [list $sx1 $sx2 $open]
        }
    }
    return $strips
}
set step [expr {round(0.5 * $unit)}]
set below [$tech findRoutingLayer [expr {$lowest - 1}]]
set stretched {}
foreach box $windows {
    lassign $box x1 y1 x2 y2
    if {[$below getDirection] eq "HORIZONTAL"} {
        lappend stretched [list [expr {max($x1 - $step, [$die xMin])}] $y1 [expr {min($x2 + $step, [$die xMax])}] $y2]
    } else {
        lappend stretched [list $x1 [expr {max($y1 - $step, [$die yMin])}] $x2 [expr {min($y2 + $step, [$die yMax])}]]
    }
}
set obstructions {}
set strip_count 0
for {set l $bottom} {$l < $lowest} {incr l} {
    set layer [$tech findRoutingLayer $l]
    set strips [blocked_strips [expr {$l == $lowest - 1 ? $stretched : $windows}] $die]
    incr strip_count [llength $strips]
    foreach strip $strips {
        lassign $strip sx1 sx2 open
        foreach stretch $open {
            lassign $stretch oy1 oy2
            lappend obstructions [odb::dbObstruction_create $block $layer $sx1 $oy1 $sx2 $oy2]
        }
    }
}
puts "Trunk route: [llength $obstructions] obstructions in $strip_count strips"

# Route the trunk alone
# The layer set-up gives the detailed router its range, which at the top ends on M7 only when the global
# router reports routes. With the other nets' guides set aside it reports none, and the trunk then goes up
# onto M8, so the answer is given here from the guides just laid.
proc grt::have_routes {} {
    return 1
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set report $::env(REPORTS_DIR)/5_1_trunk_drc.rpt
proc count_markers {report} {
    set stream [open $report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
    return $markers
}
# The route ends after 20 passes, since where a window leaves too little room its last markers do not
# clear in further passes. A second route in this session to mend them with the layers open does not serve,
# since the router keeps the obstructions that it read first.
detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
set markers [count_markers $report]

# Open the layers again and hand the rest back
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach {net guides} $saved {
    lay_guides $net $guides
}

# Leave the trunk nets that did not route clean to the main route
# A net without wires, or named in a marker, loses its wires here and gets its global route back, so that
# the main detailed route routes it with the signals. A marker that names no trunk net leaves the whole
# trunk to the main route. The trunk layer check then reports what those nets lay below the trunk layers.
set dropped [dict create]
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        dict set dropped [$net getName] "no wires"
    }
}
set plain_names [dict create]
foreach net $trunk {
    dict set plain_names [string map {\\ {}} [$net getName]] [$net getName]
}
set stream [open $report]
set unnamed 0
foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line - sources]} continue
    set named 0
    foreach source [regexp -all -inline {\S+} $sources] {
        regsub {^net:} [string map {\\ {}} $source] {} name
        if {[dict exists $plain_names $name]} {
            dict set dropped [dict get $plain_names $name] "in a marker"
            set named 1
        }
    }
    if {!$named} {
        incr unnamed
    }
}
close $stream
if {$unnamed || ($markers && ![dict size $dropped])} {
    puts "Trunk route: WARNING $markers markers, $unnamed of them on no trunk net, so the whole trunk is left\
        to the main route, see $report"
    set dropped [dict create]
    foreach net $trunk {
        dict set dropped [$net getName] "whole trunk left"
    }
}
foreach net $trunk {
    if {[dict exists $dropped [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        lay_guides $net [dict get $trunk_guides [$net getName]]
    } else {
        $net clearGuides
    }
}
if {[dict size $dropped]} {
    puts "Trunk route: WARNING [dict size $dropped] of [llength $trunk] trunk nets left to the main route\
        after $markers markers: [lrange [dict keys $dropped] 0 9]"
}
puts "Trunk route: [expr {[llength $trunk] - [dict size $dropped]}] trunk nets routed with no marker,\
    [format %.1f [expr {([clock seconds] - $start) / 60.0}]] minutes"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_trunk.odb
