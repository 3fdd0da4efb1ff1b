# Floorplan and scan check

set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

proc read_block {path} {
    if {![file exists $path]} {
        puts "  FAIL  $path does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    expr {$value / double([$block getDbUnitsPerMicron])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a net through buffers to its scan inputs
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        } elseif {[string match SDFH* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
            lappend found $inst
        }
    }
    return $found
}

# Tell whether a net comes from a port through buffers
proc from_port {net name} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $name}]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Follow a net through buffers, and the scan_en gate of a gated chain, to a port
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [string match BUFx* $master]
        if {[string match AND2x* $master]} {
            set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
            set through [from_port [$other getNet] scan_en]
        }
        if {$through && [reaches_port [[$inst findITerm Y] getNet] $name]} {
            return 1
        }
    }
    return 0
}

# Trace a clock pin back to its port
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Tell whether a flop samples a flop of another clock
proc first_stage {flop} {
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match BUFx* $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match SDFH* $master]} {
            return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $clock}]
        } else {
            return 0
        }
    }
    return 0
}

# Read the flow settings
set config_path $::env(CHECK_CONFIG)
puts "Settings in $config_path"
set settings [dict create]
set config [open $config_path]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}
set level [setting DESIGN_NAME]
check {$level in {sf_slice sf_top}} "the level is sf_slice or sf_top ($level)"
check {[setting CORE_UTILIZATION] eq ""} "the core is sized by the floorplan script, not by CORE_UTILIZATION"
foreach hook {PRE_FLOORPLAN_TCL FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL PDN_TCL POST_GLOBAL_PLACE_TCL} {
    check {[setting $hook] ne ""} "$hook is set"
}
set chains [setting SCAN_CHAINS]
set halo [setting MACRO_ROWS_HALO_X]
check {$halo ne "" && $halo > 0} "rows keep $halo um from the macros"
if {$level eq "sf_slice"} {
    set top_layer M6
    set supply_layer M6
    set expected_chains {{clk 0} {clk 1}}
} else {
    set top_layer M7
    set supply_layer M9
    set expected_chains {{clk 16} {clk 17} {clk 18} {cfg_clk 19}}
}
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "signals route up to $top_layer (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check {[lsort $chains] eq [lsort $expected_chains]} "scan chains $expected_chains ($chains)"

# Check utilization at floorplan
# The slice's floorplan script sizes the core for 54%. Taps are estimated there, and the floorplan's own
# sizing moves the cell area a little, so 1.5 points either way are accepted. The top is sized by its slices.
set block [read_block $::env(CHECK_FLOORPLAN)]
puts "Floorplan in $::env(CHECK_FLOORPLAN)"
if {$level eq "sf_slice"} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
    check {abs($utilization - 54.0) <= 1.5} [format "utilization %.1f%% within 54 +- 1.5%%" $utilization]
    set aspect [expr {[$core dx] / double([$core dy])}]
    check {$aspect >= 1.8 && $aspect <= 2.2} [format "core aspect %.2f within 1.8 to 2.2" $aspect]
}

# Find the macros in index order
set block [read_block $::env(CHECK_PLACED)]
puts "Placement in $::env(CHECK_PLACED)"
set core [$block getCoreArea]
set die [$block getDieArea]
set macro_master [expr {$level eq "sf_slice" ? "fakeram7_64x256" : "sf_slice"}]
set macros [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    $inst getName
}]] {$block findInst $name}]
set boxes [lmap macro $macros {$macro getBBox}]
set macro_count [expr {$level eq "sf_slice" ? 4 : 8}]
check {[llength $macros] == $macro_count} "$macro_count $macro_master macros ([llength $macros])"
foreach macro $macros {
    check {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "[$macro getName] is fixed ([$macro getPlacementStatus])"
}

# Check keep-outs
set halo_dbu [expr {int($halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro_box $boxes {
        if {[$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu &&
            [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu} {
            incr intruders
        }
    }
}
check {$intruders == 0} "no cell inside a macro's $halo um keep-out ($intruders)"

if {$level eq "sf_slice" && [llength $macros] == 4} {

    # Check the SRAM row
    foreach macro $macros orientation {MY R0 MY R0} index {0 1 2 3} {
        check {[$macro getOrient] eq $orientation} "macro $index is $orientation ([$macro getOrient])"
        check {abs([microns $block [expr {[[$macro getBBox] yMin] - [$core yMin]}]]) < 0.1} "macro $index stands on the core's south edge"
    }
    lassign $boxes box0 box1 box2 box3
    check {abs([microns $block [expr {[$box0 xMin] - [$core xMin]}]]) < 0.1} "macro 0 is flush with the core's west edge"
    check {abs([microns $block [expr {[$core xMax] - [$box3 xMax]}]]) < 0.1} "macro 3 is flush with the core's east edge"
    set channel_a [microns $block [expr {[$box1 xMin] - [$box0 xMax]}]]
    set channel_b [microns $block [expr {[$box3 xMin] - [$box2 xMax]}]]
    check {$channel_a >= 16.0} [format "channel A is %.2f um, at least 16" $channel_a]
    check {$channel_b >= 16.0} [format "channel B is %.2f um, at least 16" $channel_b]
    check {abs([microns $block [expr {[$box2 xMin] - [$box1 xMax]}]]) < 0.1} "macros 1 and 2 stand back to back"

    # Check taps in the channels
    set channel_taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$box0 yMax] &&
            (([$box xMin] >= [$box0 xMax] && [$box xMax] <= [$box1 xMin]) ||
             ([$box xMin] >= [$box2 xMax] && [$box xMax] <= [$box3 xMin]))} {
            incr channel_taps
        }
    }
    check {$channel_taps > 0} "the channels' rows have taps ($channel_taps)"

    # Check pin sides
    # Requests, control, status, reset and scan face the top's west column, results the top's east edge,
    # and the clock enters at the middle of the north edge.
    set strip_bottom [expr {[$core yMin] + [[[lindex $macros 0] getMaster] getHeight]}]
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[string match {req_*} $name] || [regexp {^(ctl_|stat_|rst_n|scan_)} $name]} {
            set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $strip_bottom}]
        } elseif {[string match {res_*} $name]} {
            set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $strip_bottom}]
        } elseif {$name eq "clk"} {
            set middle [expr {([$die xMin] + [$die xMax]) / 2}]
            set ok [expr {[$box yMax] == [$die yMax] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) < 5 * [$block getDbUnitsPerMicron]}]
        } else {
            set ok 0
        }
        if {!$ok} {
            lappend misplaced $name
        }
    }
    check {![llength $misplaced]} "every pin on its side at the strip's height ([lrange $misplaced 0 5])"
}

