# Functional mode

# Core clock
# The 130 MHz grade sets XDN_PERIOD_NS to 7.692 through its configuration.
set period 8.695
if {[info exists ::env(XDN_PERIOD_NS)]} {
    set period $::env(XDN_PERIOD_NS)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the scan controls at their mission values, so that only functional paths are timed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West input stream
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 3.5 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 4.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# East output stream
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 4.3 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
set_input_delay {*}$outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# South test ports
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 3.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Memory test ports
# mbist_run enters a two-flop synchronizer, so the tester may drive it at any time; it keeps the port budget here.
set_input_delay {*}$outside -max 3.5 [get_ports mbist_run]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_run]
set test_outputs [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -max 4.3 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Asynchronous reset
# rst_n takes a zero delay only so that it counts as constrained; the bound below runs from its pin.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asserted with no relation to clk and is released through the two-flop synchronizer,
# so its release is bounded to one clock period instead of being timed as a synchronous input.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a release that lands inside the hold window, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
