# Layout repair helpers

# Record every cell's place and master
proc record_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Legalize the new and resized cells
# Every cell that is where it was and as it was stays locked, so that the rest of the layout and its
# timing stay as they were.
proc legalize_new_cells {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
        if {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Extract a layout in a session of its own
# Extraction in the repairing session rewrote every wire, after which the router read 300,000 markers,
# and its slack disagreed with sign-off's (hold by 15 ps, setup by 140 ps). The SPEF read for each corner
# agrees.
proc read_extracted {odb spef} {
    set ::env(ECO_EXTRACT_DB) $odb
    set ::env(ECO_EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr
    foreach scene $::env(CORNERS) {
        read_spef -corner $scene $spef
    }
}
