# Port path check at one corner

# Load one corner as sign-off does
# Sign-off times each corner in a session of its own, and its SDC counts each port budget from the register
# clock pin nearest that corner's mean clock arrival. PORT_DB and PORT_SPEF are timed in PORT_MODE at
# PORT_CORNER, and PORT_OUT gets one Tcl list a line: "pick CLOCK PIN", "worst KIND SLACK", and "miss KIND
# SLACK ENDPOINT STARTPOINT" for each port path under PORT_FLOOR ps.
source $::env(PROJECT_ROOT)/flow/typ_corner.tcl
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set floor $::env(PORT_FLOOR)
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
}
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
# A load that the SDC sets is timed wrongly until the parasitics are read again.
read_spef $::env(PORT_SPEF)

# Write the picked pins
set out [open $::env(PORT_OUT).new w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock
    puts $out [list pick $clock [get_full_name $::clock_arrival::chosen($key)]]
}

# Collect the port paths
# A path counts where it starts at a data input or ends at an output. Each endpoint's worst path is taken.
set misses {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {kind delay} {setup max hold min} {
    set worst ""
    set seen [dict create]
    foreach ends [list [list -from $inputs] [list -to $outputs]] {
        set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -sort_by_slack]
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack >= $floor} continue
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[dict exists $seen $endpoint]} continue
            dict set seen $endpoint 1
            set miss [list miss $kind [format %.2f $slack] $endpoint [get_full_name [get_property $path startpoint]]]
            puts $out $miss
            lappend misses $miss
        }
    }
    if {$worst eq ""} {
        error "port check: no $kind path from or to a port at $corner in $mode"
    }
    puts $out [list worst $kind [format %.2f $worst]]
}
close $out
file rename -force $::env(PORT_OUT).new $::env(PORT_OUT)
puts "Port check: $corner $mode written to $::env(PORT_OUT)"
if {![info exists ::env(PORT_REPAIR)]} {
    exit
}

# Repair the misses by threshold voltage
# A cell's flavours share one layout, so a swap needs no route and keeps the extraction. With PORT_REPAIR
# set, each miss above has the cells of its worst path swapped one flavour slower for hold or faster for
# setup, those nearest the endpoint and with one load first, until it reads PORT_MARGIN ps. PORT_DB_OUT
# gets the layout.
proc endpoint_slack {endpoint kind} {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay [expr {$kind eq "hold" ? "min" : "max"}]]
    if {![llength $path]} {
        error "port repair: no $kind path to $endpoint"
    }
    return [get_property $path slack]
}

proc is_register {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

proc path_cells {endpoint kind} {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay [expr {$kind eq "hold" ? "min" : "max"}]]
    set cells {}
    foreach point [get_property $path points] {
        if {$point eq "NULL"} continue
        set pin [get_property $point pin]
        if {$pin eq "NULL" || [get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] in $cells || [is_register $cell]} continue
        lappend cells [get_full_name $cell]
    }
    set single {}
    set shared {}
    foreach name [lreverse $cells] {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/* -filter "direction==output"]] \
            -filter "direction==input"]
        if {[llength $loads] == 1} {
            lappend single $name
        } else {
            lappend shared $name
        }
    }
    return [concat $single $shared]
}

set flavours {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
proc swap_flavour {name step} {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L|R))$} $master - base flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    set other [get_lib_cells -quiet */$base[lindex $::flavours $index]]
    if {![llength $other]} {
        return ""
    }
    replace_cell $cell [lindex $other 0]
    return "$master to [get_name [lindex $other 0]]"
}

set margin $::env(PORT_MARGIN)
set swapped 0
set left 0
foreach miss $misses {
    lassign $miss - kind before endpoint
    set step [expr {$kind eq "hold" ? 1 : -1}]
    set slack [endpoint_slack $endpoint $kind]
    set swaps {}
    foreach pass {1 2} {
        foreach name [path_cells $endpoint $kind] {
            if {$slack >= $margin} break
            set change [swap_flavour $name $step]
            if {$change eq ""} continue
            set slack [endpoint_slack $endpoint $kind]
            lappend swaps "$name $change"
        }
    }
    incr swapped [llength $swaps]
    puts [format "Port repair at %s in %s: %s at %s from %.2f to %.2f ps, %d swaps: %s" $corner $mode $kind \
        $endpoint $before $slack [llength $swaps] [join $swaps {, }]]
    if {$slack < $margin} {
        incr left
    }
}
write_db $::env(PORT_DB_OUT)
puts "Port repair at $corner in $mode: $swapped cells swapped, [llength $misses] misses, $left under $margin ps"
