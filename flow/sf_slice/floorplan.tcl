# Slice core size

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Sum cell and macro areas
# Each flop counts at its scan twin's area, because the scan swap follows at the end of this step.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_width [expr {[$master getWidth] / double($dbu)}]
        set macro_height [expr {[$master getHeight] / double($dbu)}]
        set macro_area [expr {$macro_area + $macro_width * $macro_height}]
        incr macro_count
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} [$master getName] -> drive]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
if {$macro_count != 4} {
    error "slice floorplan: expected four SRAM macros, found $macro_count"
}

# Derive width and height
# The core holds cells, taps and macros at 54%, at about two to one. It is at least four macros and two
# 16 um channels wide, since a row in a narrower channel gets no tap. The tap step placed about five tap
# and end cap cells a row on the first floorplan, which is the estimate here.
set utilization 0.54
set minimum_channel 16.0
set minimum_width [expr {4 * $macro_width + 2 * $minimum_channel}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set taps 0
foreach pass {1 2} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set core_width [expr {max(sqrt(2.0 * $core_area), $minimum_width)}]
    set core_height [expr {$core_area / $core_width}]
    set taps [expr {5 * int($core_height / $row_height)}]
}

# Snap to the row and site grid
# The width rounds up to an even number of sites so that both channels come out equal.
set core_width [expr {2 * $site_width * ceil($core_width / (2 * $site_width))}]
set core_height [expr {$row_height * ceil($core_height / $row_height)}]
set channel [expr {($core_width - 4 * $macro_width) / 2}]

# Set die and core
# A margin of four rows keeps the pins clear of the macros and the edge rows.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the derivation
puts [format "Slice cells %.1f um2, macros %.1f um2, taps %.1f um2 (%d)" $cell_area $macro_area [expr {$taps * $tap_area}] $taps]
puts [format "Slice core %.3f x %.3f um at %.0f%%, channels %.3f um, strip %.3f um" \
    $core_width $core_height [expr {100 * $utilization}] $channel [expr {$core_height - $macro_height}]]
puts "Slice die $::env(DIE_AREA), core $::env(CORE_AREA)"
