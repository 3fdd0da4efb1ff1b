# Slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc pin_names {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} {
            error "slice pins: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Find the strip above the SRAM row
# Pins keep 2 um above the macro row, clear of its keep-out, and 1 um below the core's north edge.
set sram_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set strip_bottom [expr {[$core yMin] / double($dbu) + $sram_height + 2.0}]
set strip_top [expr {[$core yMax] / double($dbu) - 1.0}]
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Put requests on the west edge
# They come from the crossbar register beside the slice and take the upper half of the strip.
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" $strip_middle $strip_top] \
    -pin_names [pin_names req_valid req_ready req_core* req_data*]

# Put control, status, reset and scan below them
# The register file, the reset register and the scan pins all sit in the top's west column.
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" $strip_bottom $strip_middle] \
    -pin_names [pin_names rst_n ctl_* stat_ready stat_log* stat_count* scan_en scan_in* scan_out*]

# Put results on the east edge
# They go straight to the top's result ports on the east edge.
set_io_pin_constraint -group -order -region [format "right:%.3f-%.3f" $strip_bottom $strip_top] \
    -pin_names [pin_names res_valid res_ready res_data*]

# Put the clock in the middle of the north edge
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$die_middle - 1.0}] [expr {$die_middle + 1.0}]] \
    -pin_names [pin_names clk]

place_pins -hor_layers M4 -ver_layers M5
