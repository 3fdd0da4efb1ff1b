# sf_slice constraints

# Pick the mode
# The flow reads this file with scan_en free, so that the timer sees clocks through the gates and repairs
# hold on chain links. The sign-off files set sdc_mode to func or shift before they source it.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

# Clock clk
set clk_period 1111
if {$sdc_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Apply the grade
source $constraints_dir/grade.tcl

# Hold scan_en for the sign-off modes
if {$sdc_mode eq "func"} {
    # Functional mode keeps every chain link open and times capture through the clock gates.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode selects the chain links and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The flow leaves scan_en free, but it changes only between shift and capture under the 10 ns shift
    # clock, so its paths get the nine clk periods of one shift period.
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# Relax scan_in outside shift
# The scan flop's SI setup arc has no condition on SE, so with clk at 1.111 ns scan_in is timed into SI
# although no register takes SI while scan_en is 0. Sign-off's equivalence check holds scan_en at 0 and
# proves every register equal to the RTL, which has no path from scan_in, so these paths get the nine clk
# periods of one shift period. scan_out keeps its one-cycle budget.
if {$sdc_mode ne "shift"} {
    set_multicycle_path -setup 9 -from [get_ports {scan_in[*]}] -to [get_clocks clk]
    set_multicycle_path -hold 8 -from [get_ports {scan_in[*]}] -to [get_clocks clk]
}

# Drive and load the ports
# The abstract's timing views are written without a driving cell, since write_timing_model would add it
# to every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Leave a margin on the inputs in the flow
# Flat timing across the hierarchy reads the path from res_ready into a result-queue clock gate's enable
# about 37 ps worse than the slice alone does at SS. res_ready comes from a top port, so its launch shares
# no clock path with the capture, and flat timing then likely counts the derates over the top's part of
# the tree, which the slice alone does not see. The flow therefore repairs res_ready's paths against 40 ps
# more input delay, and the other inputs, which come from top registers, against 20 ps.
# res_ready also gets a hold margin of 40 ps in the flow. The top launches it from its port at the top's
# mean register arrival and reaches the slice pin through a few buffers, so at FF it arrives before the
# slice's own registers. Without the margin the top's hold repair pads the shared net ahead of the pins,
# and each such buffer costs setup on res_ready's long path into the result queue. With the margin the
# slice pads res_ready's short paths itself, at no cost to its own worst setup.
# The sign-off modes and the timing views, which set ::sdc_port_margin to 0, keep the budgets as they stand.
set port_margin 0
set result_margin 0
set result_hold_margin 0
if {$sdc_mode eq "flow"} {
    set port_margin 20
    set result_margin 40
    set result_hold_margin 40
}
if {[info exists ::sdc_port_margin]} {
    set port_margin $::sdc_port_margin
    set result_margin $::sdc_port_margin
    set result_hold_margin $::sdc_port_margin
}

# Shift mode ports
# In shift every port gets 40% of the 10 ns period each way.
if {$sdc_mode eq "shift"} {
    set data_inputs [all_inputs -no_clocks]
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
    return
}

# Requests from the crossbar register
# The top's crossbar register beside the slice launches req_*. Its clock-to-output and the wire across the
# west column take about 200 ps at SS. That side gets half the period, which leaves the input stage 523 ps.
set request_inputs [get_ports {req_valid req_core[*] req_data[*]}]
set_input_delay {*}$outside -max [expr {555 + $port_margin}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 555 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Results to the top's east edge
# res_* go straight to the top's result ports, which carry 555 ps of output delay, through the east strip's
# buffers and about 10 um of wire, taken as 55 ps. res_ready comes back the same way from a port with 555 ps
# of input delay.
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 610 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max [expr {610 + $result_margin}] [get_ports res_ready]
set_input_delay {*}$outside -min [expr {0 - $result_hold_margin}] [get_ports res_ready]

# Control from and status to the register file
# The register file in the top's west column drives ctl_* from its registers and samples stat_* through its
# read multiplexer. Each side gets half the period.
set control_inputs [get_ports {ctl_enable ctl_clear_log ctl_clear_count ctl_inject}]
set_input_delay {*}$outside -max [expr {555 + $port_margin}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set status_outputs [get_ports {stat_ready stat_log[*] stat_count[*]}]
set_output_delay {*}$outside -max 555 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Reset from the top's reset register
# The top registers rst_n in the west column and drives all eight slices through a buffer tree along the
# stack, taken as 300 ps at SS.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The scan pins come straight from the top's pins, which carry the top's 500 ps.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
