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
puts "spare clock: [dict size $flops] clusters joined the tree"

# Room for decap beside clock cells and lane stations
# Every cell that drives a clock net (tree buffers and inverters, clock gates,
# the spare clusters' buffers) keeps seven free sites on each side, room for
# one sg13g2_decap_8, and every register of a top lane station (the fences
# stations_*) keeps four, room for one sg13g2_decap_4. The legalizer moves
# their neighbours aside, and the global routes of the moved cells' nets are
# updated. The padding is taken off again before the decap goes in, so that
# the decap may take the sites it kept.
set padded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set padded $inst 7
            break
        }
    }
}
set clock_padded [dict size $padded]
foreach group [$block getGroups] {
    if {[string match stations_* [$group getName]]} {
        foreach inst [$group getInsts] {
            if {![dict exists $padded $inst]} {
                dict set padded $inst 4
            }
        }
    }
}
dict for {inst sites} $padded {
    dpl::set_padding_inst $inst $sites $sites
}
puts "decap room: $clock_padded clock cells with 7 sites a side,\
      [expr {[dict size $padded] - $clock_padded}] station cells with 4"
set before {}
foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
}
detailed_placement
global_connect
global_route -end_incremental
dict for {inst sites} $padded {
    dpl::set_padding_inst $inst 0 0
}

# Cells the legalizer moved
set moved 0
set farthest 0
dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
        incr moved
        set farthest [expr {max($farthest, $distance)}]
    }
}
puts "decap room: $moved cells moved, farthest [ord::dbu_to_microns $farthest] um"

# Decap bands beside the SRAMs' supply pins
# The blockages that held the bands free since the floorplan are lifted.
source $::env(FLOW_BUILD)/floorplan/sizes.tcl
source $::env(PROJECT_ROOT)/flow/decap_bands.tcl
set bands [lmap band [decap_bands $block [ord::microns_to_dbu $::floorplan($::env(FLOORPLAN_LEVEL),macro_halo)]] {lindex $band 2}]
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $bands} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted != [llength $bands]} {
    error "decap bands: $lifted blockages lifted for [llength $bands] bands"
}
puts "decap bands: $lifted lifted"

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
# Beside a cell means in its row within 5 um of its edges: the report gives
# the decap over that length, as a mean over clock cells, over the cells of
# the lane station fences (registers and their repair buffers) and over all
# logic cells (any cell but decap, fill, taps and macros).
# The SRAM bands and all rows are given as decap area over row area.
set window [ord::microns_to_dbu 5]
set stations {}
foreach group [$block getGroups] {
    if {[string match stations_* [$group getName]]} {
        foreach inst [$group getInsts] {
            dict set stations $inst 1
        }
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cells by row as {xl xh kind}, kind 0 for decap, else a list of classes
set by_row {}
set counts {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [box_of $inst] xl yl xh yh
    if {[string match DECAP_* [$inst getName]]} {
        dict lappend by_row $yl [list $xl $xh 0]
        dict incr counts [$master getName]
        incr total [expr {wide($xh - $xl) * ($yh - $yl)}]
        continue
    }
    if {[$master isBlock] || [string match *tap* [$master getName]] || [string match *fill* [$master getName]]} {
        continue
    }
    set classes logic
    if {[dict exists $stations $inst]} {
        lappend classes station
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend classes clock
            break
        }
    }
    dict lappend by_row $yl [list $xl $xh $classes]
}

set beside {logic {0 0} clock {0 0} station {0 0}}
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $cells $k] xl xh classes
        if {$classes eq 0} {
            continue
        }
        set decap 0
        for {set j [expr {$k - 1}]} {$j >= 0 && $j >= $k - 64} {incr j -1} {
            lassign [lindex $cells $j] a b kind
            if {$b <= $xl - $window} {
                if {$a < $xl - 2 * $window} { break } else { continue }
            }
            if {$kind eq 0} {
                incr decap [expr {min($b, $xl) - max($a, $xl - $window)}]
            }
        }
        for {set j [expr {$k + 1}]} {$j < $count} {incr j} {
            lassign [lindex $cells $j] a b kind
            if {$a >= $xh + $window} {
                break
            }
            if {$kind eq 0} {
                incr decap [expr {min($b, $xh + $window) - max($a, $xh)}]
            }
        }
        foreach class $classes {
            lassign [dict get $beside $class] cells_seen decap_sum
            dict set beside $class [list [incr cells_seen] [expr {$decap_sum + $decap}]]
        }
    }
}
proc beside_share {beside class window} {
    lassign [dict get $beside $class] cells decap
    if {$cells == 0} {
        return "no cells"
    }
    format "%.1f%% of %d cells" [expr {100.0 * $decap / (2.0 * $window * $cells)}] $cells
}

# Decap and row area inside boxes
proc overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {wide(max(0, min($axh, $bxh) - max($axl, $bxl))) * max(0, min($ayh, $byh) - max($ayl, $byl))}
}
set row_area 0
set band_rows 0
foreach row [$block getRows] {
    set box [box_of $row]
    lassign $box xl yl xh yh
    incr row_area [expr {wide($xh - $xl) * ($yh - $yl)}]
    foreach band $bands {
        incr band_rows [overlap $box $band]
    }
}
set band_decap 0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        foreach band $bands {
            incr band_decap [overlap [box_of $inst] $band]
        }
    }
}

set um2 [expr {double([ord::microns_to_dbu 1]) ** 2}]
set report [open $::env(REPORTS_DIR)/decap.rpt w]
foreach channel [list stdout $report] {
    puts $channel "decap cells: $counts"
    puts $channel "decap area: [format %.1f [expr {$total / $um2}]] um2"
    puts $channel "decap over row area, all rows: [format %.1f%% [expr {100.0 * $total / $row_area}]]"
    puts $channel "decap over row area, SRAM bands: [expr {$band_rows ? [format %.1f%% [expr {100.0 * $band_decap / $band_rows}]] : {no bands}}]\
                   of [format %.1f [expr {$band_rows / $um2}]] um2 in [llength $bands] bands"
    puts $channel "decap within 5 um beside, all logic cells: [beside_share $beside logic $window]"
    puts $channel "decap within 5 um beside, clock cells: [beside_share $beside clock $window]"
    puts $channel "decap within 5 um beside, lane station fence cells: [beside_share $beside station $window]"
}
close $report
