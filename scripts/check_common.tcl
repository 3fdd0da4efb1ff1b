# Shared procedures of the own checks

# Stop with a failure
# A check that cannot run must fail, so every missing input ends the session with a non-zero status.
proc check_fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "environment variable $name is not set"
    }
    return $::env($name)
}

proc check_file {path} {
    if {![file readable $path]} {
        check_fail "$path does not exist"
    }
    return $path
}

# List a corner's Liberty files
# Every threshold voltage is read, so that a cell of any flavour in the netlist is timed. The SRAM has a
# typical view only, which serves every corner under the grade's own derate on it. In openroad the
# database is read first, which keeps the warning about Liberty cells without a layout out of the log.
proc corner_libraries {corner} {
    set tags [dict create slow SS fast FF typ TT]
    if {![dict exists $tags $corner]} {
        check_fail "unknown corner $corner"
    }
    set tag [dict get $tags $corner]
    set lib_dir [check_env FLOW_HOME]/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name date
            lappend files [check_file $lib_dir/asap7sc7p5t_${name}_${vt}_${tag}_nldm_${date}.lib.gz]
        }
        lappend files [check_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    lappend files [check_file $lib_dir/fakeram7_64x256.lib]
    return $files
}

proc read_corner_libraries {corner {extra {}}} {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } elseif {[info commands suppress_msg] ne ""} {
        suppress_msg 1212
    }
    foreach path [concat [corner_libraries $corner] $extra] {
        read_liberty [check_file $path]
    }
}

# Read a mode's constraints on a built tree
# The SDC places port budgets at the registers' mean clock arrival, which needs the tree and its wires,
# so the parasitics are read before the SDC. A load that the SDC sets is timed wrongly until the
# parasitics are read again, so they are read once more after it.
proc read_mode {sdc spef {path ""}} {
    set ::clock_tree_built 1
    read_parasitics $spef $path
    read_sdc [check_file $sdc]
    read_parasitics $spef $path
    set_propagated_clock [all_clocks]
}

proc read_parasitics {spef path} {
    foreach file $spef instance $path {
        if {$instance eq ""} {
            read_spef [check_file $file]
        } else {
            read_spef -path $instance [check_file $file]
        }
    }
}

# Classify a pin of the clock network
proc clock_pin_class {pin} {
    if {[get_property $pin is_register_clock]} {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [get_property $cell ref_name] eq "sf_slice"} {
            return macro
        }
        return register
    }
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $lib_cell is_buffer]} {
        return buffer
    }
    if {[get_property $lib_cell is_inverter]} {
        return inverter
    }
    if {[get_property $pin is_clock]} {
        return gate
    }
    return logic
}

# Trace the clock network from its source ports
# Each entry is {pin class driver}: the sink pins and the input and output pins of every buffer, inverter,
# clock gate or other cell that the clocks pass through, with the driving pin of each net.
proc clock_network {} {
    set found {}
    set seen [dict create]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend found [list $source root $source]
            lappend queue $source
        }
    }
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [get_ports -quiet [get_full_name $driver]]]} {
            set nets [get_nets -quiet [get_full_name $driver]]
        } else {
            set nets [get_nets -quiet -of_objects $driver]
        }
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set class [clock_pin_class $load]
                lappend found [list $load $class $driver]
                if {$class in {register macro}} continue
                foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
                    set output_name [get_full_name $output]
                    if {[dict exists $seen $output_name]} continue
                    dict set seen $output_name 1
                    lappend found [list $output $class $output]
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# Find the clock trunk nets
# The trunk is the net from each clock port and every net driven by a clock buffer, inverter or clock gate
# that drives no register or macro clock pin itself. Nets that drive such a pin are leaf nets.
# Returns the database nets, and leaves the number of clock nets in ::clock_net_count. The trunk layer
# check and the flow's trunk route both take the trunk from here.
proc clock_trunk_nets {block} {
    set network [clock_network]
    set loads [dict create]
    foreach entry $network {
        lassign $entry pin class driver
        if {$pin ne $driver} {
            dict lappend loads [get_full_name $driver] $class
        }
    }
    set ::clock_net_count [llength [dict keys $loads]]
    set trunk {}
    foreach entry $network {
        lassign $entry pin class driver
        if {$pin ne $driver} continue
        set name [get_full_name $pin]
        set classes [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]
        if {$class eq "root" || ($class in {buffer inverter gate} && "register" ni $classes && "macro" ni $classes)} {
            if {$class eq "root"} {
                set net [[$block findBTerm $name] getNet]
            } else {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net eq "NULL"} continue
            }
            if {$net eq "NULL" || $net eq ""} {
                check_fail "no database net behind $name"
            }
            lappend trunk $net
        }
    }
    return $trunk
}

# Read both levels flat
# The top's netlist is linked with the slice's, and each slice instance gets the slice's parasitics by
# its path. Returns the slice instances.
proc read_flat_design {corner top_dir slice_dir} {
    read_corner_libraries $corner
    read_verilog [check_file $slice_dir/netlist.v]
    read_verilog [check_file $top_dir/netlist.v]
    link_design sf_top
    set slices [get_cells -filter "ref_name==sf_slice" *]
    if {![llength $slices]} {
        check_fail "the top netlist holds no sf_slice instance"
    }
    set ::flat_spef [list [check_file $top_dir/parasitics.spef]]
    set ::flat_path [list ""]
    foreach slice $slices {
        lappend ::flat_spef [check_file $slice_dir/parasitics.spef]
        lappend ::flat_path [get_full_name $slice]
    }
    return $slices
}
