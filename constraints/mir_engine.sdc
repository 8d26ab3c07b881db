# mir_engine constraints for the flow, sourced by each sign-off mode's file

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clocks
# aclk is clk divided by two outside the block, so both start at one origin
# and every path between them is timed as a synchronous path.
set core_period [expr {$sdc_mode eq "shift" ? 40.0 : 8.695}]
set axi_period [expr {$sdc_mode eq "shift" ? 40.0 : 2 * $core_period}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip keeps the aclk pin edge within 0.3 ns of the clk pin edge, so that
# skew is added to the uncertainty of every path between the two clocks. It is
# not a source latency range on aclk: the timer would then charge it to paths
# that start and end on aclk as well, the AXI ports among them, where launch
# and capture see the same pin edge and nothing of the range is credited back.
foreach {from to} {clk aclk aclk clk} {
    set_clock_uncertainty -setup [expr {0.26 + 0.3}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {0.05 + 0.3}] -from [get_clocks $from] -to [get_clocks $to]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
if {$sdc_mode eq "func"} {
    # Scan controls inactive in functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Scan controls active in shift mode
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The flow leaves scan_en and test_mode free, so that the shift paths get
    # hold repair. Both change only with the slow tester clock, and each of
    # their settings is timed in its own sign-off mode, so the flow bounds
    # their paths by half the shift period only.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Each budget is the time outside the block, counted from the mean clock
# arrival at the registers. Shift mode gives every port half of the 40 ns
# period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# Neighbour skew
# The chip balances its neighbours to that mean arrival, and a neighbour
# clocked late or early by some skew needs that much minimum delay outside
# the block, taken here with nothing for the neighbour's own clock-to-output.
# Every data port takes the 0.8 ns that a neighbour's registers may spread.
# The streams are registered at their ports, so a hold delay at an input
# delays one register and takes nothing from the stream's setup budget.
set neighbour_skew 0.8

proc set_port_budget {outside budget skew inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min [expr {-$skew}] $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min [expr {-$skew}] $outputs
    }
}

proc budget {functional} {
    global sdc_mode core_period
    expr {$sdc_mode eq "shift" ? 0.5 * $core_period : $functional}
}

# SEM stream
set_port_budget $core_outside [budget 3.5] $neighbour_skew \
    [get_ports {sem_data[*] sem_valid}] [get_ports sem_ready]

# Reference stream
set_port_budget $core_outside [budget 4.8] $neighbour_skew \
    [get_ports {ref_data[*] ref_valid}] [get_ports ref_ready]

# Result stream
set_port_budget $core_outside [budget 3.9] $neighbour_skew \
    [get_ports res_ready] [get_ports {res_data[*] res_valid}]

# AXI4-Lite
set_port_budget $axi_outside [budget [expr {0.5 * $axi_period}]] $neighbour_skew \
    [get_ports s_axi_* -filter "direction == input"] \
    [get_ports s_axi_* -filter "direction == output"]

# Scan
# Chains 0 to 10 run on clk (0 to 7 through the lanes), chain 11 on aclk.
# scan_en and test_mode keep no minimum delay, because case analysis leaves
# them without a hold check in both modes.
set_port_budget $core_outside [budget [expr {0.5 * $core_period}]] 0.0 \
    [get_ports {scan_en test_mode}] {}
set_port_budget $core_outside [budget [expr {0.5 * $core_period}]] $neighbour_skew \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_port_budget $axi_outside [budget [expr {0.5 * $axi_period}]] $neighbour_skew \
    [get_ports {scan_in[11]}] [get_ports {scan_out[11]}]

# Asynchronous resets
# rst_n and aresetn assert asynchronously and are released through reset
# synchronizers, so they carry no input delay. In functional mode each is
# bounded to one core period from the pin to the synchronizers that it resets.
# In shift mode test_mode bypasses the synchronizers and the reset reaches
# every register, held by the tester through the shift, so half the shift
# period bounds it. The flow, with test_mode free, takes that bound too.
set reset_bound [expr {$sdc_mode eq "func" ? $core_period : 20.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# No clock launches them, so a hold check on them has no meaning.
set_false_path -hold -from [get_ports {rst_n aresetn}]
