# Port path repair on the routed layout

source $::env(PROJECT_ROOT)/flow/typ_corner.tcl
set start [clock seconds]

# A port path under 1 ps counts as a miss, and a repair aims at 3 ps.
set port_floor 1.0
set port_margin 3.0
set port_modes {func shift}
set port_corners {fast typ slow}

# Start a port check session
# The session reads db and spef at one corner in one mode, as flow/port_check.tcl says, writes out and logs
# to log. Further words go to its environment.
proc start_check {corner mode db spef out log args} {
    file delete -force $out
    set command [list env PORT_CORNER=$corner PORT_MODE=$mode PORT_FLOOR=$::port_floor PORT_DB=$db \
        PORT_SPEF=$spef PORT_OUT=$out {*}$args $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 \
        $::env(PROJECT_ROOT)/flow/port_check.tcl > $log 2>@1]
    return [open |$command w]
}

# Read a port check's output
# Returns the misses as {corner mode kind slack endpoint start}, and prints the worst slacks.
proc read_check {corner mode out label} {
    set stream [open $out]
    set worst [dict create]
    set misses {}
    foreach line [split [string trim [read $stream]] \n] {
        switch -- [lindex $line 0] {
            pick {
                puts "Port check $label at $corner in $mode: [lindex $line 1] counts from [lindex $line 2]"
            }
            worst {
                dict set worst [lindex $line 1] [lindex $line 2]
            }
            miss {
                lappend misses [list $corner $mode {*}[lrange $line 1 end]]
            }
            default {
                close $stream
                error "port check: unread line in $out: $line"
            }
        }
    }
    close $stream
    if {![dict exists $worst setup] || ![dict exists $worst hold]} {
        error "port check: $out lacks a worst setup or hold line"
    }
    puts [format "Port check %s at %s in %s: worst port setup %.2f ps, hold %.2f ps" $label $corner $mode \
        [dict get $worst setup] [dict get $worst hold]]
    foreach miss $misses {
        lassign $miss corner mode kind slack endpoint startpoint
        puts "Port check $label: $kind miss at $corner in $mode, $slack ps, $startpoint to $endpoint"
    }
    return $misses
}

# Time the port paths at every corner and mode
# The six sessions run side by side at two threads each. A session that fails stops the repair.
proc check_ports {db spef label} {
    set sessions {}
    foreach corner $::port_corners {
        foreach mode $::port_modes {
            set out $::env(RESULTS_DIR)/5_4_ports_${label}_${corner}_$mode.txt
            set log $::env(LOG_DIR)/5_4_ports_${label}_${corner}_$mode.log
            lappend sessions [list $corner $mode $out $log [start_check $corner $mode $db $spef $out $log]]
        }
    }
    set failed {}
    foreach session $sessions {
        lassign $session corner mode out log channel
        if {[catch {close $channel}] || ![file exists $out]} {
            lappend failed "$corner $mode ($log)"
        }
    }
    if {[llength $failed]} {
        error "port check: the sessions at [join $failed {, }] failed"
    }
    set misses {}
    foreach session $sessions {
        lassign $session corner mode out
        lappend misses {*}[read_check $corner $mode $out $label]
    }
    return $misses
}

# Extract the routed layout
set db $::env(RESULTS_DIR)/5_route.odb
set spef $::env(RESULTS_DIR)/5_4_ports.spef
set ::env(ECO_EXTRACT_DB) $db
set ::env(ECO_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr

# Check the routed layout
# The flow's sessions load every corner and keep the port budgets' pin that the clock tree stage chose, so
# a port path that they leave met can miss in sign-off, which picks the pin at each corner on the final
# layout. The port paths are timed here as sign-off times them (flow/port_check.tcl). Where one misses, the
# session of its corner and mode swaps threshold voltages on its path, and the check runs again. The wires
# stay as routed, so the extraction holds. 5_route.odb is replaced only by a layout whose port paths all meet.
set misses [check_ports $db $spef 0]
if {![llength $misses]} {
    puts "Port repair: every port path meets at every corner and mode, the layout stays as routed"
    exit
}

# Repair and check again
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    foreach corner $port_corners {
        foreach mode $port_modes {
            if {![llength [lsearch -all -index 0 [lsearch -all -inline -index 1 $misses $mode] $corner]]} continue
            set out $::env(RESULTS_DIR)/5_4_ports_${round}_repair_${corner}_$mode.txt
            set log $::env(LOG_DIR)/5_4_ports_${round}_repair_${corner}_$mode.log
            set repaired $::env(RESULTS_DIR)/5_4_ports_${round}_${corner}_$mode.odb
            set channel [start_check $corner $mode $db $spef $out $log PORT_REPAIR=1 PORT_MARGIN=$port_margin \
                PORT_DB_OUT=$repaired]
            if {[catch {close $channel}] || ![file exists $repaired]} {
                puts "Port repair: WARNING the repair at $corner in $mode stopped ($log); 5_route.odb stays as routed"
                exit
            }
            set stream [open $log]
            foreach line [split [read $stream] \n] {
                if {[string match "Port repair at *" $line]} {
                    puts $line
                }
            }
            close $stream
            set db $repaired
        }
    }
    set misses [check_ports $db $spef $round]
    if {![llength $misses]} {
        file copy -force $db $::env(RESULTS_DIR)/5_route.odb
        puts "Port repair: every port path meets at every corner and mode after $round rounds,\
            [expr {([clock seconds] - $start) / 60.0}] minutes"
        exit
    }
}
puts "Port repair: WARNING [llength $misses] port paths still miss after $rounds rounds; 5_route.odb stays as\
    routed and sign-off judges them"
