# Decap bands beside the SRAMs' supply pins
# An SRAM's periphery supply (VDD!) lands on Metal4 in the 47 um of the macro
# next to its signal pin edge. The rows just outside the halo along that edge
# are kept free of logic by a placement blockage from the floorplan on, and
# the decap step (decap.tcl) lifts the blockage and fills them with decap, so
# that each SRAM has a band of decap beside its supply pins. The pin edge is
# the macro edge nearest the mean of its signal pins, found by query.
set ::decap_band_rows 2

# Bands of every SRAM of the block, as {xl yl xh yh} in database units
proc decap_bands {block halo} {
    set bands {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set sx 0.0
        set sy 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0}]
            set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr pins
        }
        if {$pins == 0} {
            error "decap bands: [$inst getName] has no signal pins"
        }
        set sx [expr {$sx / $pins}]
        set sy [expr {$sy / $pins}]
        set edges [list \
            south [expr {$sy - [$box yMin]}] north [expr {[$box yMax] - $sy}] \
            west [expr {$sx - [$box xMin]}] east [expr {[$box xMax] - $sx}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
        if {$edge ni {south north}} {
            error "decap bands: [$inst getName] has its pins on its $edge edge"
        }

        # The rows nearest the edge outside the halo, over the macro's width
        set rows {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
                continue
            }
            if {$edge eq "south" && [$rbox yMax] <= [$box yMin] - $halo} {
                lappend rows [list [$rbox yMin] [$rbox yMax] [expr {[$box yMin] - [$rbox yMax]}]]
            } elseif {$edge eq "north" && [$rbox yMin] >= [$box yMax] + $halo} {
                lappend rows [list [$rbox yMin] [$rbox yMax] [expr {[$rbox yMin] - [$box yMax]}]]
            }
        }
        set ys [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
        set ys [expr {$edge eq "south" ? [lrange [lsort -integer -decreasing $ys] 0 [expr {$::decap_band_rows - 1}]] \
                          : [lrange $ys 0 [expr {$::decap_band_rows - 1}]]}]
        if {[llength $ys] < $::decap_band_rows} {
            error "decap bands: [$inst getName] has only [llength $ys] rows beside its $edge edge"
        }
        set height [[lindex [$block getRows] 0] getBBox]
        set height [$height dy]
        set yl [tcl::mathfunc::min {*}$ys]
        set yh [expr {[tcl::mathfunc::max {*}$ys] + $height}]
        lappend bands [list [$inst getName] $edge [list [$box xMin] $yl [$box xMax] $yh]]
    }
    return $bands
}
