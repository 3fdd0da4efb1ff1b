# Clock tree slew check

source [file dirname [info script]]/check_common.tcl

set level [check_env CHECK_LEVEL]
set mode [check_env CHECK_MODE]
set corner [check_env CHECK_CORNER]
set limit_ps 60.0
puts "Clock slew: $level, mode $mode, corner $corner"

# Load the level
read_db [check_file [check_env CHECK_DB]]
read_corner_libraries $corner [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : ""}]
set spef [check_file [check_env CHECK_SPEF]]
read_mode [check_env CHECK_SDC] $spef
set note [open [check_file [file rootname $spef].txt]]
puts "Clock slew: parasitics [string trim [read $note]]"
close $note

# Trace the clock network
set network [clock_network]
set counts [dict create]
foreach entry $network {
    dict incr counts [lindex $entry 1]
}
puts "Clock slew: [llength $network] pins ([join [lmap {class count} $counts {list $class $count}] {, }])"
if {![dict exists $counts register]} {
    check_fail "the clock network reaches no register"
}

# Read the slew at every pin
# A pin that the timer gives no slew cannot be judged and counts as a miss.
set measured {}
set unknown {}
foreach entry $network {
    lassign $entry pin class
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        lappend unknown [get_full_name $pin]
        continue
    }
    set master port
    if {$class ne "root"} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    lappend measured [list [expr {max($rise, $fall)}] [get_full_name $pin] $class $master]
}
set measured [lsort -real -decreasing -index 0 $measured]
set over [lmap item $measured {expr {[lindex $item 0] > $limit_ps ? $item : [continue]}}]

# Report the worst pins
puts [format "Clock slew: worst pins at %s, %s (limit %.0f ps)" $mode $corner $limit_ps]
foreach item [lrange $measured 0 9] {
    lassign $item slew name class master
    puts [format "  %7.1f ps  %-8s %-22s %s" $slew $class $master $name]
}
foreach class [dict keys $counts] {
    set worst [lsearch -inline -index 2 $measured $class]
    if {$worst ne ""} {
        puts [format "  worst %-8s %7.1f ps" $class [lindex $worst 0]]
    }
}
if {[llength $unknown]} {
    puts "Clock slew: [llength $unknown] pins have no slew, for example [lrange $unknown 0 4]"
}
puts [format "FIGURE clock_slew_ps %s %s %s %.1f" $level $mode $corner [lindex $measured 0 0]]
if {[llength $over] || [llength $unknown]} {
    puts "FAIL: [llength $over] clock pins over $limit_ps ps, [llength $unknown] without a slew"
    exit 1
}
puts "PASS: all [llength $measured] clock pins within $limit_ps ps"
