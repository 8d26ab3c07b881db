# mir_engine after the port ECO, sourced by each of its sign-off modes

source [file join [file dirname [info script]] mir_engine.sdc]

# Neighbour skew at every data port
# With the streams registered at their ports, every data port takes the full
# 0.8 ns that a neighbour's registers may spread, as minimum delay outside
# against the mean arrival. These replace the smaller minimum delays of the
# release 1.0 constraints. scan_en, test_mode and the resets keep theirs,
# because case analysis or a false path leaves them without a hold check.
set neighbour_skew 0.8

set_input_delay {*}$core_outside -min [expr {-$neighbour_skew}] \
    [get_ports {sem_data[*] sem_valid ref_data[*] ref_valid res_ready}]
set_output_delay {*}$core_outside -min [expr {-$neighbour_skew}] \
    [get_ports {sem_ready ref_ready res_data[*] res_valid}]

set_input_delay {*}$core_outside -min [expr {-$neighbour_skew}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$core_outside -min [expr {-$neighbour_skew}] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$axi_outside -min [expr {-$neighbour_skew}] [get_ports {scan_in[11]}]
set_output_delay {*}$axi_outside -min [expr {-$neighbour_skew}] [get_ports {scan_out[11]}]
