# Stations, wires and macro crossings of the top's buses, from the routed database
# Settings come from the environment: BUS_DB and BUS_OUT.

read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BUS_OUT) w]
puts $out "database $::env(BUS_DB)"

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Instance and register names without the netlist's escapes and cell suffix
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc register_name {inst} {
    return [regsub {\$.*$} [plain [$inst getName]] {}]
}

proc term_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Macros
# Lanes are the block instances of mir_lane, SRAMs every other block. A
# macro's interior leaves out a band as deep as its deepest pin shape, where
# the top's wires reach the pins.
set lanes {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set name [plain [$inst getName]]
    set depth 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set reach [expr {min([$pin yMax] - $y0, $y1 - [$pin yMin], [$pin xMax] - $x0, $x1 - [$pin xMin])}]
        set depth [expr {max($depth, $reach)}]
    }
    if {[$master getName] eq "mir_lane"} {
        lappend lanes $name
        puts $out "lane $name [um $x0] [um $y0] [um $x1] [um $y1] [um $depth]"
    } else {
        puts $out "sram $name [$master getName] [um $x0] [um $y0] [um $x1] [um $y1] [um $depth]"
    }
    lappend macros [list $name [expr {$x0 + $depth}] [expr {$y0 + $depth}] [expr {$x1 - $depth}] [expr {$y1 - $depth}]]
    set layers {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    puts $out "obstruction $name [join [lsort -unique $layers]]"
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
    error "no lane instance in $::env(BUS_DB)"
}

proc add {name key value} {
    upvar 1 $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

# Wire geometry
# A segment's length is its centerline, without the half-width extensions at
# its ends. Its length over a macro is the part of the centerline inside the
# macro's interior.
proc wire_figures {net} {
    set lengths [dict create]
    set over [dict create]
    set vias [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $over $vias]
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                dict incr vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$x1 - $x0 >= $y1 - $y0} {
            set from [expr {$x0 + $width / 2.0}]
            set to [expr {$x1 - $width / 2.0}]
            set across [expr {($y0 + $y1) / 2.0}]
            set horizontal 1
        } else {
            set from [expr {$y0 + $width / 2.0}]
            set to [expr {$y1 - $width / 2.0}]
            set across [expr {($x0 + $x1) / 2.0}]
            set horizontal 0
        }
        add lengths $layer [expr {$to - $from}]
        foreach macro $::macros {
            lassign $macro name mx0 my0 mx1 my1
            if {$horizontal} {
                if {$across < $my0 || $across > $my1} {
                    continue
                }
                set inside [expr {min($to, $mx1) - max($from, $mx0)}]
            } else {
                if {$across < $mx0 || $across > $mx1} {
                    continue
                }
                set inside [expr {min($to, $my1) - max($from, $my0)}]
            }
            if {$inside > 0} {
                add over "$name $layer" $inside
            }
        }
    }
    return [list $lengths $over $vias]
}

# Tracing through logic
# A trace follows nets through combinational cells and keeps the branches
# that end on a register's data pin or on a macro pin. Scan, clock and reset
# pins end a branch without keeping it, as do top ports and tie cells, so the
# test-mode and scan nets beside a bus are left out.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc data_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"}]
}

proc trace_back {net depth} {
    upvar 1 nets nets ends ends
    set driver [driver_of $net]
    if {$driver eq "" || $depth > 24} {
        return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set nets [$net getName] $net
        dict set ends [term_name $driver] $driver
        return 1
    }
    set kept 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {[trace_back [$iterm getNet] [expr {$depth + 1}]]} {
                set kept 1
            }
        }
    }
    if {$kept} {
        dict set nets [$net getName] $net
    }
    return $kept
}

proc trace_forward {net depth} {
    upvar 1 nets nets ends ends
    if {$depth > 24} {
        return 0
    }
    set kept 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            if {[data_pin $iterm]} {
                dict set ends [term_name $iterm] $iterm
                set kept 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {[trace_forward [$output getNet] [expr {$depth + 1}]]} {
                    set kept 1
                }
            }
        }
    }
    if {$kept} {
        dict set nets [$net getName] $net
    }
    return $kept
}

