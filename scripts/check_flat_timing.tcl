# Flat timing check

source [file dirname [info script]]/check_common.tcl

set corner [check_env CHECK_CORNER]
set mode [check_env CHECK_MODE]
puts "Flat timing: sf_top with its slices, mode $mode, corner $corner"

# Load both levels
read_flat_design $corner [check_env CHECK_TOP_DIR] [check_env CHECK_SLICE_DIR]
read_mode [check_env CHECK_SDC] $::flat_spef $::flat_path
foreach level {sf_top sf_slice} dir [list $::env(CHECK_TOP_DIR) $::env(CHECK_SLICE_DIR)] {
    set note [open [check_file $dir/parasitics.txt]]
    puts "Flat timing: $level parasitics [string trim [read $note]]"
    close $note
}
report_parasitic_annotation

# Hold the scan flops' SE in shift
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every
# gated register untimed. The case is moved from scan_en onto the SE pins of the scan flops, so that
# the flops still shift while the gates, whose SE is then free, pass the clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name==SE"]
    set_case_analysis 1 $scan_enables
    puts "Flat timing: scan_en held at 1 on [llength $scan_enables] scan flops and left free at the clock gates"

    # Time no path from scan_en
    # Sign-off holds scan_en at 1 in shift, so it starts no path there. Freed here, it reached the scan_out
    # ports through the chains' output gates, a path that shift never has.
    set_false_path -from [get_ports scan_en]
}

# Count registers without a clock
set registers [all_registers -clock_pins]
set unclocked [lmap pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] && abs($arrival) < 1e9 ? [continue] : [get_full_name $pin]}
}]
puts "Flat timing: [llength $registers] register clock pins, [llength $unclocked] without a clock"
if {[llength $unclocked]} {
    check_fail "[llength $unclocked] registers are not clocked in $mode, for example [lrange $unclocked 0 2]"
}

# Report the worst paths
puts "Flat timing: worst setup path"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap} -digits 1
puts "Flat timing: worst hold path"
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -fields {slew cap} -digits 1

# Judge setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        check_fail "the timer gave no slack ($value)"
    }
}
puts [format "Flat timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "FIGURE flat_setup_wns_ps %s %s %.1f" $mode $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_ps %s %s %.1f" $mode $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_ps %s %s %.1f" $mode $corner $hold_wns]
puts [format "FIGURE flat_hold_tns_ps %s %s %.1f" $mode $corner $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL: negative slack in $mode at $corner"
    exit 1
}
puts "PASS: no negative slack in $mode at $corner"
