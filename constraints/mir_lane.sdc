# mir_lane constraints for the flow, sourced by each sign-off mode's file

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clock
set core_period [expr {$sdc_mode eq "shift" ? 40.0 : 8.695}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# The flow leaves scan_en and test_mode free, so that the shift paths get hold
# repair at the functional clock.
if {$sdc_mode eq "func"} {
    # Scan controls inactive in functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Scan controls active in shift mode
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every lane port is registered at the port gap, and the top owns the other
# 3.5 ns of each path. Shift mode gives every port half of the 40 ns period.
# rst_n comes from the top's reset synchronizer, so its release is timed here
# like any other input.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lane_inputs [get_ports {rst_n bc_valid bc_data[*] cfg_trial0[*] cfg_trial1[*] rq_valid[*] scan_en test_mode scan_in[*]}]
set lane_outputs [get_ports {ro_valid[*] ro_data0[*] ro_data1[*] scan_out[*]}]
set port_budget [expr {$sdc_mode eq "shift" ? 0.5 * $core_period : 3.5}]

set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max $port_budget $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