# Buses
# Each bus has its lane pins and, per lane, its station registers; LANE in a
# pattern stands for the lane's number. The broadcast trunk serves every lane.
set buses {
    broadcast     {bc_valid bc_data}             {^bc_station_(data|valid)_q\[LANE\]}
    readout       {ro_valid ro_data0 ro_data1}   {^ro_station_(valid|data0|data1)_q\[LANE\]}
    configuration {cfg_trial0 cfg_trial1}        {^cfg_station_q\[LANE\]}
    requests      {rq_valid}                     {^rq_station_q\[LANE\]}
    lane_reset    {rst_n}                        {^u_lane_rst_syncLANE/}
}
set trunk_pattern {^bc_trunk_(data|valid)_q}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend registers [list [register_name $inst] $inst]
    }
}

proc registers_matching {pattern} {
    set found {}
    foreach item $::registers {
        if {[regexp $pattern [lindex $item 0]]} {
            lappend found [lindex $item 1]
        }
    }
    return $found
}

# Stations, their nets into and out of them, and the nets at the lane pins
# A net belongs to the first group that finds it, so the trunk's tree to the
# stations counts once, under the trunk. A net between two registers of one
# group, as in a synchronizer, is inside the station.
set owned [dict create]

proc report_group {bus group stations pins} {
    global out owned
    set seen [dict create]
    set own [dict create]
    foreach inst $stations {
        dict set own [plain [$inst getName]] 1
    }
    foreach inst $stations {
        set box [$inst getBBox]
        puts $out "station $bus $group [register_name $inst] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set nets [dict create]
            set ends [dict create]
            if {$pin eq "D"} {
                set leg in
                trace_back $net 0
            } elseif {$pin in {Q Q_N}} {
                set leg out
                trace_forward $net 0
            } else {
                continue
            }
            set inside [expr {[dict size $ends] > 0}]
            foreach end [dict keys $ends] {
                if {![dict exists $own [regsub {/[^/]+$} $end {}]]} {
                    set inside 0
                }
            }
            if {$inside} {
                set leg inside
            }
            puts $out "path $bus $group $leg [register_name $inst] [join [lsort [dict keys $ends]]]"
            dict for {name handle} $nets {
                if {![dict exists $seen $name]} {
                    dict set seen $name [list $leg $handle]
                }
            }
        }
    }

    # Every connected lane pin of the bus must reach a station of the group.
    foreach iterm $pins {
        set net [$iterm getNet]
        set name [term_name $iterm]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            puts $out "pin $bus $group $name unused"
            continue
        }
        set nets [dict create]
        set ends [dict create]
        if {[$iterm isInputSignal]} {
            trace_back $net 0
        } else {
            trace_forward $net 0
        }
        set registers {}
        foreach end [dict keys $ends] {
            lappend registers [regsub {\$[^/]*} [regsub {/[^/]+$} $end {}] {}]
        }
        puts $out "pin $bus $group $name [join [lsort -unique $registers]]"
        dict for {net_name handle} $nets {
            if {![dict exists $seen $net_name]} {
                dict set seen $net_name [list lane $handle]
            }
        }
    }

    dict for {name item} $seen {
        if {[dict exists $owned $name]} {
            continue
        }
        dict set owned $name $group
        lassign $item leg net
        lassign [wire_figures $net] lengths over vias
        set wire [$net getWire]
        set line "net $bus $group $leg [plain $name] [um [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]"
        dict for {layer length} $lengths {
            append line " $layer=[um $length]"
        }
        puts $out $line
        dict for {place length} $over {
            puts $out "over $bus $group $leg [plain $name] $place [um $length]"
        }
        dict for {cut count} $vias {
            puts $out "vias $bus $group $leg [plain $name] $cut $count"
        }
    }
}

report_group broadcast trunk [registers_matching $trunk_pattern] {}
foreach lane $lanes {
    set number [string range $lane end end]
    set inst [$block findInst $lane]
    foreach {bus prefixes pattern} $buses {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[regsub {\[.*$} [[$iterm getMTerm] getName] {}] in $prefixes} {
                lappend pins $iterm
            }
        }
        set stations [registers_matching [string map [list LANE $number] $pattern]]
        report_group $bus $lane $stations $pins
    }
}

# Everything over the macros
# Every routed net of the top, bus or not, with its length over each macro.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [wire_figures $net] lengths over vias
    dict for {place length} $over {
        puts $out "crossing [$net getSigType] [plain [$net getName]] $place [um $length]"
    }
}
puts $out "end"
close $out
