# Clock trunk of the top, before placement
# The clk pin feeds one root buffer below the window memories. The root drives
# a trunk of strong buffers along the band down to the four lane clock pins,
# built as an H so that every lane sees the same cells and wire, and the head
# of the register tree. The cells are fixed before the placer runs, so it
# works round them, and the tree builder later grows the register tree from
# the net behind the head alone (clock_tree.tcl).
set block [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set head_cell sg13g2_buf_8

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2}] [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# insert_buffer numbers the names that it is given, so each new net takes
# its plain name afterwards and its cell that name with _buf. A cell and a
# net of one name share one entry of a SPEF's name map, and a reader then
# loses the net's parasitics.
proc add_buffer {cell name location args} {
    set inst [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name {*}$args]
    $inst rename ${name}_buf
    [[$inst findITerm X] getNet] rename $name
    place_fixed $inst {*}$location
    return $inst
}

# The nearest free sites in the rows about a point
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]
    set rows {}
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box xMin] <= $target_x && $target_x < [$box xMax] && abs(([$box yMin] + [$box yMax]) / 2 - $target_y) < 4 * [$box dy]} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}] $candidate]
        }
    }
    foreach entry [lsort -integer -index 0 $rows] {
        if {[place_in_row $inst [lindex $entry 1] $target_x]} {
            return
        }
    }
    error "clock trunk: no free sites for [$inst getName] near $x $y"
}

proc place_in_row {inst row target_x} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set left [expr {$start + $step * 4 * $site}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        # Placed cells and placement blockages (the decap bands) are taken.
        set free 1
        set taken_boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced]} continue
            lappend taken_boxes [$other getBBox]
        }
        foreach taken $taken_boxes {
            if {[$taken xMin] < $right && $left < [$taken xMax] && [$taken yMin] < [$box yMax] && [$box yMin] < [$taken yMax]} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return 1
        }
    }
    return 0
}

proc input_pin {inst} {
    get_pins [$inst getName]/A
}

# Lane clock pins
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mir_lane"} {
        lappend lane_pins $iterm
    }
}
if {[llength $lane_pins] != 4} {
    error "clock tree: [llength $lane_pins] lane clock pins on clk, 4 expected"
}
set lane_pins [lsort -command {apply {{a b} {
    expr {[lindex [pin_centre $a] 0] < [lindex [pin_centre $b] 0] ? -1 : 1}
}}} $lane_pins]

# Band between the lanes and the memories
set lane_top 0
set memory_bottom [microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "mir_lane"} {
        set lane_top [expr {max($lane_top, [microns [$box yMax]])}]
    } else {
        set memory_bottom [expr {min($memory_bottom, [microns [$box yMin]])}]
    }
}
set clock_x [lindex [pin_centre [$block findBTerm clk]] 0]
set root_y [expr {$memory_bottom - 12.0}]
set trunk_y [expr {$lane_top + 40.0}]
set drop_y [expr {$lane_top + 12.0}]

# Root
set root [add_buffer $trunk_cell clk_root [list $clock_x $root_y] -net [get_nets clk]]

# Lane drops, one above each lane's clock pin
set drops {}
foreach iterm $lane_pins index {0 1 2 3} {
    set x [lindex [pin_centre $iterm] 0]
    lappend drops [add_buffer $trunk_cell clk_lane$index [list $x $drop_y] \
        -load_pins [get_pins [[$iterm getInst] getName]/clk]]
}

# Arms: west to lanes 0 and 1, east to lanes 2 and 3
set arms {}
foreach side {west east} pair {{0 1} {2 3}} {
    set loads [lmap index $pair { input_pin [lindex $drops $index] }]
    set x [mean [lmap index $pair { lindex [pin_centre [lindex $lane_pins $index]] 0 }]]
    set end [add_buffer $trunk_cell clk_${side}_end [list $x $trunk_y] -load_pins $loads]
    lappend arms [add_buffer $trunk_cell clk_${side}_middle [list [expr {($x + $clock_x) / 2}] $trunk_y] \
        -load_pins [input_pin $end]]
}

# Trunk head, from the root down into the band
set trunk [add_buffer $trunk_cell clk_trunk [list $clock_x $trunk_y] -load_pins [lmap arm $arms { input_pin $arm }]]

