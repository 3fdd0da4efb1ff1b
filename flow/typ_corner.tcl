# Add the typical corner to a session ahead of load_design
# Sign-off also times TT, so the post-route steps repair and check hold there as well. A block view has a
# typical twin of its slow file, and a macro with one view serves every corner.
if {![info exists ::env(TYP_LIB_FILES)]} {
    set typ_libs $::env(TC_NLDM_LIB_FILES)
    foreach lib [lrange $::env(SLOW_LIB_FILES) [llength $::env(WC_NLDM_LIB_FILES)] end] {
        set typ [string map {_slow.lib _typ.lib} $lib]
        lappend typ_libs [expr {[file exists $typ] ? $typ : $lib}]
    }
    set ::env(TYP_LIB_FILES) $typ_libs
}
if {"typ" ni $::env(CORNERS)} {
    set ::env(CORNERS) "$::env(CORNERS) typ"
}
