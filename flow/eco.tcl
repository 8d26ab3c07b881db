# ECO on the routed level: setup and hold repair on extracted parasitics
# Runs in the stock flow's environment, with ECO_LIBS_slow, ECO_LIBS_fast,
# ECO_DB, ECO_SPEF_DIR and ECO_OUT set by the project's flow.
#
# The repair at global route sees wire estimates, and a few SRAM data pins
# came out of detailed routing with less hold than it left them, and a few
# port paths with less setup. This round times the routed level on its own
# extraction at both corners, repairs what misses the margins, and reroutes
# only the nets whose pins changed or moved.

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Extraction
# The kit's rules are nominal; the corners scale capacitance as the final
# report and sign-off do.
source $::env(PROJECT_ROOT)/flow/extraction.tcl

proc read_corner_parasitics {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal [file join $::env(ECO_SPEF_DIR) ${tag}_nominal.spef]
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $nominal]
        set text [read $in]
        close $in
        set scaled [file join $::env(ECO_SPEF_DIR) ${tag}_$corner.spef]
        set out [open $scaled w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $scaled
    }
}
file mkdir $::env(ECO_SPEF_DIR)
read_corner_parasitics before

puts "before: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
report_checks -path_delay min -group_path_count 5 -format end

# Cells and their places before the repair
# The decap went in before the first detailed route. It is taken out with
# the fill, so that new cells find room, and put back after legalization
# wherever no changed cell took its place: the wires around those places are
# the ones the router made beside it.
set masters [dict create]
set places [dict create]
set decaps {}
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        lappend decaps [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
        continue
    }
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# Repair
# Setup first, because the hold repair keeps the setup slack that it finds.
# A trim round (ECO_TRIM_ONLY=1) repairs nothing and only trims, on the
# routed parasitics: a repair round places its cells on estimates, and its
# own routing can take a port path below the setup margin again.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_TRIM_ONLY)] && $::env(ECO_TRIM_ONLY) eq "1"} {
    puts "ECO round: trim only"
} else {
    if {[info exists ::env(CLOCK_REBALANCE_TCL)] && $::env(CLOCK_REBALANCE_TCL) ne ""} {
        source $::env(CLOCK_REBALANCE_TCL)
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    # The router's own hold options come from the tools' settings.
    set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose \
        {*}$hold_options
    if {[info exists ::env(LANE_BUDGETS_TCL)] && $::env(LANE_BUDGETS_TCL) ne ""} {
        source $::env(LANE_BUDGETS_TCL)
    }
}
source $::env(PROJECT_ROOT)/flow/trim.tcl

# Placement of new and resized cells
# Every other cell is locked, so that legalization moves only what changed.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
puts "ECO cells: [llength $changed] new, resized or moved"

# Decap back in place
# Changed cells are binned by row, so that each decap is tested only
# against the cells of its own row.
set by_row [dict create]
foreach inst [lsort -unique $changed] {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach item $decaps {
    lassign $item name master orient x y
    set free 1
    if {[dict exists $by_row $y]} {
        foreach span [dict get $by_row $y] {
            if {[lindex $span 0] < $x + [$master getWidth] && $x < [lindex $span 1]} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
global_connect
puts "ECO decap: $restored of [llength $decaps] put back"

# Rerouting
# Each net on a changed cell loses its wires and is routed again.
set rerouted 0
foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO nets: $rerouted wires removed"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result
read_corner_parasitics after
puts "after: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
write_db $::env(ECO_OUT)
