# Flat timing of mir_engine with the lane netlist linked into each lane, at one corner
# Settings come from the environment: FLAT_CORNER, FLAT_LIBS, FLAT_NETLISTS,
# FLAT_TOP_SPEF, FLAT_LANE_SPEF, FLAT_LANES, FLAT_SDC, FLAT_CLOCK_TREE and
# FLAT_FIGURES.

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier mir_engine

# Parasitics
# Each lane copy takes the lane's file under its own instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $::env(FLAT_LANES) {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Constraints
# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read, so the parasitics come first. A placed top has
# no tree yet: its clocks stay ideal for the slack, and its budgets count
# from the clock pin.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set figures [open $::env(FLAT_FIGURES) w]
puts $figures "corner $::env(FLAT_CORNER)"

# Annotation
# A driver counts only if its net has a load and is no tie cell: open SRAM
# outputs, unused inputs and constants need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "the parasitic annotation report can't be read"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
    } else {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "unannotated driver $name is not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {$loads} {
        lappend unannotated $name
    }
}
puts "unannotated drivers with loads: [llength $unannotated] [lrange $unannotated 0 19]"
puts $figures "unannotated_drivers [llength $unannotated]"

# Slack
puts $figures "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $figures "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $figures "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $figures "hold_tns_ns [format %.3f [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Paths across the lane boundary
# Every pin of a lane instance is a boundary pin, so a path through one of
# them crosses between the top and that lane.
set boundary {}
foreach lane $::env(FLAT_LANES) {
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin name] ni {clk}} {
            lappend boundary $pin
        }
    }
}
puts $figures "boundary_pins [llength $boundary]"
foreach {side name} {max setup min hold} {
    with_output_to_variable paths {report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -format end}
    puts $paths
    set rows 0
    foreach line [split $paths \n] {
        if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(?:\s+\((?:VIOLATED|MET)\))?$} [string trim $line] -> endpoint required arrival slack]} {
            puts $figures "crossing_${name}_path $slack $endpoint"
            incr rows
        }
    }
    if {!$rows} {
        error "no $name path crosses a lane boundary, or the report can't be read"
    }
}
report_checks -path_delay max -through $boundary
report_checks -path_delay min -through $boundary

# Paths by bus and lane
# A bus's paths in a lane are those into its station registers of that lane
# and those out of them to the lane's pins of the bus, or, for the readout,
# to the entropy unit. Scan paths out of a station end on a scan pin and are
# left out. The trunk serves the broadcast of every lane. LANE in a pattern
# stands for the lane's number.
set buses {
    broadcast     {bc_valid bc_data}           {^bc_station_(data|valid)_q\[LANE\]}
    readout       {ro_valid ro_data0 ro_data1} {^ro_station_(valid|data0|data1)_q\[LANE\]}
    configuration {cfg_trial0 cfg_trial1}      {^cfg_station_q\[LANE\]}
    requests      {rq_valid}                   {^rq_station_q\[LANE\]}
    lane_reset    {rst_n}                      {^u_lane_rst_syncLANE/}
}
set top_cells {}
foreach cell [get_cells *] {
    lappend top_cells [list [string map {\\ {}} [get_full_name $cell]] $cell]
}

proc cells_matching {pattern} {
    set found {}
    foreach item $::top_cells {
        if {[regexp $pattern [lindex $item 0]]} {
            lappend found [lindex $item 1]
        }
    }
    return $found
}

proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[get_property $pin name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst_bus_path {bus group leg args} {
    foreach {side name} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
        set worst {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                continue
            }
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {[llength $worst]} {
            lassign $worst slack start end
            puts $::figures "bus_${name}_path $bus $group $leg [format %.3f $slack] [string map {\\ {}} $start] [string map {\\ {}} $end]"
        } else {
            puts $::figures "bus_${name}_path $bus $group $leg none"
        }
    }
}