if {$level eq "sf_top" && [llength $macros] == 8} {

    # Check the slice stack
    # Slice 0 stands at the south end, every slice beside a west column of about 25 um and an east strip
    # of about 5 um, with channels of at most 12 um between them.
    foreach macro $macros box $boxes index {0 1 2 3 4 5 6 7} {
        check {[$macro getOrient] eq "R0"} "slice $index is R0 ([$macro getOrient])"
        set column [microns $block [expr {[$box xMin] - [$die xMin]}]]
        set strip [microns $block [expr {[$die xMax] - [$box xMax]}]]
        check {abs($column - 25.0) <= 1.0 && abs($strip - 5.0) <= 1.0} \
            [format "slice %d leaves a %.2f um column and a %.2f um strip" $index $column $strip]
        if {$index > 0} {
            set channel [microns $block [expr {[$box yMin] - [[lindex $boxes [expr {$index - 1}]] yMax]}]]
            check {$channel > 0 && $channel <= 12.0} [format "channel below slice %d is %.2f um, at most 12" $index $channel]
        }
    }

    # Check pin sides
    # Core q's requests enter the west edge beside slice q, slice s's results leave the east edge beside
    # slice s, the register port and scan pins sit on the south edge, and clk and rst_n enter the west edge
    # between slices 3 and 4.
    set middle_bottom [[lindex $boxes 3] yMax]
    set middle_top [[lindex $boxes 4] yMin]
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[regexp {^(req|res)_(valid|ready|data)\[(\d+)\]$} $name -> side kind bit]} {
            set width [expr {$kind ne "data" ? 1 : ($side eq "req" ? 48 : 60)}]
            set slice [lindex $boxes [expr {$bit / $width}]]
            set edge [expr {$side eq "req" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
            set ok [expr {$edge && [$box yMin] >= [$slice yMin] && [$box yMax] <= [$slice yMax]}]
        } elseif {[regexp {^(cfg_|scan_)} $name]} {
            set ok [expr {[$box yMin] == [$die yMin]}]
        } elseif {$name in {clk rst_n}} {
            set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $middle_bottom && [$box yMax] <= $middle_top}]
        } else {
            set ok 0
        }
        if {!$ok} {
            lappend misplaced $name
        }
    }
    check {![llength $misplaced]} "every pin on its side beside its slice ([lrange $misplaced 0 5])"
}

# Check signal pins and supply layers
set high {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$supply && $layer ne $supply_layer} {
                lappend high [$bterm getName]/$layer
            }
            if {!$supply && [string range $layer 1 end] > [string range $top_layer 1 end]} {
                lappend high [$bterm getName]/$layer
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$wire getTechLayer] getName]
            }
            if {[string range $layer 1 end] > [string range $supply_layer 1 end]} {
                lappend high [$net getName]/$layer
            }
        }
    }
}
check {![llength $high]} "signal pins up to $top_layer, supply pins on $supply_layer, no supply wire above it ([lrange [lsort -unique $high] 0 5])"

# Check the scan chains
# Each chain runs from its scan_in to its scan_out, stays on one clock and does not end on a
# synchronizer's first stage.
set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set plain [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    $inst getName
}]
check {![llength $plain]} "every flop is a scan flop ([llength $plain] plain)"
set visited [dict create]
foreach chain $chains {
    lassign $chain clock index
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        check 0 "chain $index has its scan_in and scan_out ports"
        continue
    }
    set next [scan_loads [$scan_in getNet]]
    set length 0
    set closed 0
    set clocks {}
    set flop ""
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        if {[dict exists $visited $flop]} break
        dict set visited $flop $index
        lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
        incr length
        set net [[$flop findITerm QN] getNet]
        if {[reaches_port $net "scan_out\[$index\]"]} {
            set closed 1
            break
        }
        set next [scan_loads $net]
    }
    check {$closed && $length > 0} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops"
    check {[lsort -unique $clocks] eq $clock} "chain $index stays on $clock ([lsort -unique $clocks])"
    check {$flop ne "" && ![first_stage $flop]} "chain $index does not end on a synchronizer's first stage"
}
check {[dict size $visited] == [llength $scan_flops]} \
    "the chains hold all [llength $scan_flops] scan flops ([dict size $visited])"

if {$failures} {
    puts "FAIL: floorplan check, $failures failed"
    exit 1
}
puts "PASS: floorplan check, all passed"
