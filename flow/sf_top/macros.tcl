# Top slice placement

source $::env(PROJECT_ROOT)/flow/sf_top/plan.tcl
set block [ord::get_db_block]

# Find the slices in slice order
set slice_names [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sf_slice"} continue
    $inst getName
}]]

# Stack the slices
# Slice 0 stands at the south end, and every slice keeps the west column beside it. Each corner is
# snapped to the 48 nm pitch of M4 and M5, so that the slice's pins stay on the top's tracks.
set pitch 0.048
foreach name $slice_names index {0 1 2 3 4 5 6 7} {
    set x [expr {$pitch * round($column / $pitch)}]
    set y [expr {$pitch * round(($end_margin + $index * $slice_pitch) / $pitch)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}
