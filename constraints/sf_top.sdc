# sf_top constraints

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

# Clock cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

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

    # Every clk chain output is ANDed with scan_en before its port, the slices' in the RTL and the top's
    # own where the flow stitches them, so they carry data only in shift, where clk runs at 10 ns, and func
    # holds them at 0 by the case above. The flow, with scan_en free, would time them in one clk period
    # across the whole stack, so they get the shift period too.
    set_multicycle_path -setup 9 -from [get_clocks clk] -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 8 -from [get_clocks clk] -to [get_ports {scan_out[*]}]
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

# Bound the crossings between clk and cfg_clk
# The two clocks are asynchronous. Only the register handshake crosses: the request and the acknowledge
# through sf_sync, and the write, address, write data and read data, which are held stable while the
# synchronized handshake qualifies them. A bound of 1 ns keeps each of these well inside one clk period,
# so the held values have settled before the synchronized request or acknowledge is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold between asynchronous clocks has no fixed edge to check against, and the synchronizers and the
# held data make a late or early change harmless.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Give scan_en into the cfg_clk chain the shift period
# In the flow scan_en is free, and the bound above would time it into the scan enables of the cfg_clk chain
# in 1 ns. scan_en changes only between shift and capture, and cfg_clk runs at the 10 ns shift period in
# every mode, so these paths get one cfg_clk period. Both sign-off modes hold scan_en by case analysis and
# have no such path.
if {$sdc_mode eq "flow"} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]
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
set cfg_outside [at_mean_arrival cfg_clk]

# Sort the ports by clock
# The register port, its reset and the cfg_clk scan chain belong to cfg_clk. Every other port belongs to clk.
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[19]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[19]}]
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set request_inputs [get_ports {req_valid[*] req_data[*]}]
set result_outputs [get_ports {res_valid[*] res_data[*]}]

# Shift mode ports
# In shift every port gets 40% of the 10 ns period each way.
if {$sdc_mode eq "shift"} {
    set clk_inputs [concat $request_inputs [get_ports {res_ready[*] rst_n}] $clk_scan_inputs]
    set clk_outputs [concat $result_outputs [get_ports {req_ready[*]}] $clk_scan_outputs]
    set_input_delay {*}$outside -max 4000 $clk_inputs
    set_input_delay {*}$outside -min 0 $clk_inputs
    set_output_delay {*}$outside -max 4000 $clk_outputs
    set_output_delay {*}$outside -min 0 $clk_outputs
    set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
    set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
    set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
    set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
    return
}

# Requests from the cluster
set_input_delay {*}$outside -max 500 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 500 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready[*]}]

# Results to the snoop dispatch
set_output_delay {*}$outside -max 555 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 555 [get_ports {res_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {res_ready[*]}]

# Register port
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Reset and scan on clk
set clk_test_inputs [concat [get_ports rst_n] $clk_scan_inputs]
set_input_delay {*}$outside -max 500 $clk_test_inputs
set_input_delay {*}$outside -min 0 $clk_test_inputs
set_output_delay {*}$outside -max 500 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
