# Port ECO, stage 1: the patch's cells in the routed release 1.0 top
# Runs in the stock flow's environment with ECO_START, ECO_START_CELLS,
# ECO_EDITS, ECO_LIBS, ECO_SDC, ECO_REPORT and ECO_OUT set by eco/eco.mk. New cells are placed and legalized
# with every other cell locked, and each net whose pins changed loses its
# wires for the next stage to route.

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

set start_cells [dict create]
set names [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    puts $names [$inst getName]
}
close $names
set touched [dict create]
set new_registers {}
set clock_roots [dict create]
set anchors [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# The database keeps the brackets of a flattened name escaped.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no cell $name"
    }
    return $inst
}

# Edits
# The list comes from the comparison of the routed netlist with the patched
# RTL's synthesis.
proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no master $master"
    }
    odb::dbInst_create $::block $cell $name
}

proc eco_register {name master} {
    set flop [eco_cell [escaped $name] $master]
    [$flop findITerm SCE] connect $::scan_enable
    lappend ::new_registers $flop
}

proc eco_connect {inst pin net} {
    set net [find_net $net]
    [[find_inst $inst] findITerm $pin] connect $net
    touch $net
}

proc eco_move {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    eco_connect $inst $pin $net
}

proc eco_drive_port {port net} {
    set port_net [[$::block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            eco_move [$driver getName] A $net
            return
        }
    }
    error "ECO: nothing drives $port"
}

proc eco_anchor {inst port} {
    dict set ::anchors [escaped $inst] $port
}

proc eco_clock {inst root} {
    dict set ::clock_roots [escaped $inst] $root
}

# scan_en reaches the flops through the buffer behind its port.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm X] getNet]
        break
    }
}

remove_fillers
source $::env(ECO_EDITS)
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "ECO: [llength $new_cells] cells added, [dict size $touched] nets touched"

