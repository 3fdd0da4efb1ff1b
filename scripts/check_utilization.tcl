# Utilization and threshold voltage check

source [file dirname [info script]]/check_common.tcl

set target_pct 54.0
set tolerance_pct 1.5
set slvt_limit_pct 32.0
set failures 0

proc read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db [check_file $path]
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        check_fail "$path holds no design"
    }
    return [$chip getBlock]
}

proc area_um2 {box unit} {
    expr {[$box dx] * double([$box dy]) / ($unit * $unit)}
}

# Measure the slice at floorplan
# Cells, taps and macros are counted over the core. The floorplan sizes the core for 54%, and taps are
# only estimated there, so 1.5 points either way are accepted.
set path [check_env CHECK_FLOORPLAN_DB]
puts "Utilization: slice floorplan $path"
set block [read_block $path]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_area [area_um2 [$block getCoreArea] $unit]
set used 0.0
set counts [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($unit * $unit)}]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        dict incr counts cells
    }
}
if {$core_area <= 0} {
    check_fail "the slice has no core area"
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization: %d cells, %d taps, %d macros, %.1f um2 over a core of %.1f um2" \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts macros] $used $core_area]
puts [format "FIGURE slice_floorplan_utilization_pct %.2f" $utilization]
if {abs($utilization - $target_pct) <= $tolerance_pct} {
    puts [format "  ok    utilization %.2f%% within %.1f +- %.1f points" $utilization $target_pct $tolerance_pct]
} else {
    puts [format "  FAIL  utilization %.2f%% outside %.1f +- %.1f points" $utilization $target_pct $tolerance_pct]
    incr failures
}

# Count SLVT cells at each level
# Only standard cells with signal pins count, so taps, fill, decap and macros are left out.
foreach level {sf_slice sf_top} variable {CHECK_SLICE_DB CHECK_TOP_DB} {
    set path [check_env $variable]
    puts "Utilization: $level cells in $path"
    set block [read_block $path]
    set flavours [dict create LVT 0 RVT 0 SLVT 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} continue
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_SL$} { dict incr flavours SLVT }
            {_ASAP7_75t_L$} { dict incr flavours LVT }
            {_ASAP7_75t_R$} { dict incr flavours RVT }
            default { dict incr flavours other }
        }
    }
    set total [tcl::mathop::+ {*}[dict values $flavours]]
    if {!$total} {
        check_fail "$level has no standard cells"
    }
    set share [expr {100.0 * [dict get $flavours SLVT] / $total}]
    puts [format "Utilization: %s %d cells, LVT %d, RVT %d, SLVT %d, other %d" $level $total \
        [dict get $flavours LVT] [dict get $flavours RVT] [dict get $flavours SLVT] [dict get $flavours other]]
    puts [format "FIGURE slvt_share_pct %s %.2f" $level $share]
    if {$share <= $slvt_limit_pct} {
        puts [format "  ok    %s SLVT share %.2f%% at most %.0f%%" $level $share $slvt_limit_pct]
    } else {
        puts [format "  FAIL  %s SLVT share %.2f%% over %.0f%%" $level $share $slvt_limit_pct]
        incr failures
    }
}

if {$failures} {
    puts "FAIL: $failures utilization checks missed"
    exit 1
}
puts "PASS: slice utilization and SLVT shares within their targets"
