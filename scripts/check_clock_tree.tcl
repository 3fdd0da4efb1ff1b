# Flat clock tree check

source [file dirname [info script]]/check_common.tcl

set corner [check_env CHECK_CORNER]
set skew_limit_ps 100.0
set insertion_limit_ps 595.0
set slice_budget_ps 280.0
puts "Clock tree: flat sf_top with its slices, corner $corner"

# Load both levels
set slices [read_flat_design $corner [check_env CHECK_TOP_DIR] [check_env CHECK_SLICE_DIR]]
read_mode [check_env CHECK_SDC] $::flat_spef $::flat_path
foreach level {sf_top sf_slice} dir [list $::env(CHECK_TOP_DIR) $::env(CHECK_SLICE_DIR)] {
    set note [open [check_file $dir/parasitics.txt]]
    puts "Clock tree: $level parasitics [string trim [read $note]]"
    close $note
}

# Read the arrival at every sink
# Arrivals are the late rising edge at each register and macro clock pin, with the grade's derates.
set sinks [all_registers -clock clk -clock_pins]
if {![llength $sinks]} {
    check_fail "clk reaches no register"
}
set arrivals {}
set unknown {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
        lappend unknown [get_full_name $pin]
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
if {![llength $arrivals]} {
    check_fail "no clock pin of clk has an arrival"
}
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "Clock tree: %d sinks of clk, %d without an arrival" [llength $arrivals] [llength $unknown]]
puts [format "  earliest %7.1f ps  %s" $earliest $earliest_pin]
puts [format "  latest   %7.1f ps  %s" $latest $latest_pin]
puts [format "  insertion %6.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $latest $insertion_limit_ps $skew $skew_limit_ps]

# Split the insertion at each slice's clock pin
# A slice's own insertion runs from the first cell input behind its clk pin to its sinks.
set slice_worst 0.0
foreach slice $slices {
    set name [get_full_name $slice]
    set entries {}
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk] -filter "direction==input"] {
        lappend entries [get_property $pin arrival_max_rise]
    }
    if {![llength $entries]} {
        check_fail "$name/clk reaches no cell"
    }
    set entry [tcl::mathfunc::min {*}$entries]
    set inside [lmap item $arrivals {expr {[string first "$name/" [lindex $item 1]] == 0 ? [lindex $item 0] : [continue]}}]
    if {![llength $inside]} {
        check_fail "no sink inside $name has an arrival"
    }
    set top_part $entry
    set slice_part [expr {[tcl::mathfunc::max {*}$inside] - $entry}]
    set slice_spread [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}]
    set slice_worst [expr {max($slice_worst, $slice_part)}]
    puts [format "  %-20s top %6.1f ps, slice %6.1f ps (budget %.0f each), spread %5.1f ps over %d sinks" \
        $name $top_part $slice_part $slice_budget_ps $slice_spread [llength $inside]]
}
# The top's own sinks are those outside every slice; their flattened names keep one slash, before the pin.
set slice_names [lmap slice $slices {get_full_name $slice}]
set top_sinks [lmap item $arrivals {
    set name [lindex $item 1]
    if {[lsearch -exact $slice_names [lindex [split $name /] 0]] >= 0} continue
    lindex $item 0
}]
if {[llength $top_sinks]} {
    puts [format "  %-22s %d sinks from %6.1f to %6.1f ps" "top's own registers" [llength $top_sinks] \
        [tcl::mathfunc::min {*}$top_sinks] [tcl::mathfunc::max {*}$top_sinks]]
}

# Judge the figures
puts [format "FIGURE clock_insertion_ps %s %.1f" $corner $latest]
puts [format "FIGURE clock_skew_ps %s %.1f" $corner $skew]
puts [format "FIGURE slice_insertion_ps %s %.1f" $corner $slice_worst]
set misses {}
if {[llength $unknown]} {
    lappend misses "[llength $unknown] sinks without an arrival, for example [lrange $unknown 0 2]"
}
if {$latest > $insertion_limit_ps} {
    lappend misses [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit_ps]
}
if {$skew > $skew_limit_ps} {
    lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit_ps]
}
if {$slice_worst > $slice_budget_ps} {
    puts [format "Clock tree: slice insertion %.1f ps is over its %.0f ps budget" $slice_worst $slice_budget_ps]
}
if {[llength $misses]} {
    puts "FAIL: [join $misses {, }]"
    exit 1
}
puts "PASS: insertion and skew within their limits at $corner"