# Dead logic
# Cells whose outputs no longer reach a pin or port go, together with the
# antenna diodes on their nets, until none is left.
proc drives_something {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    if {[regexp {^sg13g2_(s?df|s?lgcp|antenna|fill|decap|tap)} $name]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        if {![removable $inst] || [drives_something $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            touch $net
        }
        set sweeping 1
    }
}

# Diodes and nets left on nothing
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set real 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr real
        }
    }
    if {$real == 0} {
        foreach iterm [$net getITerms] {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed] cells removed"
set report [open $::env(ECO_REPORT) w]
puts $report "removed: [lsort $removed]"

# Clock trees
proc clock_tree {root} {
    set inst [$::block findInst $root]
    if {$inst ne "NULL"} {
        set start [[$inst findITerm GCLK] getNet]
    } else {
        set start [[$::block findBTerm $root] getNet]
    }
    set leaves {}
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
                lappend nets [output_net [$iterm getInst]]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "ECO: [$inst getName] has no output"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: clock net [$net getName] has no driver"
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Places of new cells
# A new register that samples a port goes beside that port. Each other new
# cell goes to the mean of the cells and ports on its nets, nets of more than
# 16 pins aside, repeated so that chains of new cells settle between their
# fixed ends.
proc pin_place {iterm} {
    inst_place [$iterm getInst]
}

proc inst_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set place [dict create]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchors $name]} {
        set box [[$block findBTerm [dict get $anchors $name]] getBBox]
        set x [expr {max([$core xMin] + 5000, min([$core xMax] - 15000, [$box xMin]))}]
        set y [expr {max([$core yMin] + 5000, min([$core yMax] - 8000, [$box yMin]))}]
        dict set anchors $name [list $x $y]
        dict set place $name [list $x $y]
    } else {
        dict set place [$inst getName] $centre
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $anchors [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {SCE CLK}} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 16} {
                continue
            }
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $place [$other_inst getName]]} {
                    lassign [dict get $place [$other_inst getName]] x y
                } else {
                    lassign [pin_place $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    set x [expr {max([$core xMin], min([$core xMax] - 20000, int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - 20000, int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock of the new registers
# The port registers sit up to 650 um from the nearest leaf of the core clock's
# tree, whose leaves are full. Copies of that leaf, or a trunk of buffers from
# the load clock's gate, clocked them late at the fast corner and early at the
# slow one, because the top of the tree is mostly wire, whose delay grows less
# from fast to slow than that of cells, and no hold delay then fitted the
# reference port's window of about 0.5 ns. So each unit's port registers get
# a branch of their own from the second stage of the tree: a chain of inverters
# along the way to them, an inverter for every six groups and one for each
# group of up to eight registers. The branch is half as deep as the tree,
# so these registers are clocked early. The hold delay that the neighbour skew
# needs then moves from the port paths, whose setup budgets leave little room,
# to the paths from these registers into the loader and the sequencer, which
# have a whole cycle.
proc tree_levels {root} {
    # net name -> stages and inversions from the root, and the net
    set inst [$::block findInst $root]
    if {$inst ne "NULL"} {
        set start [[$inst findITerm GCLK] getNet]
    } else {
        set start [[$::block findBTerm $root] getNet]
    }
    set levels [dict create [$start getName] [list 0 0 $start]]
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lassign [dict get $levels [$net getName]] stages inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
                set next [list [expr {$stages + 2}] $inversions]
            } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
                set next [list [expr {$stages + 1}] [expr {$inversions + 1}]]
            } else {
                continue
            }
            set out [output_net [$iterm getInst]]
            if {![dict exists $levels [$out getName]]} {
                dict set levels [$out getName] [list {*}$next $out]
                lappend nets $out
            }
        }
    }
    return $levels
}

proc new_buffer {master net_in at} {
    set name "eco_clock_[incr ::clock_copies]"
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $net_in
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $buffer setLocation {*}$at
    $buffer setPlacementStatus PLACED
    touch $net_in
    return $net
}

proc mean_place {flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [dict get $::place [$flop getName]] x y
        incr sum_x [expr {int($x)}]
        incr sum_y [expr {int($y)}]
    }
    list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

# Registers that sample no port join the nearest leaf with room.
set unit_root [dict create]
set unit_flops [dict create]
foreach flop $new_registers {
    if {![dict exists $anchors [$flop getName]]} {
        set root [dict get $clock_roots [$flop getName]]
        lassign [inst_place $flop] x y
        set best ""
        foreach leaf [clock_tree $root] {
            if {[sink_count $leaf] >= 8} {
                continue
            }
            set gap [distance [inst_place [net_driver $leaf]] [list $x $y]]
            if {$best eq "" || $gap < $best_gap} {
                set best $leaf
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            error "ECO: no leaf of $root has room for [$flop getName]"
        }
        [$flop findITerm CLK] connect $best
        touch $best
        puts $report "clock: [$flop getName] on the leaf [$best getName], [format %.0f [expr {$best_gap / 1000.0}]] um away"
        continue
    }
    set unit [lindex [split [$flop getName] /] 0]
    dict set unit_root $unit [dict get $clock_roots [$flop getName]]
    dict lappend unit_flops $unit $flop
}
dict for {unit flops} $unit_flops {
    set root [dict get $unit_root $unit]
    set levels [tree_levels $root]
    set leaves [clock_tree $root]

    # groups of eight along the edge
    set flops [lsort -command {apply {{a b} {
        lassign [dict get $::place [$a getName]] ax ay
        lassign [dict get $::place [$b getName]] bx by
        expr {$ay == $by ? ($ax < $bx ? -1 : ($ax > $bx)) : ($ay < $by ? -1 : 1)}
    }}} $flops]
    set groups {}
    for {set first 0} {$first < [llength $flops]} {incr first 8} {
        lappend groups [lrange $flops $first [expr {$first + 7}]]
    }
    set centre [mean_place $flops]

    # leaf of the tree nearest the registers: its depth and polarity
    set nearest ""
    foreach leaf $leaves {
        set gap [distance [inst_place [net_driver $leaf]] $centre]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $leaf
            set nearest_gap $gap
        }
    }
    lassign [dict get $levels [$nearest getName]] leaf_stages leaf_inversions
    set depths [lsort -integer [lmap leaf $leaves {lindex [dict get $levels [$leaf getName]] 0}]]
    set median_stages [lindex $depths [expr {[llength $depths] / 2}]]

    # tap: the net after the first stage of the tree
    set tap ""
    dict for {name level} $levels {
        lassign $level stages inversions net
        if {$stages >= 1 && [sink_count $net] < 8 && ($tap eq "" || $stages < $tap_level)} {
            set tap $net
            set tap_level $stages
            set tap_inversions $inversions
        }
    }
    if {$tap eq ""} {
        error "ECO: no net of the tree of $root has room for a branch"
    }

    # chain half as deep as the tree's median leaf, with the polarity of
    # the leaf nearest the registers
    set driver_levels [expr {[llength $groups] > 1 ? 1 : 0}]
    set chain [expr {max(2, $median_stages / 2 - $tap_level - $driver_levels - 1)}]
    if {($tap_inversions + $chain + $driver_levels + 1 - $leaf_inversions) % 2} {
        incr chain
    }
    set net $tap
    lassign [inst_place [net_driver $tap]] from_x from_y
    lassign $centre to_x to_y
    for {set stage 0} {$stage < $chain} {incr stage} {
        set share [expr {$stage / double($chain - 1)}]
        set at [list [expr {int($from_x + ($to_x - $from_x) * $share)}] [expr {int($from_y + ($to_y - $from_y) * $share)}]]
        set net [new_buffer sg13g2_inv_8 $net $at]
    }

    # drivers of up to six groups, then one inverter a group
    set chain_end $net
    for {set first 0} {$first < [llength $groups]} {incr first 6} {
        set batch [lrange $groups $first [expr {$first + 5}]]
        set feed $chain_end
        if {$driver_levels} {
            set members {}
            foreach group $batch {
                lappend members {*}$group
            }
            set feed [new_buffer sg13g2_inv_8 $chain_end [mean_place $members]]
        }
        foreach group $batch {
            set leaf [new_buffer sg13g2_inv_4 $feed [mean_place $group]]
            foreach flop $group {
                [$flop findITerm CLK] connect $leaf
            }
            touch $leaf
        }
    }
    puts $report "clock: [llength $flops] registers of $unit on a branch from [$tap getName] (stage $tap_level), a chain of $chain inverters, [format %.0f [expr {$nearest_gap / 1000.0}]] um from the nearest leaf (median leaf stage $median_stages)"
}
puts "ECO: $clock_copies clock buffers added"

# Scan
# The new registers of each unit join the end of the core clock's chain
# (8 to 10) whose last flop is nearest, in nearest-neighbour order from there.
proc chain_end {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set last_load ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "ECO: scan_out\[$index\] reaches no flop"
        }
        if {[regexp {^sg13g2_sdf} [[$driver getMaster] getName]]} {
            return [list $driver $last_load]
        }
        set last_load [$driver findITerm A]
        set net [$last_load getNet]
    }
    error "ECO: scan_out\[$index\] reaches no flop"
}

