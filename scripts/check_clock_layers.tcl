# Clock trunk layer check

source [file dirname [info script]]/check_common.tcl

set level [check_env CHECK_LEVEL]
set permitted [dict get {sf_slice {M5 M6} sf_top {M6 M7}} $level]
set stub_limit_um 2.0
puts "Clock layers: $level, trunk on [join $permitted { and }]"

# Load the level
read_db [check_file [check_env CHECK_DB]]
read_corner_libraries typ [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : ""}]
read_sdc [check_file [check_env CHECK_SDC]]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $permitted 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $permitted end]] getRoutingLevel]

# Find the trunk nets
set trunk [clock_trunk_nets $block]
puts "Clock layers: [llength $trunk] trunk nets of $::clock_net_count clock nets"
if {![llength $trunk]} {
    check_fail "no trunk net found"
}

# Describe the pins of a net
# Each pin is its layer names and bounding box, to tell a pin-access stub from a low wire.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set box [$iterm getBBox]
        lappend pins [list [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $pins
}

# Read a net's wire as shapes
# Each shape is {kind layer x1 y1 x2 y2 top}: a segment on one layer, or a via at one point from its
# bottom layer to its top layer. A patch counts as a point where it sits, since it adds no wire length.
proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point] && $next ne $point} {
                lappend shapes [list segment $layer {*}$point {*}$next $layer]
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lappend shapes [list via $bottom {*}$point {*}$point $top]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend shapes [list patch $layer {*}$point {*}$point $layer]
        }
    }
    return $shapes
}

proc routing_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc shape_length {shape unit} {
    lassign $shape kind layer x1 y1 x2 y2 top
    expr {$kind eq "segment" ? (abs($x2 - $x1) + abs($y2 - $y1)) / $unit : 0.0}
}

