# Checks on a placed level
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or placement, and a supply pin or grid shape left unconnected.
# Settings come from the environment: CHECK_DB, CHECK_SDC, CHECK_LIBS,
# CHECK_RC, CHECK_DEF and CHECK_REPORT.

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check failed: $message"
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints that match nothing
# While the constraints are read, every name in a query must match something
# on its own, so one dead name in a list is caught too.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::plain_QUERY {*}$options $pattern]]} {
                    fail "QUERY $pattern in the constraints matches nothing"
                }
            }
        }
        ::plain_QUERY {*}$args
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
}

# Unconstrained endpoints and other gaps in the constraints
# Asynchronous inputs (CHECK_ASYNC_INPUTS) carry a delay bound and no input
# delay, so they are taken out of that one warning. Any other warning fails,
# and so does a warning whose count can't be read.
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
set asynchronous [expr {[info exists ::env(CHECK_ASYNC_INPUTS)] ? $::env(CHECK_ASYNC_INPUTS) : {}}]
set warning ""
set items {}
foreach line [concat [split $setup_report \n] [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
        if {$warning ne ""} {
            set excused 0
            if {[string match "*missing set_input_delay*" $warning]} {
                set excused [llength [lmap item $items {expr {$item in $asynchronous ? 1 : [continue]}}]]
            }
            if {![regexp {There (?:are|is) (\d+)} $warning -> count] || $count > $excused} {
                fail "[string range $warning 9 end] [lrange $items 0 9]"
            }
        }
        set warning $line
        set items {}
    } elseif {[string trim $line] ne ""} {
        lappend items [string trim $line]
    }
}

# Placement
if {[catch {check_placement -verbose} message]} {
    fail "illegal placement: $message"
}

# Macros
# Every macro is fixed, lies inside the core on the manufacturing grid, and
# overlaps no other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros]"

# Supply connections
# Every supply pin of every instance sits on a supply net, and every supply
# net's grid is one connected piece.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            fail "supply net [$net getName]: $message"
        }
    }
}

# Placed timing at the slow corner, with the derates of the constraints
# Utilization counts logic, clock, spare and repair cells and macros over
# the core, never fill, decap or taps.
source $::env(CHECK_RC)
estimate_parasitics -placement
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set decap_area 0.0
set cells 0
set spares 0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *decap* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
        incr decaps
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $::env(CHECK_REPORT) w]
puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "spare_cells $spares"
puts $report "spare_area_um2 [format %.1f $spare_area]"
puts $report "decap_cells $decaps"
puts $report "decap_area_um2 [format %.1f $decap_area]"
puts $report "util_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_def $::env(CHECK_DEF)

if {[llength $failures]} {
    puts "[llength $failures] checks failed"
    exit 1
}
puts "all checks passed"
