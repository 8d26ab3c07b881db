# Port timing of mir_engine at one corner, with the lane netlist linked into each lane
# Settings come from the environment: PORT_CORNER, PORT_LIBS, PORT_NETLISTS,
# PORT_TOP_SPEF, PORT_LANE_SPEF, PORT_LANES, PORT_SDC, PORT_DATA_PORTS and
# PORT_FIGURES.

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(PORT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier mir_engine

read_spef $::env(PORT_TOP_SPEF)
foreach lane $::env(PORT_LANES) {
    read_spef -path $lane $::env(PORT_LANE_SPEF)
}

# Constraints as the views read them
# The figures are taken as the timing views take theirs: from the clock pin,
# with the source latency at zero and no driving cell. The budgets are read
# before the tree counts, so that no input delay gets a reference pin, which
# could not be replaced below.
set ::clock_tree_built 0
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PORT_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set figures [open $::env(PORT_FIGURES) w]
puts $figures "corner $::env(PORT_CORNER)"

# Annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "the parasitic annotation report can't be read"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    } elseif {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
        puts "unannotated driver with loads: $name"
    }
}
puts $figures "unannotated_drivers $unannotated"

set inputs {}
foreach port [all_inputs -no_clocks] {
    lappend inputs $port
}

# The resets and the scan controls are bounded by a delay limit that leaves
# the clock latency out. The views time them against the clock all the same,
# so the limits are lifted here and their setup is measured as the views
# have it.
unset_path_exceptions -setup -from $inputs
set outputs [all_outputs]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}

# Inputs
# Each input gets a zero delay from each clock in turn, and only endpoints of
# that clock count, so every path starts at that clock's edge at zero. Like
# the views, setup is the late data delay and the setup time less the early
# clock latency, and hold the late clock latency and the hold time less the
# early data delay. Recovery and removal count as setup and hold.
foreach clock $clocks {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach {side role} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set margin [$end margin]
                set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                puts $figures "input $name $clock $role [format %.4f [expr {$worst * 1e9}]]"
            }
        }
    }
}

# Outputs
# The clock-to-output at the load of the constraints: latest at the late
# and earliest at the early delays.
foreach clock $clocks {
    set_output_delay 0 -clock [get_clocks $clock] $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {side word} {max latest min earliest} {
            set worst ""
            foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} {
                    continue
                }
                set value [$end data_arrival_time]
                if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                puts $figures "output $name $clock $word [format %.4f [expr {$worst * 1e9}]]"
            }
        }
    }
}

# Port registers
# The registers next to the data ports, for the clock arrival that the
# figures are read against. A register's arrival is midway between its early
# and late arrival, as the constraints measure the mean.
set data_inputs [get_ports $::env(PORT_DATA_PORTS) -filter "direction == input"]
set data_outputs [get_ports $::env(PORT_DATA_PORTS) -filter "direction == output"]
set registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne "" && [string match sg13g2_*df* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] $cell
    }
}
dict for {name cell} $registers {
    set pin [get_pins -of_objects $cell -filter "is_register_clock"]
    set clock_names [get_property $pin clocks]
    if {[llength $pin] != 1 || [llength $clock_names] != 1} {
        error "register $name has no single clock pin with one clock"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $figures "register $name [get_name $clock_names] [format %.4f [expr {($early + $late) / 2}]] $early $late"
}

# All of the top's registers
# The constraints measure their budget reference over every register of the
# top, with the lanes as blocks, so that mean is given beside.
set lanes $::env(PORT_LANES)
set totals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $lanes [lindex [split $name /] 0]] >= 0
            || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
        continue
    }
    set clock_names [get_property $pin clocks]
    if {[llength $clock_names] != 1} {
        continue
    }
    set clock [get_name $clock_names]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {![dict exists $totals $clock]} {
        dict set totals $clock {0 0.0}
    }
    lassign [dict get $totals $clock] count sum
    dict set totals $clock [list [incr count] [expr {$sum + $arrival}]]
}
dict for {clock total} $totals {
    lassign $total count sum
    puts $figures "top_registers $clock $count [format %.4f [expr {$sum / $count}]]"
}
close $figures