set groups [dict create]
foreach flop $new_registers {
    dict lappend groups [lindex [split [$flop getName] /] 0] $flop
}
set free_chains {8 9 10}
foreach unit [lsort [dict keys $groups]] {
    set flops [dict get $groups $unit]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        lassign [pin_place [$flop findITerm CLK]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set chain ""
    foreach index $free_chains {
        lassign [chain_end $index] last
        lassign [pin_place [$last findITerm CLK]] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$chain eq "" || $distance < $chain_distance} {
            set chain $index
            set chain_distance $distance
        }
    }
    if {[llength $free_chains] > 1} {
        set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
    }
    lassign [chain_end $chain] last exit_pin

    set order {}
    set at $last
    while {[llength $flops]} {
        lassign [pin_place [$at findITerm CLK]] x y
        set nearest ""
        foreach flop $flops {
            lassign [pin_place [$flop findITerm CLK]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        lappend order $nearest
        set flops [lsearch -all -inline -not -exact $flops $nearest]
        set at $nearest
    }

    set previous [[$last findITerm Q] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        touch $previous
        set previous [[$flop findITerm Q] getNet]
    }
    touch [$exit_pin getNet]
    $exit_pin disconnect
    $exit_pin connect $previous
    touch $previous
    puts $report "scan: [llength $order] flops of $unit end chain $chain, from [$last getName]"
}

# Fanout, slew and capacitance of the new and moved loads
# The new registers' resets and the moved loads of the replaced ports join
# nets that already had their limits' worth of pins.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design -verbose
foreach object $held {
    $object setDoNotTouch 0
}

# Legalization
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of changed nets
# Each net whose pins changed, or that reaches a new cell, is routed again in
# the next stage.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
        }
    }
}
set cleared 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts $report "nets touched: [dict size $touched], wires removed: $cleared"
close $report
puts "ECO: wires of $cleared nets removed"

global_connect
check_placement
write_db $::env(ECO_OUT)
