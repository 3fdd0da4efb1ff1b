# Abstract views of a routed block

# Load one corner
# Each timing view is written with only its own corner loaded, since with several the fast view gets the
# slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
set stage 6_final
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, which would hide hold at the top.
set ::sdc_port_drivers 0
# The views keep the port budgets without the flow's input margin.
set ::sdc_port_margin 0
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PROJECT_ROOT)/flow/stage_setup.tcl
# Annotate the extracted parasitics
# An earlier stage has no SPEF, and its views then rest on placement estimates.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view
set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_file
puts "Abstract: $::env(DESIGN_NAME)_$corner.lib"

# Fold the grade's derates into the view's input checks
# write_timing_model times the block without set_timing_derate, so the setup and hold requirements that it
# writes at each input are those of a block without derates, and the top then misses setup that flat timing
# finds. The clock-to-output arcs are cell arcs of the block's instance, which the top's grade derates, and
# are left as written. For each data input and each data edge, the worst setup and hold slack are timed
# from the block's clock port with the grade on and with every derate at 1.0. The difference is the
# requirement that the derates add, and it is added to the view's constraint.
foreach port [get_ports * -filter "direction==input"] {
    if {[get_full_name $port] ne "clk"} {
        set_input_delay 0 -clock clk $port
    }
}
proc abstract_port_slack {port edge kind} {
    set paths [find_timing_paths -${edge}_from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set fold_ports {}
foreach port [get_ports * -filter "direction==input"] {
    if {[get_full_name $port] ne "clk"} {
        lappend fold_ports $port
    }
}
set graded [dict create]
foreach port $fold_ports {
    foreach edge {rise fall} {
        foreach kind {max min} {
            dict set graded [get_full_name $port],$edge,$kind [abstract_port_slack $port $edge $kind]
        }
    }
}
foreach type {-cell_delay -net_delay} {
    set_timing_derate -late 1.0 $type
    set_timing_derate -early 1.0 $type
}
if {[llength $grade_sram_cells]} {
    set_timing_derate -late 1.0 -cell_delay $grade_sram_cells
    set_timing_derate -early 1.0 -cell_delay $grade_sram_cells
}
set fold [dict create]
foreach port $fold_ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach kind {max min} {
            set with [dict get $graded $name,$edge,$kind]
            set without [abstract_port_slack $port $edge $kind]
            if {($with eq "") != ($without eq "")} {
                error "abstract: $name $edge $kind is timed with the derates or without them, not both"
            }
            if {$with ne ""} {
                dict set fold $name,$edge,[expr {$kind eq "max" ? "setup" : "hold"}] [expr {$without - $with}]
            }
        }
    }
}
set stream [open $view_file]
set lines [split [read $stream] "\n"]
close $stream
set pin ""
set type ""
set edge ""
set folded 0
set largest [dict create setup 0.0 hold 0.0]
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line - name]} {
        set pin $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line - kind]} {
        set type $kind
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
        set type ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line - which]} {
        set edge $which
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);\s*)$} $line - head value tail]} {
        if {![dict exists $fold $pin,$edge,$type]} {
            error "abstract: the view has a $type check on $pin ($edge) that was not timed"
        }
        set added [dict get $fold $pin,$edge,$type]
        set line [format "%s%.5f%s" $head [expr {$value + $added}] $tail]
        if {$added > [dict get $largest $type]} {
            dict set largest $type $added
        }
        incr folded
        set edge ""
    } elseif {$type ne "" && $edge ne "" && [regexp {values\(} $line]} {
        error "abstract: unparsed constraint line for $pin: $line"
    }
    lappend out $line
}
if {!$folded} {
    error "abstract: no input check of the view was found to fold the derates into"
}
set stream [open $view_file w]
puts -nonewline $stream [join $out "\n"]
close $stream
puts [format "Abstract: derates folded into %d input checks, at most %.1f ps setup and %.1f ps hold" \
    $folded [dict get $largest setup] [dict get $largest hold]]

# Write the layout view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    puts "Abstract: $::env(DESIGN_NAME).lef"
}