# Tell whether a shape covers a point on a layer
proc covers {shape layer x y} {
    lassign $shape kind bottom x1 y1 x2 y2 top
    if {$layer ne $bottom && $layer ne $top} {
        return 0
    }
    expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

proc find_group {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

# Measure every trunk net
set failures 0
set stub_count 0
set stub_length 0.0
set low_length 0.0
set unrouted {}
set layer_totals [dict create]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set shapes [wire_shapes $wire]

    # Sum the length on each layer
    set lengths [dict create]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "segment"} {
            set layer [lindex $shape 1]
            dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + [shape_length $shape $unit]}]
        }
    }

    # Group the low shapes
    # Shapes below the lowest trunk layer join where one covers a point of the other on a low layer. A
    # via joins on its low side only, so two drops from one trunk wire stay apart. Shapes are binned on
    # a 1 um grid so that a large net stays quick.
    set low [lmap shape $shapes {expr {[routing_level [lindex $shape 1]] < $lowest ? $shape : [continue]}}]
    set high [lmap shape $shapes {expr {[routing_level [lindex $shape 6]] > $highest ? $shape : [continue]}}]
    set parents {}
    set bins [dict create]
    set bin_size [expr {int($unit)}]
    for {set index 0} {$index < [llength $low]} {incr index} {
        lappend parents $index
        lassign [lindex $low $index] kind layer x1 y1 x2 y2 top
        for {set bx [expr {min($x1, $x2) / $bin_size}]} {$bx <= max($x1, $x2) / $bin_size} {incr bx} {
            for {set by [expr {min($y1, $y2) / $bin_size}]} {$by <= max($y1, $y2) / $bin_size} {incr by} {
                dict lappend bins $bx,$by $index
            }
        }
    }
    for {set index 0} {$index < [llength $low]} {incr index} {
        lassign [lindex $low $index] kind layer x1 y1 x2 y2 top
        set points [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        if {$kind eq "via" && [routing_level $top] < $lowest} {
            lappend points [list $top $x1 $y1]
        }
        foreach point $points {
            lassign $point point_layer x y
            set key [expr {$x / $bin_size}],[expr {$y / $bin_size}]
            if {![dict exists $bins $key]} continue
            foreach other [dict get $bins $key] {
                if {$other != $index && [covers [lindex $low $other] $point_layer $x $y]} {
                    set parents [lreplace $parents [find_group $parents $other] [find_group $parents $other] [find_group $parents $index]]
                }
            }
        }
    }
    set groups [dict create]
    for {set index 0} {$index < [llength $low]} {incr index} {
        dict lappend groups [find_group $parents $index] [lindex $low $index]
    }

    # Sort the groups into stubs and low wires
    # A group is a pin-access stub when it reaches a pin of the net on the pin's own layer and holds at
    # most the stub limit of wire. Anything else below the trunk layers, and anything above them, is a miss.
    set pins [net_pins $net]
    set net_stubs 0
    set net_stub_length 0.0
    set misses [lmap shape $high {list $shape}]
    dict for {id members} $groups {
        set length 0.0
        set at_pin 0
        foreach shape $members {
            lassign $shape kind layer x1 y1 x2 y2 top
            set length [expr {$length + [shape_length $shape $unit]}]
            foreach pin $pins {
                lassign $pin pin_layers px1 py1 px2 py2
                if {($layer in $pin_layers || $top in $pin_layers) &&
                    max($x1, $x2) >= $px1 && min($x1, $x2) <= $px2 && max($y1, $y2) >= $py1 && min($y1, $y2) <= $py2} {
                    set at_pin 1
                }
            }
        }
        if {$at_pin && $length <= $stub_limit_um} {
            incr net_stubs
            set net_stub_length [expr {$net_stub_length + $length}]
        } else {
            lappend misses $members
            set low_length [expr {$low_length + $length}]
        }
    }
    incr stub_count $net_stubs
    set stub_length [expr {$stub_length + $net_stub_length}]
    set net_low {}
    foreach members $misses {
        foreach shape $members {
            lassign $shape kind layer x1 y1 x2 y2 top
            lappend net_low [format "%s on %s at (%.3f %.3f)" $kind [expr {$kind eq "via" ? "$layer-$top" : $layer}] \
                [expr {$x1 / $unit}] [expr {$y1 / $unit}]]
        }
    }

    # Report the net
    set layers [lsort [dict keys $lengths]]
    set text [join [lmap layer $layers {format "%s %.1f" $layer [dict get $lengths $layer]}] ", "]
    foreach layer $layers {
        dict set layer_totals $layer [expr {([dict exists $layer_totals $layer] ? [dict get $layer_totals $layer] : 0.0) + [dict get $lengths $layer]}]
    }
    set verdict [expr {[llength $net_low] ? "MISS" : "ok"}]
    puts [format "  %-4s %-34s %s um; %d stubs, %.2f um" $verdict [$net getName] $text $net_stubs $net_stub_length]
    if {[llength $net_low]} {
        incr failures
        foreach item [lrange $net_low 0 4] {
            puts "         outside [join $permitted -]: $item"
        }
        if {[llength $net_low] > 5} {
            puts "         and [expr {[llength $net_low] - 5}] more low shapes"
        }
    }
}

# Judge the trunk
puts "Clock layers: trunk length by layer [join [lmap layer [lsort [dict keys $layer_totals]] {format "%s %.1f um" $layer [dict get $layer_totals $layer]}] {, }]"
puts [format "Clock layers: %d pin-access stubs (at most %.1f um of wire each), %.2f um in total" $stub_count $stub_limit_um $stub_length]
puts [format "FIGURE clock_trunk_low_um %s %.2f" $level $low_length]
puts [format "FIGURE clock_trunk_stubs %s %d" $level $stub_count]
if {[llength $unrouted]} {
    puts "FAIL: [llength $unrouted] trunk nets have no routing, for example [lrange $unrouted 0 2]"
    exit 1
}
if {$failures} {
    puts [format "FAIL: %d trunk nets leave %s, %.2f um of wire below it outside stubs" $failures [join $permitted -] $low_length]
    exit 1
}
puts "PASS: every trunk wire on [join $permitted { and }] apart from pin-access stubs"
