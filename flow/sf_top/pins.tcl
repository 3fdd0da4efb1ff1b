# Top pins

source $::env(PROJECT_ROOT)/flow/sf_top/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc pin_names {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} {
            error "top pins: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Put each core's requests on the west edge beside its slice
# Core q's queue sits in the west column at the height of slice q.
for {set core 0} {$core < 8} {incr core} {
    set bottom [expr {$end_margin + $core * $slice_pitch}]
    set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" $bottom [expr {$bottom + $slice_height}]] \
        -pin_names [concat "req_valid\[$core\]" "req_ready\[$core\]" [bus_bits req_data [expr {48 * $core}] 48]]
}

# Put each slice's results on the east edge at its own height
# The slice's result pins face east across the strip, so each wire runs straight to its port.
for {set slice 0} {$slice < 8} {incr slice} {
    set bottom [expr {$end_margin + $slice * $slice_pitch}]
    set_io_pin_constraint -group -order -region [format "right:%.3f-%.3f" $bottom [expr {$bottom + $slice_height}]] \
        -pin_names [concat "res_valid\[$slice\]" "res_ready\[$slice\]" [bus_bits res_data [expr {60 * $slice}] 60]]
}

# Put the register port, its clock and the scan pins on the south edge
# They fan out to the register port and the scan chains, which start in the west column. The top's own
# chains come first, at the column's foot, because their scan_out ports keep a one-cycle budget in func.
set own_scan_pins [concat [pin_names {scan_out\[1[6-9]\]}] [pin_names {scan_in\[1[6-9]\]}]]
set slice_scan_pins [lmap name [pin_names scan_in* scan_out*] {
    if {$name in $own_scan_pins} continue
    set name
}]
set_io_pin_constraint -group -order -region [format "bottom:1.0-%.3f" [expr {$die_width / 2}]] \
    -pin_names [concat $own_scan_pins [pin_names scan_en cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr* \
    cfg_wdata* cfg_rdata*] $slice_scan_pins]

# Put clk and rst_n on the west edge at mid-height
# The clock trunk's root sits in the channel at mid-height, between slices 3 and 4, so every slice sees the
# same trunk length.
set channel_bottom [expr {$end_margin + 3 * $slice_pitch + $slice_height}]
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" $channel_bottom [expr {$channel_bottom + $channel}]] \
    -pin_names [pin_names clk rst_n]

place_pins -hor_layers M4 -ver_layers M5
