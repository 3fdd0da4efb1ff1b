# Threshold voltage swaps on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PROJECT_ROOT)/flow/typ_corner.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# Annotate the routed wires
# A swap keeps the cell's layout and pins, so the ECO's extraction stays valid.
foreach scene $::env(CORNERS) {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_after.spef
}

proc worst {scene path_delay} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path_delay]
}

proc report_slack {label} {
    foreach scene $::env(CORNERS) {
        puts [format "Swap %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $scene \
            [worst $scene max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [worst $scene min]]
    }
}
report_slack before
set ::hold_fast [worst fast min]
set ::hold_typ [worst typ min]

# Collect the candidates
# The routed ECO moves setup by tens of picoseconds when it routes the layout again, so the last setup
# misses are taken here by swapping logic cells on failing paths from LVT to SLVT, which share a layout.
# Flops, clock cells and cells without an SLVT twin stay as they are. A pin's slack and slew properties
# come in the SDC's unit (ps) already, and are not scaled again, which would make the 5 ps margin count as
# none.
set setup_margin 5.0
set hold_floor 5.0
proc candidates {margin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master - base]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {[catch {expr {$slack < $margin}} failing] || !$failing} continue
        lappend found [list $inst $base $pin $slack]
    }
    lsort -real -index 3 $found
}

# Swap cell by cell
# A swap stays only where setup improves and the fast and typical corners keep their hold floor.
set swapped 0
set reverted 0
for {set pass 1} {$pass <= 4 && [worst slow max] < $setup_margin} {incr pass} {
    set pass_swaps 0
    foreach candidate [candidates $setup_margin] {
        lassign $candidate inst base pin
        set name [$inst getName]
        set before [worst slow max]
        set tns_before [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
        replace_cell $name ${base}_ASAP7_75t_SL
        set hold_ok [expr {[worst fast min] >= min($hold_floor, $::hold_fast) \
            && [worst typ min] >= min($hold_floor, $::hold_typ)}]
        if {!$hold_ok || [worst slow max] < $before \
                || [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] < $tns_before} {
            replace_cell $name ${base}_ASAP7_75t_L
            incr reverted
            continue
        }
        incr swapped
        incr pass_swaps
        if {[worst slow max] >= $setup_margin} break
    }
    puts [format "Swap pass %d: %d cells swapped, setup WNS %.1f ps" $pass $pass_swaps [worst slow max]]
    if {!$pass_swaps} break
}
puts "Swap: $swapped cells swapped to SLVT, $reverted tried and put back, [expr {[clock seconds] - $start}] s"

# Swap the drivers of slow transitions
# The ECO repairs transitions on its global route's estimate, and the detailed route can still lay a
# repaired net a little longer than its guide, which can leave a pin just over the limit at SS. A driver
# swapped to SLVT keeps its layout and drives harder, so the LVT driver of each net with a load over the
# limit less a tenth at the slow corner is swapped, where the transition falls, setup doesn't get worse
# than the margin or than it was, and hold keeps its floor.
# The limit is the grade's data transition limit (constraints/grade.tcl).
set slew_limit 120.0
set slew_floor [expr {0.9 * $slew_limit}]
proc slow_drivers {floor} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $floor} continue
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} continue
            set name [$driver getName]
            if {![dict exists $found $name] || [lindex [dict get $found $name] 1] < $slew} {
                dict set found $name [list [get_full_name $pin] $slew]
            }
        }
    }
    return $found
}
set slew_swapped 0
set slew_reverted 0
dict for {name record} [slow_drivers $slew_floor] {
    lassign $record pin_name slew
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master - base] || [regexp {^(SDF|DFF|ICG)} $base] || \
            [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
        puts [format "Swap: %s at %.1f ps, driven by %s (%s), which has no SLVT twin to take" $pin_name $slew $name $master]
        continue
    }
    set setup_before [worst slow max]
    replace_cell $name ${base}_ASAP7_75t_SL
    set slew_after [get_property [get_pins $pin_name] slew_max]
    set hold_ok [expr {[worst fast min] >= min($hold_floor, $::hold_fast) \
        && [worst typ min] >= min($hold_floor, $::hold_typ)}]
    if {!$hold_ok || $slew_after >= $slew || [worst slow max] < min($setup_margin, $setup_before)} {
        replace_cell $name ${base}_ASAP7_75t_L
        incr slew_reverted
        puts [format "Swap: %s at %.1f ps, driver %s put back (%.1f ps on SLVT)" $pin_name $slew $name $slew_after]
        continue
    }
    incr slew_swapped
    puts [format "Swap: %s from %.1f to %.1f ps with %s on SLVT" $pin_name $slew $slew_after $name]
}
puts "Swap: $slew_swapped drivers of slow transitions swapped to SLVT, $slew_reverted put back"
report_slack after

# Save
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
