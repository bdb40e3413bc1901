source /opt/signoff/sdc.tcl

# CLOCKS
if {$::tre_mode eq "shift"} {
    set core_period 40.0
    set port_period 40.0
} else {
    set core_period 8.333
    set port_period 50.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
if {$::tre_mode eq "func"} {
    # Functional mode keeps the reset synchronizers and the capture path of every scan flop.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode leaves the clock gates to their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$::tre_mode eq "shift"} {
    # Shift mode bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode leaves scan_en free, so that its paths to the scan-enable pins of the flops and the test enables of
    # the clock gates are timed with the port budget and a hold check, and both inputs of each flop's scan mux are
    # timed at the shift clock.
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [all_outputs]
if {$::tre_mode ne "shift"} {
    set_load 0.025 [get_ports {rpl_* hnd_*}]
}

# MEMORY OUTPUTS
# The memory views limit every output to 6.4e-14 pF, a unit slip for 64 fF that no load meets, so the outputs are
# held to 64 fF here.
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_max_capacitance 0.064 [get_pins -of_objects $memories -filter "direction == output"]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT TIMING
set core_reference [at_mean_arrival clk]
set port_reference [at_mean_arrival reg_clk]

set core_reset [get_ports rst_n]
set port_reset [get_ports reg_rst_n]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set servo_inputs [get_ports {srv_speed_ok srv_speed[*]}]
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set detector_outputs [get_ports {rpl_* hnd_*}]
set core_test_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7]}]
set port_test_inputs [get_ports {scan_in[8]}]
set port_test_outputs [get_ports {scan_out[8]}]

if {$::tre_mode eq "shift"} {
    set_input_delay {*}$core_reference -max 10.0 [concat $core_reset $sample_inputs $servo_inputs $core_test_inputs]
    set_input_delay {*}$core_reference -min 0.0 [concat $core_reset $sample_inputs $servo_inputs $core_test_inputs]
    set_output_delay {*}$core_reference -max 10.0 [concat $detector_outputs $core_test_outputs]
    set_output_delay {*}$core_reference -min 0.0 [concat $detector_outputs $core_test_outputs]
    set_input_delay {*}$port_reference -max 10.0 [concat $port_reset $port_inputs $port_test_inputs]
    set_input_delay {*}$port_reference -min 0.0 [concat $port_reset $port_inputs $port_test_inputs]
    set_output_delay {*}$port_reference -max 10.0 [concat $port_outputs $port_test_outputs]
    set_output_delay {*}$port_reference -min 0.0 [concat $port_outputs $port_test_outputs]
} else {
    # resets, north edge
    set_input_delay {*}$core_reference -max 3.3 $core_reset
    set_input_delay {*}$core_reference -min 0.0 $core_reset
    set_input_delay {*}$port_reference -max 20.0 $port_reset
    set_input_delay {*}$port_reference -min 0.0 $port_reset

    # sample bus, west edge
    set_input_delay {*}$core_reference -max 3.3 $sample_inputs
    set_input_delay {*}$core_reference -min 0.0 $sample_inputs

    # servo, north edge
    set_input_delay {*}$core_reference -max 4.5 $servo_inputs
    set_input_delay {*}$core_reference -min 0.0 $servo_inputs

    # register port, north edge
    set_input_delay {*}$port_reference -max 20.0 $port_inputs
    set_input_delay {*}$port_reference -min 0.0 $port_inputs
    set_output_delay {*}$port_reference -max 20.0 $port_outputs
    set_output_delay {*}$port_reference -min 0.0 $port_outputs

    # replay and handoff, east edge
    set_output_delay {*}$core_reference -max 3.75 $detector_outputs
    set_output_delay {*}$core_reference -min 0.0 $detector_outputs

    # test, south edge
    set_input_delay {*}$core_reference -max 3.3 $core_test_inputs
    set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
    set_output_delay {*}$core_reference -max 3.75 $core_test_outputs
    set_output_delay {*}$core_reference -min 0.0 $core_test_outputs
    set_input_delay {*}$port_reference -max 3.3 $port_test_inputs
    set_input_delay {*}$port_reference -min 0.0 $port_test_inputs
    set_output_delay {*}$port_reference -max 3.75 $port_test_outputs
    set_output_delay {*}$port_reference -min 0.0 $port_test_outputs
}

# RESETS
# In func each reset is asserted asynchronously and released through its domain's synchronizer, so its port is
# bounded to one period of its own clock and has no removal requirement. In shift mode scan_mode bypasses the
# synchronizers and each reset pin drives the reset pins of its registers directly, so recovery and removal are timed
# against the propagated clocks with the port budgets above. The flow leaves scan_mode free, so that the reset reaches
# every register through the bypass: it bounds recovery to the shift cycle of 40 ns and repairs removal as shift mode
# times it.
if {$::tre_mode eq "func"} {
    set_max_delay $core_period -ignore_clock_latency -from $core_reset
    set_false_path -hold -from $core_reset
    set_max_delay $port_period -ignore_clock_latency -from $port_reset
    set_false_path -hold -from $port_reset
} elseif {$::tre_mode eq "flow"} {
    set_max_delay 40.0 -ignore_clock_latency -from $core_reset
    set_max_delay 40.0 -ignore_clock_latency -from $port_reset
} else {
    # Each reset port reaches the other domain only at that domain's synchronizer of it, so in shift mode that
    # crossing is bounded to the shift cycle and has no hold requirement.
    set_max_delay 40.0 -ignore_clock_latency -from $core_reset -to [get_clocks reg_clk]
    set_false_path -hold -from $core_reset -to [get_clocks reg_clk]
    set_max_delay 40.0 -ignore_clock_latency -from $port_reset -to [get_clocks clk]
    set_false_path -hold -from $port_reset -to [get_clocks clk]
}

# TEST CONTROLS IN THE FLOW
# The flow leaves scan_en and scan_mode free, so that repair also sees the shift paths. Both change only between
# shift cycles of 40 ns and feed both domains, so the flow bounds their paths to that cycle. scan_en keeps its hold
# check, which shift mode times. scan_mode is set before a test and held through it, and no sign-off mode leaves it
# free, so the flow does not hold-fix it.
if {$::tre_mode eq "flow"} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
    set_false_path -hold -from [get_ports scan_mode]
}

# CROSSINGS BETWEEN CLK AND REG_CLK
# Request and done levels cross through two-flop synchronizers, and the request word and read data are held stable
# while their level is in flight, so each crossing is bounded to one core period and has no hold requirement. In
# shift mode the tester drives both clock ports with its shift clock and scan_en reaches the scan flops of both
# domains, so there the bounds start at each domain's registers and at its data and scan inputs, and scan_en is timed
# into both domains. The reset ports have their own bounds above.
if {$::tre_mode eq "shift"} {
    set core_launch [concat [all_registers -clock clk] $sample_inputs $servo_inputs \
        [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
    set port_launch [concat [all_registers -clock reg_clk] $port_inputs $port_test_inputs]
} else {
    set core_launch [get_clocks clk]
    set port_launch [get_clocks reg_clk]
}
set_max_delay 8.333 -ignore_clock_latency -from $core_launch -to [get_clocks reg_clk]
set_false_path -hold -from $core_launch -to [get_clocks reg_clk]
set_max_delay 8.333 -ignore_clock_latency -from $port_launch -to [get_clocks clk]
set_false_path -hold -from $port_launch -to [get_clocks clk]
