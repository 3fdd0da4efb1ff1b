# Layout repair helpers

# Record every cell's place and master
proc record_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Legalize the new and resized cells
# Every cell that is where it was and as it was stays locked, so that the rest of the layout and its
# timing stay as they were.
proc legalize_new_cells {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
        if {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Extract a layout in a session of its own
# Extraction in the repairing session rewrote every wire, after which the router read 300,000 markers,
# and its slack disagreed with sign-off's (hold by 15 ps, setup by 140 ps). The SPEF read for each corner
# agrees.
proc read_extracted {odb spef} {
    set ::env(ECO_EXTRACT_DB) $odb
    set ::env(ECO_EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr
    foreach scene $::env(CORNERS) {
        read_spef -corner $scene $spef
    }
}

# Count the markers in a detailed route report
proc count_markers {report} {
    set stream [open $report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
    return $markers
}

# Count the markers in a detailed route report that touch the given nets
# A marker counts unless every one of its sources is a net outside the dict `nets` (keyed by net name). Returns
# the markers that count and the markers left out.
proc count_markers_on {report nets} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set counted 0
    set left_out 0
    foreach {- sources} [regexp -all -inline {violation type[^\n]*\n\s*srcs:([^\n]*)} $text] {
        set outside [llength $sources]
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source - name] || [dict exists $nets $name]} {
                set outside 0
            }
        }
        if {$outside} {
            incr left_out
        } else {
            incr counted
        }
    }
    if {$counted + $left_out != [count_markers $report]} {
        error "count_markers_on: [count_markers $report] markers in $report, [expr {$counted + $left_out}] read"
    }
    return [list $counted $left_out]
}

# Remove the power via stacks that hold a marker
# Where a signal wire cannot keep its spacing to the pads of a power via stack (a follow-pin rail joined to
# the stripe above it), the detailed route can stand at the same few markers for tens of passes: run X-S36
# stood at 3 such markers on M3 from about its 15th pass to its 49th. Each marker's stack is taken away, from
# the rail's via up to the stripe, and the rail stays joined to its stripes through the stacks on either
# side. Returns the stacks removed; markers without a power net are left to the router.
proc remove_marked_power_vias {report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set stream [open $report]
    set text [read $stream]
    close $stream
    set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set removed 0
    foreach {- sources x0 y0 x1 y1 layer_name} [regexp -all -inline $pattern $text] {
        set marker_layer [$tech findLayer $layer_name]
        if {$marker_layer eq "NULL"} continue
        set power NULL
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source - name]} continue
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
                set power $net
            }
        }
        if {$power eq "NULL"} continue
        set dbu [$block getDbUnitsPerMicron]
        set cx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
        set cy [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
        # The lowest stripe of the net above the marker's layer that crosses the marker's place
        set stripe NULL
        foreach swire [$power getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] <= [$marker_layer getRoutingLevel]} continue
                set vertical [expr {[$box getDY] > [$box getDX]}]
                set reach 200
                if {$vertical && ($cx < [$box xMin] - $reach || $cx > [$box xMax] + $reach || $cy < [$box yMin] || $cy > [$box yMax])} continue
                if {!$vertical && ($cy < [$box yMin] - $reach || $cy > [$box yMax] + $reach || $cx < [$box xMin] || $cx > [$box xMax])} continue
                if {$stripe eq "NULL" || [$layer getRoutingLevel] < [[$stripe getTechLayer] getRoutingLevel]} {
                    set stripe $box
                }
            }
        }
        if {$stripe eq "NULL"} {
            puts "ECO: marker on $layer_name at ($x0, $y0) of [$power getName] lies under no stripe, left to the router"
            continue
        }
        set top_level [[$stripe getTechLayer] getRoutingLevel]
        set vertical [expr {[$stripe getDY] > [$stripe getDX]}]
        # The stack: the net's vias and pads below the stripe, within the stripe's width and near the marker
        set stack {}
        foreach swire [$power getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getTopLayer] getRoutingLevel] > $top_level} continue
                } else {
                    if {[$box getWireShapeType] in {STRIPE FOLLOWPIN}} continue
                    if {[[$box getTechLayer] getRoutingLevel] >= $top_level} continue
                }
                if {$vertical} {
                    set inside [expr {[$box xMin] >= [$stripe xMin] - 20 && [$box xMax] <= [$stripe xMax] + 20 &&
                        [$box yMax] >= $cy - 60 && [$box yMin] <= $cy + 60}]
                } else {
                    set inside [expr {[$box yMin] >= [$stripe yMin] - 20 && [$box yMax] <= [$stripe yMax] + 20 &&
                        [$box xMax] >= $cx - 60 && [$box xMin] <= $cx + 60}]
                }
                if {$inside} {
                    lappend stack $box
                }
            }
        }
        if {![llength $stack]} continue
        puts "ECO: removed the [$power getName] via stack of [llength $stack] shapes under\
            [[$stripe getTechLayer] getName] at ([format %.3f [expr {$cx / double($dbu)}]],\
            [format %.3f [expr {$cy / double($dbu)}]]), marker on $layer_name with [lsearch -all -inline -not $sources net:[$power getName]]"
        foreach box $stack {
            odb::dbSBox_destroy $box
        }
        incr removed
    }
    return $removed
}

# Write the layout and route it again from its wires in a session of its own (flow/route_again.tcl)
# The written database comes back routed, filled and connected.
proc route_again {db report passes} {
    orfs_write_db $db
    set ::env(ROUTE_AGAIN_DB) $db
    set ::env(ROUTE_AGAIN_REPORT) $report
    set ::env(ROUTE_AGAIN_PASSES) $passes
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/route_again.tcl >@ stdout 2>@ stderr
}

# Collect the nets that a repair changed
# A net counts where its pins changed or where a cell on it is new, moved or resized. Returns a dict of
# the nets by name.
proc changed_nets {places pins_before} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

# Route the changed nets beside the fixed wires, in a session of their own
# The global route gives every net guides. The other nets' guides are cleared, so that the detailed
# router keeps their wires as they are and routes the changed nets alone. The route runs in a session of
# its own (route_again), which reads the written layout, fails where a net with two or more pins has no
# wire, and fills and connects it, since the repairing session's own count of unrouted nets is wrong after
# its route. The route stops after 10 passes, since a marker against a fixed wire cannot be mended by moving
# it. Returns the markers that touch a changed net and those between nets that were not routed
# (count_markers_on).
proc route_changed {changed db report} {
    set block [ord::get_db_block]
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -allow_congestion
    foreach net [$block getNets] {
        if {![dict exists $changed [$net getName]]} {
            $net clearGuides
        }
    }
    route_again $db $report 10
    return [count_markers_on $report $changed]
}
