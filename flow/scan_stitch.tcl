# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    string match BUFx* [[$inst getMaster] getName]
}

# Trace a clock pin back to its port
# The trace passes clock gates by their CLK pin and buffers by their A pin.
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

# Find the first stages of synchronizers
# A flop whose data comes straight from a flop on another clock is a first stage.
proc first_stages {records} {
    set clock_of [dict create]
    foreach record $records {
        dict set clock_of [lindex $record 0] [lindex $record 3]
    }
    set found {}
    foreach record $records {
        lassign $record flop x y clock
        set net [[$flop findITerm D] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            set source [$driver getInst]
            if {[is_buffer $source]} {
                set net [[$source findITerm A] getNet]
                continue
            }
            if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
                lappend found $flop
            }
            break
        }
    }
    return $found
}

# Order one band as a loop
# The chain runs out along the band's long side in one half of the band and comes back in the other, so
# that both ends lie near the scan pins.
proc serpentine {records long short from_low} {
    set by_short [lsort -real -index $short $records]
    set half [expr {[llength $records] / 2}]
    set outbound [lrange $by_short 0 [expr {$half - 1}]]
    set inbound [lrange $by_short $half end]
    set forward [expr {$from_low ? "-increasing" : "-decreasing"}]
    set backward [expr {$from_low ? "-decreasing" : "-increasing"}]
    concat [lsort -real $forward -index $long $outbound] [lsort -real $backward -index $long $inbound]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add a buffer beside a port
# The flow buffered the ports before the chains existed, so the scan ports get theirs here.
proc add_port_buffer {name input_net output_net point} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Gate a chain output with scan_en
# A chain listed in SCAN_GATE_OUTPUTS is ANDed with scan_en at its port, so that the port is held at 0
# outside shift, as the RTL ties it, and carries no path in func.
proc gate_with_scan_en {input_net name point} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set scan_en [$block findBTerm scan_en]
    if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
        error "scan stitch: no scan_en port to gate $name with"
    }
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set gate [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block "${name}_out"]
    [$gate findITerm A] connect $input_net
    [$gate findITerm B] connect [$scan_en getNet]
    [$gate findITerm Y] connect $output_net
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $output_net
}

# Collect the scan flops by clock
set records {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend records [list $inst $x $y $clock]
}
set avoid_at_end [first_stages $records]

# Stitch each clock's chains
# Chains never mix clocks. A clock's flops are cut into bands across the short side of their spread,
# one band a chain, lowest band to the lowest chain index.
set chains_of [dict create]
foreach chain $::env(SCAN_CHAINS) {
    lassign $chain clock index
    dict lappend chains_of $clock $index
}
dict for {clock indices} $chains_of {
    set flops [lsearch -all -inline -index 3 -exact $records $clock]
    if {![llength $flops]} {
        error "scan stitch: no scan flop on clock $clock"
    }
    set xs [lsort -integer [lmap record $flops {lindex $record 1}]]
    set ys [lsort -integer [lmap record $flops {lindex $record 2}]]
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
        set long 1
        set short 2
    } else {
        set long 2
        set short 1
    }
    set by_short [lsort -real -index $short $flops]
    set count [llength $indices]
    set indices [lsort -integer $indices]
    for {set band 0} {$band < $count} {incr band} {
        set index [lindex $indices $band]
        set first [expr {$band * [llength $flops] / $count}]
        set last [expr {($band + 1) * [llength $flops] / $count - 1}]
        set members [lrange $by_short $first $last]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
        }

        # Start at the end of the band nearer the chain's input pin
        set band_values [lsort -integer [lmap record $members {lindex $record $long}]]
        set pin_value [lindex [port_point $scan_in] [expr {$long - 1}]]
        set low_distance [expr {abs($pin_value - [lindex $band_values 0])}]
        set high_distance [expr {abs($pin_value - [lindex $band_values end])}]
        set from_low [expr {$low_distance <= $high_distance}]
        set order [lmap record [serpentine $members $long $short $from_low] {lindex $record 0}]

        # Keep a synchronizer's first stage off the end
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [lindex $order $end] in $avoid_at_end} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set moved [lindex $order $end]
            set order [concat [lreplace $order $end $end] [list $moved]]
        }

        # Feed the first flop from scan_in
        set input_net [$scan_in getNet]
        set start_net ""
        set loads [lmap iterm [$input_net getITerms] {$iterm getInst}]
        if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
            set start_net [[[lindex $loads 0] findITerm Y] getNet]
        } elseif {[llength $loads] == 0} {
            set start_net [odb::dbNet_create $block "scan_in_buffered_$index"]
            add_port_buffer "scan_in_buffer_$index" $input_net $start_net [port_point $scan_in]
        } else {
            error "scan stitch: scan_in\[$index\] already drives logic"
        }
        [[lindex $order 0] findITerm SI] connect $start_net

        # Link each flop to the next
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            [$to findITerm SI] connect [[$from findITerm QN] getNet]
        }

        # Drive scan_out from the last flop
        set tail_net [[[lindex $order end] findITerm QN] getNet]
        if {[info exists ::env(SCAN_GATE_OUTPUTS)] && $index in $::env(SCAN_GATE_OUTPUTS)} {
            set tail_net [gate_with_scan_en $tail_net "scan_out_gate_$index" [port_point $scan_out]]
        }
        set output_net [$scan_out getNet]
        set driver [net_driver $output_net]
        if {$driver ne "" && [is_buffer [$driver getInst]]} {
            set buffer_input [[$driver getInst] findITerm A]
            $buffer_input disconnect
            $buffer_input connect $tail_net
        } else {
            if {$driver ne ""} {
                $driver disconnect
            }
            add_port_buffer "scan_out_buffer_$index" $tail_net $output_net [port_point $scan_out]
        }
        puts "Scan chain $index on $clock: [llength $order] flops"
    }
}

# Remove ties left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Check that every scan flop has its link
foreach record $records {
    if {[[[lindex $record 0] findITerm SI] getNet] eq "NULL"} {
        error "scan stitch: [[lindex $record 0] getName] is on no chain"
    }
}