# Head of the register tree
# Every other load of the clock pin (registers, clock gates and the memories'
# clock pins) moves behind one buffer beside the root, and the builder grows
# the register tree from its net.
set register_loads {}
foreach pin [get_pins -of_objects [get_nets clk_root] -filter "direction == input"] {
    if {![string match clk_trunk_buf/* [get_full_name $pin]]} {
        lappend register_loads $pin
    }
}
set head [add_buffer $head_cell clk_core [list $clock_x [expr {$root_y - 8.0}]] -load_pins $register_loads]
# Free branch beside the head
# The registers and memory clock pins that no gate covers move behind a
# buffer of their own, so that the register tree is six branches (five gates
# and this one) that the balance step can delay one by one.
set free_loads {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend free_loads $pin
    }
}
set free [add_buffer $head_cell clk_free [list [expr {$clock_x + 40.0}] [expr {$root_y - 20.0}]] -load_pins $free_loads]

# Port branches
# The stream port registers (west edge) and the result port registers (east
# edge) leave the free branch for two branches of their own. Each runs from
# the head to its edge as a chain of buffers every 250 um, and the tree
# builder grows only the leaves at the edge. Grown from the head by the
# builder, with its long wires, such a branch came out 0.32 ns early at the
# slow corner and 0.11 ns late at the fast one against the mean, which took
# most of the reference stream's window between setup and hold.
proc port_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_sdf* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0 && ![$master isBlock]} {
            foreach term [$inst getITerms] {
                if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
                    lappend found {*}[port_flops [$term getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        return [driving_flop [[$inst findITerm A] getNet]]
    }
    return {}
}

set port_step 250.0
set port_cell sg13g2_buf_2
set port_registers [dict create]
set port_pins [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(sem|ref|res)_} [$bterm getName]]} continue
    set centre [pin_centre $bterm]
    set side [expr {[lindex $centre 0] < $clock_x ? "west" : "east"}]
    dict lappend port_pins $side $centre
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        dict lappend port_registers $side {*}[port_flops $net 2]
    } else {
        dict lappend port_registers $side {*}[driving_flop $net]
    }
}

set moved 0
dict for {side registers} $port_registers {
    set pins [dict get $port_pins $side]
    set end_x [mean [lmap pin $pins { lindex $pin 0 }]]
    set end_x [expr {$end_x < $clock_x ? $end_x + 60.0 : $end_x - 60.0}]
    set end_y [mean [lmap pin $pins { lindex $pin 1 }]]
    set start_x [expr {$clock_x + ($end_x < $clock_x ? -40.0 : 40.0)}]
    set start_y [expr {$root_y - 20.0}]
    set count [expr {max(1, int(ceil(hypot($end_x - $start_x, $end_y - $start_y) / $port_step)))}]
    set driver_net [$block findNet clk_core]
    for {set index 1} {$index <= $count} {incr index} {
        set name clk_ports_${side}_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_cell] ${name}_buf]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect $net
        set fraction [expr {($index - 1) / double(max(1, $count - 1))}]
        place_fixed $buffer [expr {$start_x + $fraction * ($end_x - $start_x)}] \
            [expr {$start_y + $fraction * ($end_y - $start_y)}]
        set driver_net $net
    }
    $driver_net rename clk_ports_$side
    foreach inst [lsort -unique $registers] {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_free"} {
            $iterm disconnect
            $iterm connect $driver_net
            incr moved
        }
    }
    puts "clock trunk: $side port branch of $count buffers to [format %.1f $end_x] [format %.1f $end_y]"
}

# Spare branch
# The spare flops (230 clusters of two) get a branch of their own from the
# root, which the tree builder grows and the balance steps balance like the
# others. On the free branch they took every leaf's room under the fanout
# limit, and on the head they would pass its fanout limit.
set spare_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $head_cell] clk_spare_buf]
set spare_net [odb::dbNet_create $block clk_spare]
$spare_net setSigType CLOCK
[$spare_buffer findITerm A] connect [$block findNet clk_root]
[$spare_buffer findITerm X] connect $spare_net
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk_free"} {
            $iterm disconnect
            $iterm connect $spare_net
            incr spares
        }
    }
}
place_fixed $spare_buffer [expr {$clock_x + 80.0}] [expr {$root_y - 20.0}]

# Clock gates beside the head
# Each gate's branch spans the band, so the gates stand at its centre, where
# their branches start, and the register tree reaches them in a step or two.
set gates {}
foreach iterm [[[$head findITerm X] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[string match *lgcp* [[$gate getMaster] getName]]} {
        lappend gates $gate
    }
}
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] index [lsearch -all $gates *] {
    place_fixed $gate [expr {$clock_x + 12.0 * ($index - ([llength $gates] - 1) / 2.0)}] [expr {$root_y - 20.0}]
}

puts "clock trunk: root at [format %.1f $clock_x] [format %.1f $root_y], trunk at y [format %.1f $trunk_y],\
    [llength $register_loads] loads behind clk_core, $moved port registers, $spares spare flops and [llength $gates] clock gates beside it"


global_connect
