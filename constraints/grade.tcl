# Ageing grade set-up

# Derate cell delays
# Late is 5% OCV plus 6% ageing. Early stays at the OCV figure, so hold takes no ageing credit.
set_timing_derate -late 1.11 -cell_delay
set_timing_derate -early 0.95 -cell_delay

# Derate the SRAM's typical-only view
# The fakeram Liberty has no slow or fast corner, so it gets 5% more either way.
set grade_sram_cells [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $grade_sram_cells]} {
    set_timing_derate -late 1.16 -cell_delay $grade_sram_cells
    set_timing_derate -early 0.90 -cell_delay $grade_sram_cells
}

# Derate net delays
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# Limit transitions
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [all_clocks]
set_max_transition 120 -data_path [all_clocks]

# Confine clock trunks
# The clock-tree step routes the tree from the root to the level above the leaf buffers on these layers.
set ::clock_trunk_layers [dict create sf_slice {M5 M6} sf_top {M6 M7}]
