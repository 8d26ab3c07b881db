# Scan flops
# Every flop is replaced by its scan twin under the same name and place, with
# the same connections, and its scan enable joined to scan_en. Scan data stays
# open until the chains are stitched after global placement. This runs before
# the power grid, whose global connections then reach the new cells.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master -> flop]} {
        continue
    }
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
