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

proc pin_place {iterm} {
    inst_place [$iterm getInst]
}

proc inst_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a clock's tree with the stages and inversions from its root
proc tree_levels {root} {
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

# Clock and places of the new registers
# The port registers sit at their ports, up to 2 mm from the nearest leaf of
# the core clock's tree that could take them. The reference stream's 4.8 ns
# budget leaves about 0.5 ns at the slow corner between the hold delay that
# 0.8 ns of neighbour skew needs and setup, if the registers are clocked at
# the tree's mean at both corners. Leaves of the load clock's tree arrive
# 0.16 ns late at the fast corner and 0.22 ns early at the slow one, because
# much of their delay is wire before the gate, whose delay grows less from fast
# to slow than that of cells, and they left no window. So each unit's new
# registers get a branch of their own from the top of the tree: a trunk of
# inverters every 75 um from there to them, ECO_CLOCK_DELAYS delay cells of
# the kind the hold repair uses, a driver for every six groups and a buffer for
# each group of up to eight registers. Its delay is nearly all cells, which
# scale across corners as the port paths' hold delays and the tree do. A
# trunk of buffers every 150 um left the registers 0.15 ns late at the fast
# corner and 0.29 ns early at the slow one: the kit's buffers slow down less
# from fast to slow than its inverters, of which the tree is built.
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
    touch $net
    return $net
}

proc port_place {port} {
    set box [[$::block findBTerm $port] getBBox]
    set x [expr {max([$::core xMin] + 5000, min([$::core xMax] - 15000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$::core yMin] + 5000, min([$::core yMax] - 8000, ([$box yMin] + [$box yMax]) / 2))}]
    list $x $y
}

proc mean_of {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [expr {int([lindex $point 0])}]
        incr sum_y [expr {int([lindex $point 1])}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set clock_copies 0
set place [dict create]
set unit_flops [dict create]
foreach flop $new_registers {
    dict lappend unit_flops [lindex [split [$flop getName] /] 0] $flop
}
dict for {unit flops} $unit_flops {
    # port registers along their ports, the others after them
    set sampled {}
    set others {}
    foreach flop $flops {
        if {[dict exists $anchors [$flop getName]]} {
            lappend sampled [list $flop [port_place [dict get $anchors [$flop getName]]]]
        } else {
            lappend others $flop
        }
    }
    set sampled [lsort -command {apply {{a b} {
        lassign [lindex $a 1] ax ay
        lassign [lindex $b 1] bx by
        expr {$ay == $by ? ($ax < $bx ? -1 : ($ax > $bx)) : ($ay < $by ? -1 : 1)}
    }}} $sampled]
    set ordered [lmap item $sampled {lindex $item 0}]
    set places [lmap item $sampled {lindex $item 1}]
    foreach flop $others {
        lappend ordered $flop
        lappend places [lindex $places end]
    }
    foreach flop $ordered point $places {
        dict set place [$flop getName] $point
        dict set anchors [$flop getName] $point
    }
    set centre [mean_of $places]

    # tap: the first net of the tree with room
    set root [dict get $clock_roots [[lindex $ordered 0] getName]]
    set tap ""
    dict for {name level} [tree_levels $root] {
        lassign $level stages inversions net
        if {$stages >= 1 && $inversions % 2 == 0 && [sink_count $net] < 8 && ($tap eq "" || $stages < $tap_level)} {
            set tap $net
            set tap_level $stages
        }
    }
    if {$tap eq ""} {
        error "ECO: no net of the tree of $root has room for a branch"
    }

    # trunk and delay cells
    lassign [inst_place [net_driver $tap]] from_x from_y
    lassign $centre to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set trunk [expr {2 * max(1, int(ceil($length / 150000.0)))}]
    set net $tap
    for {set stage 1} {$stage <= $trunk} {incr stage} {
        set share [expr {$stage / double($trunk)}]
        set net [new_buffer sg13g2_inv_8 $net [list [expr {int($from_x + ($to_x - $from_x) * $share)}] \
            [expr {int($from_y + ($to_y - $from_y) * $share)}]]]
    }
    for {set delay 0} {$delay < $::env(ECO_CLOCK_DELAYS)} {incr delay} {
        set net [new_buffer sg13g2_dlygate4sd3_1 $net $centre]
    }

    # drivers of up to six groups, and a buffer a group
    set trunk_end $net
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        lappend groups [lrange $ordered $first [expr {$first + 7}]]
    }
    for {set first 0} {$first < [llength $groups]} {incr first 6} {
        set batch [lrange $groups $first [expr {$first + 5}]]
        set members [concat {*}$batch]
        set feed [new_buffer sg13g2_buf_8 $trunk_end [mean_of [lmap flop $members {dict get $place [$flop getName]}]]]
        foreach group $batch {
            set leaf [new_buffer sg13g2_buf_4 $feed [mean_of [lmap flop $group {dict get $place [$flop getName]}]]]
            foreach flop $group {
                [$flop findITerm CLK] connect $leaf
            }
        }
    }
    puts $report "clock: [llength $ordered] registers of $unit on a branch from [$tap getName] (stage $tap_level), a trunk of $trunk inverters over [format %.0f [expr {$length / 1000.0}]] um and $::env(ECO_CLOCK_DELAYS) delay cells"
}
puts "ECO: $clock_copies clock cells added"

# Places of the other new cells
# A cell that drives a new register's D goes beside that register, so that
# the register sees a sharp edge and its setup time stays short. Each other
# new cell goes to the mean of the cells and ports on its nets, nets of more
# than 16 pins aside, repeated so that chains of new cells settle between
# their fixed ends.
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $place $name]} {
        continue
    }
    dict set place $name $centre
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set register [[$load getInst] getName]
            if {[[$load getMTerm] getName] eq "D" && [dict exists $anchors $register]} {
                dict set place $name [dict get $anchors $register]
                dict set anchors $name [dict get $anchors $register]
            }
        }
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

