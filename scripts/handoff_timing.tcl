# Port timing of a level at one corner under its standalone hand-off constraints
# Settings come from the environment: HANDOFF_DESIGN, HANDOFF_CORNER,
# HANDOFF_LIBS, HANDOFF_NETLISTS, HANDOFF_SPEF, HANDOFF_LANE_SPEF,
# HANDOFF_LANES (none for the lane), HANDOFF_SDC, HANDOFF_WORK and
# HANDOFF_FIGURES.

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(HANDOFF_DESIGN)

read_spef $::env(HANDOFF_SPEF)
set lanes [expr {[info exists ::env(HANDOFF_LANES)] ? $::env(HANDOFF_LANES) : ""}]
foreach lane $lanes {
    read_spef -path $lane $::env(HANDOFF_LANE_SPEF)
}

# Constraints
# They are read with source disabled, so that a file they name fails the
# session. The driving cells are passed over, as for the design's own port
# timing, because its figures take ideal slews at the inputs.
rename source source_kept
proc source {args} {
    error "the hand-off constraints source [lindex $args end]"
}
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
rename source {}
rename source_kept source
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "corner $::env(HANDOFF_CORNER)"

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

# Port delays as the timer holds them
# write_sdc gives every port delay on a line of its own, with its clock, its
# reference pin and its value, whatever Tcl the file used to set it.
set written $::env(HANDOFF_WORK)/written_$::env(HANDOFF_CORNER).sdc
write_sdc -digits 6 $written
set stream [open $written]
set delays {}
foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay (\S+) .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> kind value clock]} {
        continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
        error "no single port in: $line"
    }
    set sides {max min}
    if {[string match "* -min *" $line]} {
        set sides min
    } elseif {[string match "* -max *" $line]} {
        set sides max
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
    set reference [string map {\\/ /} $reference]
    foreach side $sides {
        dict set delays $kind $port $side [list $clock $reference $value]
    }
}
close $stream

# Reference pins
# Each is read midway between its early and late arrival, as the mean that
# it stands for is counted.
set references {}
dict for {kind ports} $delays {
    dict for {port sides} $ports {
        dict for {side entry} $sides {
            lassign $entry clock reference
            if {$reference eq ""} {
                puts $figures "unreferenced $kind $port $clock"
            } elseif {![dict exists $references $clock]} {
                dict set references $clock $reference
            } elseif {[dict get $references $clock] ne $reference} {
                puts $figures "unreferenced $kind $port $clock $reference"
            }
        }
    }
}
dict for {clock reference} $references {
    set pin [get_pins $reference]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $figures "reference $clock $reference [format %.4f [expr {($early + $late) / 2}]] $early $late"
}

# Inputs
# Each figure is taken from the clock pin, as the design's port timing takes
# it: the path's own delay from the port, with the capture latency and the
# setup or hold time. The port's arrival must be its delay counted from the
# reference pin's late arrival for setup and early arrival for hold.
dict for {port sides} [dict get $delays input] {
    foreach {side role} {max setup min hold} {
        if {![dict exists $sides $side]} {
            continue
        }
        lassign [dict get $sides $side] clock reference value
        set worst ""
        foreach end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_unconstrained]} {
                continue
            }
            set start [[$end path] start_path]
            set pin [get_pins $reference]
            set expected [expr {$value * 1e-9 + [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]] * 1e-9}]
            if {abs([$start arrival] - $expected) > 1e-13} {
                error "$port: the $side arrival at the port is [$start arrival], not its delay from $reference ($expected)"
            }
            set delay [expr {[$end data_arrival_time] - [$start arrival]}]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            set figure [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
            if {$worst eq "" || $figure > $worst} {
                set worst $figure
            }
        }
        if {$worst ne ""} {
            puts $figures "input $port $clock $role [format %.4f [expr {$worst * 1e9}]]"
        }
    }
}

# Outputs
# The clock-to-output at the constraints' load, latest at the late and
# earliest at the early delays.
dict for {port sides} [dict get $delays output] {
    foreach {side word} {max latest min earliest} {
        if {![dict exists $sides $side]} {
            continue
        }
        set clock [lindex [dict get $sides $side] 0]
        set worst ""
        foreach end [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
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
            puts $figures "output $port $clock $word [format %.4f [expr {$worst * 1e9}]]"
        }
    }
}

# The level's own registers
# Their mean arrival in this session, with the lanes left out of the top's,
# and the earliest register of each clock.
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
        dict set totals $clock [list 0 0.0 $arrival [get_full_name $pin]]
    }
    lassign [dict get $totals $clock] count sum earliest first
    if {$arrival < $earliest} {
        set earliest $arrival
        set first [get_full_name $pin]
    }
    dict set totals $clock [list [incr count] [expr {$sum + $arrival}] $earliest $first]
}
dict for {clock total} $totals {
    lassign $total count sum earliest first
    puts $figures "top_registers $clock $count [format %.4f [expr {$sum / $count}]]"
    puts $figures "earliest_register $clock $first [format %.4f $earliest]"
}
close $figures
