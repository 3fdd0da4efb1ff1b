# Top die size

source $::env(PROJECT_ROOT)/flow/sf_top/plan.tcl
set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# Count the slices
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sf_slice"} continue
    set inst
}]
if {[llength $slices] != 8} {
    error "top floorplan: expected eight sf_slice instances, found [llength $slices]"
}

# Derive the die
set die_width [expr {$site_width * ceil(($column + $slice_width + $strip) / $site_width)}]
set die_height [expr {$row_height * ceil((8 * $slice_height + 7 * $channel + 2 * $end_margin) / $row_height)}]

# Set die and core
# The core keeps four rows from the die's edge, as in the slice.
set margin [expr {4 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Top slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]
puts "Top die $::env(DIE_AREA), core $::env(CORE_AREA)"
