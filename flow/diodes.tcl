# Antenna diode beside a cell, on one of its nets
# The diode is placed on the cell and legalized by the next detailed
# placement.
proc add_diode {block net cell name} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set name [regsub -all {[][/\\]} $name _]
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$cell getLocation]
    $diode setPlacementStatus PLACED
    return $diode
}