# Scan
# The new registers of each unit join the end of the core clock's chain
# (8 to 10) whose last flop is nearest, in nearest-neighbour order from there.

# Last flop of a chain, and the input pin where its way to scan_out begins:
# that of the first cell from which every cell up to the port serves scan_out
# alone. Functional loads on the way stay on the last flop.
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc chain_end {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set exit_pin ""
    set exclusive 1
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[regexp {^sg13g2_sdf} [[$driver getMaster] getName]]} {
            if {$exit_pin eq ""} {
                error "ECO: scan_out\[$index\] has no cell of its own after its last flop"
            }
            return [list $driver $exit_pin]
        }
        set loads [real_loads $net]
        if {$exclusive && [llength $loads] <= 1 && [llength [$net getBTerms]] + [llength $loads] == 1} {
            set exit_pin [$driver findITerm A]
        } else {
            set exclusive 0
        }
        set net [[$driver findITerm A] getNet]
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

# Port buffers
# The new cells that read an input port join it behind a buffer of their own
# at the pin, as every port of release 1.0 is buffered.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set logic {}
    foreach iterm [real_loads $net] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
            lappend logic $iterm
        }
    }
    if {![llength $logic]} {
        continue
    }
    set name "eco_[regsub -all {[][]} [$bterm getName] _]_buffer"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set inside [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $inside
    }
    $buffer setLocation {*}[port_place [$bterm getName]]
    $buffer setPlacementStatus PLACED
    touch $net
    touch $inside
    puts $report "port buffer: [$bterm getName], [llength $logic] loads"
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

# Release 1.0's cells
# The repair rounds that follow may buffer their nets but neither resize nor
# move them, so that the layout keeps release 1.0's placement.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

global_connect
check_placement
write_db $::env(ECO_OUT)
