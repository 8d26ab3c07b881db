# Spare flops on the tree
# Spare flops that were kept off the clock while the tree was built (the
# lane's; the top's have a branch of their own) join it here. Each
# cluster now gets a clock buffer of its own beside its flops, driven from
# the nearest net of the tree that has room under the kit's fanout limit of
# eight, lies behind no clock gate and carries the clock's own phase. A leaf
# with room lies too far from most clusters: joined to one directly, the
# flops saw 230 ps of clock slew. The global routes of the touched nets are
# updated.
set block [ord::get_db_block]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# Number of inverters between a net and the clock port, or -1 behind a gate
proc clock_inversions {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $inversions
        }
        set driver [clock_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            return -1
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return -1
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [clock_inversions $net] % 2 != 0} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [[$iterm getInst] getLocation]
    }
    lappend taps [list $net $points [expr {[llength $points] - 1}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        regexp {^(spare_\d+)_} [$inst getName] -> cluster
        dict lappend flops $cluster $inst
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
global_route -start_incremental
dict for {cluster members} $flops {
    lassign [[lindex $members 0] getLocation] x y
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $taps]} {incr i} {
        lassign [lindex $taps $i] net points loads
        if {$loads >= 8} {
            continue
        }
        set distance [tcl::mathfunc::min {*}[lmap point $points {
            expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
        }]]
        if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "no clock net has room for $cluster"
    }
    lassign [lindex $taps $best] net points loads

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$cluster]
    set leaf [odb::dbNet_create $block clknet_$cluster]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach flop $members {
        [$flop findITerm CLK] connect $leaf
    }
    $buffer setLocation $x [expr {$y + [$buffer_master getHeight] * 2}]
    $buffer setPlacementStatus PLACED
    lset taps $best 1 [linsert $points end [list $x $y]]
    lset taps $best 2 [expr {$loads + 1}]
    puts "spare clock: $cluster from [$net getName], [ord::dbu_to_microns $best_distance] um from its nearest pin"
}
detailed_placement
global_connect
global_route -end_incremental
puts "spare clock: [dict size $flops] clusters joined the tree"

# Decap
# Free row space takes the kit's decap cells before detailed routing, which
# keeps the kit's Metal1 rule M1.b clean; placed after routing they break it.
# The filler command fails on a gap that its cells can't fill, so it gets the
# fill cells too, and the fill it places here is taken out again: the fill
# step after routing puts it back. DECAP_CELLS names the decap cells.
filler_placement -prefix DECAP_ "$::env(DECAP_CELLS) $::env(FILL_CELLS)"
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] ni $::env(DECAP_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
global_connect

# Where the decap went
# Decap area over row area in tiles of 20 um, for all tiles and for those
# beside clock buffers, beside macros (the SRAMs' supply pins) and inside
# fences (the port registers of the lane, the stations of the top).
set tile [ord::microns_to_dbu 20]

proc add_to_tiles {tiles_name box tile} {
    upvar 1 $tiles_name tiles
    lassign $box xl yl xh yh
    for {set i [expr {$xl / $tile}]} {$i * $tile < $xh} {incr i} {
        for {set j [expr {$yl / $tile}]} {$j * $tile < $yh} {incr j} {
            set dx [expr {min($xh, ($i + 1) * $tile) - max($xl, $i * $tile)}]
            set dy [expr {min($yh, ($j + 1) * $tile) - max($yl, $j * $tile)}]
            if {$dx > 0 && $dy > 0} {
                dict incr tiles $i,$j [expr {wide($dx) * $dy}]
            }
        }
    }
}

proc box_of {object} {
    set box [expr {[$object getTypeName] eq "dbBox" ? $object : [$object getBBox]}]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tiles that a box, grown by a margin, touches
proc tiles_near {box margin tile} {
    lassign $box xl yl xh yh
    set near {}
    for {set i [expr {max(0, $xl - $margin) / $tile}]} {$i * $tile < $xh + $margin} {incr i} {
        for {set j [expr {max(0, $yl - $margin) / $tile}]} {$j * $tile < $yh + $margin} {incr j} {
            lappend near $i,$j
        }
    }
    return $near
}

set row_area {}
foreach row [$block getRows] {
    add_to_tiles row_area [box_of $row] $tile
}

set decap_area {}
set counts {}
set clock_tiles {}
set macro_tiles {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP_* [$inst getName]]} {
        add_to_tiles decap_area [box_of $inst] $tile
        dict incr counts [$master getName]
        incr total [expr {wide([$master getWidth]) * [$master getHeight]}]
    } elseif {[$master isBlock]} {
        lappend macro_tiles {*}[tiles_near [box_of $inst] [ord::microns_to_dbu 20] $tile]
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend clock_tiles {*}[tiles_near [box_of $inst] 0 $tile]
                break
            }
        }
    }
}
set fence_tiles {}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend fence_tiles {*}[tiles_near [box_of $boundary] 0 $tile]
    }
}

proc share {tiles row_area decap_area} {
    set rows 0
    set decap 0
    foreach key [lsort -unique $tiles] {
        if {[dict exists $row_area $key]} {
            incr rows [dict get $row_area $key]
        }
        if {[dict exists $decap_area $key]} {
            incr decap [dict get $decap_area $key]
        }
    }
    if {$rows == 0} {
        return "no rows"
    }
    format "%.1f%% of %d tiles" [expr {100.0 * $decap / $rows}] [llength [lsort -unique $tiles]]
}

set um2 [expr {double([ord::microns_to_dbu 1]) ** 2}]
set report [open $::env(REPORTS_DIR)/decap.rpt w]
foreach channel [list stdout $report] {
    puts $channel "decap cells: $counts"
    puts $channel "decap area: [format %.1f [expr {$total / $um2}]] um2"
    puts $channel "decap over row area, all tiles: [share [dict keys $row_area] $row_area $decap_area]"
    puts $channel "decap over row area, clock buffer tiles: [share $clock_tiles $row_area $decap_area]"
    puts $channel "decap over row area, tiles within 20 um of a macro: [share $macro_tiles $row_area $decap_area]"
    puts $channel "decap over row area, fence tiles: [share $fence_tiles $row_area $decap_area]"
}
close $report