set trunk [cells_matching {^bc_trunk_(data|valid)_q}]
set stations_everywhere {}
foreach lane $::env(FLAT_LANES) {
    set number [regsub {^\D+} $lane {}]
    lappend stations_everywhere {*}[cells_matching "^bc_station_(data|valid)_q\\\[$number\\\]"]
}
worst_bus_path broadcast trunk in -to [data_pins $trunk]
worst_bus_path broadcast trunk out -from $trunk -to [data_pins $stations_everywhere]
set entropy [cells_matching {^u_entropy/}]
foreach lane $::env(FLAT_LANES) {
    set number [regsub {^\D+} $lane {}]
    foreach {bus prefixes pattern} $buses {
        set stations [cells_matching [string map [list LANE $number] $pattern]]
        set pins {}
        foreach pin [get_pins $lane/*] {
            if {[regsub {\[.*$} [get_property $pin name] {}] in $prefixes} {
                lappend pins $pin
            }
        }
        if {![llength $stations] || ![llength $pins]} {
            error "$bus of $lane: [llength $stations] station registers and [llength $pins] lane pins found"
        }
        worst_bus_path $bus $lane in -to [data_pins $stations]
        if {$bus eq "readout"} {
            worst_bus_path $bus $lane out -from $stations -to [data_pins $entropy]
        } else {
            worst_bus_path $bus $lane out -from $stations -through $pins
        }
    }
}

# Lane budgets in place
# Each lane's port budgets count from its own mean clock arrival at its
# registers. In place, an input uses the time from that mean edge to its
# arrival at the pin, and an output the time from the pin's required time
# to the next mean edge. The least delays use the earliest arrival and the
# hold requirement. Every group is taken at its worst pin. The scan pins are
# left out, because this session holds the functional mode, where scan_en is
# 0 and no path through them is real.
set period [get_property [get_clocks clk] period]
foreach lane $::env(FLAT_LANES) {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match $lane/* [get_full_name $pin]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        error "no register of $lane is clocked"
    }
    set mean [expr {$total / $count}]
    puts $figures "lane_mean_arrival $lane [format %.3f $mean]"
    foreach group {rst_n bc cfg rq ro} {
        set pattern [expr {$group eq "rst_n" ? "rst_n" : "${group}_*"}]
        set worst [dict create input_max {} input_min {} output_max {} output_min {}]
        foreach pin [get_pins -quiet $lane/$pattern] {
            # A pin that no timed path reaches (tied or unread) has no figures.
            set direction [get_property $pin direction]
            set times [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
                get_property $pin $property
            }]
            if {[lsearch -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
                continue
            }
            lassign $times max_rise max_fall min_rise min_fall
            set late [expr {max($max_rise, $max_fall)}]
            set early [expr {min($min_rise, $min_fall)}]
            if {abs($late) > 1e20 || abs($early) > 1e20} {
                continue
            }
            if {$direction eq "input"} {
                set used_max [expr {$late - $mean}]
                set used_min [expr {$early - $mean}]
                set kinds {input_max input_min}
            } else {
                set slack_max [get_property $pin slack_max]
                set slack_min [get_property $pin slack_min]
                if {![string is double -strict $slack_max] || ![string is double -strict $slack_min]
                    || abs($slack_max) > 1e20 || abs($slack_min) > 1e20} {
                    continue
                }
                set used_max [expr {$mean + $period - ($late + $slack_max)}]
                set used_min [expr {$mean - ($early - $slack_min)}]
                set kinds {output_max output_min}
            }
            lassign $kinds max_kind min_kind
            if {[dict get $worst $max_kind] eq {} || $used_max > [dict get $worst $max_kind]} {
                dict set worst $max_kind $used_max
            }
            if {[dict get $worst $min_kind] eq {} || $used_min < [dict get $worst $min_kind]} {
                dict set worst $min_kind $used_min
            }
        }
        foreach kind {input_max input_min output_max output_min} {
            set value [dict get $worst $kind]
            if {$value ne {}} {
                puts $figures "lane_budget_used $lane $group $kind [format %.3f $value]"
            }
        }
    }
}

# Clock insertion
# The trees' own delays: source latency and derates are taken off. Every
# flop and every SRAM clock pin counts, in the top and in each lane.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals [open [file rootname $::env(FLAT_FIGURES)]_arrivals.txt w]
foreach clock {clk aclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match sg13g2_s*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {^[AB]_CLK$} [get_property $pin name]] && [llength [get_property $pin clocks]]
                && [get_property [lindex [get_property $pin clocks] 0] name] eq $clock} {
                lappend pins $pin
            }
        }
    }
    set flops 0
    set macros 0
    foreach pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        puts $arrivals "$clock [get_full_name $pin] $cell $arrival"
        if {[string match RM_* $cell]} {
            incr macros
        } else {
            incr flops
        }
    }
    puts $figures "clock_sinks $clock $flops $macros"
}
close $arrivals
close $figures
