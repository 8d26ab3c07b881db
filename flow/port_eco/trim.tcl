# Port ECO, stage 6: hold delays trimmed on port paths that miss setup
# Runs in the stock flow's environment with ECO_LIBS_slow, ECO_LIBS_fast,
# ECO_IN, ECO_SPEF_DIR, ECO_SDC, ECO_HOLD_MARGIN, ECO_SETUP_TARGET and ECO_OUT
# set by eco/eco.mk, and the flow's SETUP_SLACK_MARGIN.
#
# The hold repair places its delay cells by estimate, and on the reference
# stream's port paths the routed cells came out a few tens of picoseconds
# slower than it planned, which is more than the window between hold and
# setup there has to spare. On each path under ECO_SETUP_TARGET at the slow
# corner, the ECO's delay cells are swapped one at a time for the next
# shorter one, no wider, while the endpoint keeps its hold margin at
# the fast corner. Paths under the hold margin get longer ones in the same
# way while their setup keeps the flow's setup margin. Release 1.0's cells stay as they
# are. Only the nets of swapped cells are routed again.

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extraction, with the corners' capacitance scaled as sign-off does
proc read_corner_parasitics {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal [file join $::env(ECO_SPEF_DIR) nominal.spef]
    write_spef $nominal
    set in [open $nominal]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [file join $::env(ECO_SPEF_DIR) $corner.spef]
        set out [open $scaled w]
        puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $scaled
    }
}
file mkdir $::env(ECO_SPEF_DIR)
read_corner_parasitics
puts "before: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Shorter delay cells, each as wide as the one before or narrower, so that
# a swap needs no room. A swap keeps 0.02 ns of hold beyond the margin,
# which the reroute took from the first trims.
set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set margin $::env(ECO_HOLD_MARGIN)
set guard [expr {$margin + 0.02}]
remove_fillers

set swapped {}

# Lone registers on a branch
# A branch leaf that clocks a single register drives so little that the
# register, the result handshake's, came out 0.55 ns early at the slow corner
# against the tree's mean, over the 0.5 ns that sign-off allows a port
# register. A delay cell before its clock pin brings it within.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    if {![string match eco_clock_*_net [$net getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "CLK"} {
        continue
    }
    set pin [lindex $sinks 0]
    set flop [$pin getInst]
    set name "eco_clock_delay_[llength $swapped]"
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $pin disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $pin connect $delayed
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    lappend swapped $delay
    puts "ECO: $name before the clock of [$flop getName]"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

set target $::env(ECO_SETUP_TARGET)
set paths [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 100 -endpoint_path_count 1]
foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getName] ni [lrange $shorter 0 end-1]} {
            continue
        }
        if {[get_property $endpoint slack_max] >= $target} {
            break
        }
        set from [[$inst getMaster] getName]
        set to [lindex $shorter [expr {[lsearch $shorter $from] + 1}]]
        $inst swapMaster [$db findMaster $to]
        if {[get_property $endpoint slack_min] < $guard} {
            $inst swapMaster [$db findMaster $from]
            continue
        }
        lappend swapped $inst
        puts "ECO: [$inst getName] $from to $to for [get_full_name $endpoint]"
    }
}

# Paths under the hold margin at the fast corner get the next longer delay
# cell of the same width, where their setup keeps the flow's setup margin.
set longer {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100 -endpoint_path_count 1]
foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getName] ni [lrange $longer 0 end-1]} {
            continue
        }
        if {[get_property $endpoint slack_min] >= $margin} {
            break
        }
        set from [[$inst getMaster] getName]
        set to [lindex $longer [expr {[lsearch $longer $from] + 1}]]
        $inst swapMaster [$db findMaster $to]
        if {[get_property $endpoint slack_max] < $::env(SETUP_SLACK_MARGIN)} {
            $inst swapMaster [$db findMaster $from]
            continue
        }
        lappend swapped $inst
        puts "ECO: [$inst getName] $from to $to for [get_full_name $endpoint]"
    }
}
puts "ECO: [llength $swapped] delay cells swapped"

# Rerouting of the swapped cells' nets
global_route -start_incremental
set rerouted 0
foreach inst $swapped {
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
        $iterm disconnect
        $iterm connect $net
    }
}
puts "ECO: $rerouted wires removed"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_corner_parasitics
puts "after: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(ECO_OUT)
