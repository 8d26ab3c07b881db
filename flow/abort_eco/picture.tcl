# Picture of release 2.1's patch on the final top
# Settings come from the environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_NETS
# (the patch's net list), PICTURE_CELLS (the patch's spare cells),
# PICTURE_PNG. The picture spans the patch's cells with 60 um around them;
# the patch's nets are drawn, and the other nets' wires, fill and the
# supply nets are left out.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach name $::env(PICTURE_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name of the patch is not in the design"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {60 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "ECO: picture area $area um"
# Only the patch's nets keep their wires in this session's copy, so the
# picture shows them and the cells beneath.
set patch {}
set nets [open $::env(PICTURE_NETS)]
foreach name [split [read $nets] "\n"] {
    if {$name eq ""} { continue }
    if {[$block findNet $name] eq "NULL"} {
        error "ECO: net $name of the patch is not in the design"
    }
    dict set patch $name 1
}
close $nets
set cleared 0
foreach net [$block getNets] {
    if {[dict exists $patch [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: [dict size $patch] nets of the patch drawn, wires of $cleared other nets left out"
save_image -area $area -width 1000 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
