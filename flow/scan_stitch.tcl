# Scan chains
# After global placement the scan flops of each clock are ordered along a
# serpentine through the placement and cut into that clock's chains.
# SCAN_CHAINS lists the chains as clock:index, joining scan_in[index] to
# scan_out[index]. A flop's clock is the port that its clock pin reaches back
# through buffers, inverters and clock gates.

set block [ord::get_db_block]
set strip [expr {4 * 3.78}]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst]]
        }
    }
    return {}
}

# Clock of a flop: follow its clock net back to a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind object
        if {$kind eq "port"} {
            return $object
        }
        if {$kind ne "cell"} {
            break
        }
        set master [[$object getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$object findITerm A] getNet]
        } elseif {[regexp {gcp} $master]} {
            set net [[$object findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "the clock of [$inst getName] reaches no port"
}

# Port buffers
# The chain ends were constant or open when the ports were buffered, so they
# get their buffers here, placed at the pin and legalized later.
proc plain {port} {
    regsub -all {[][]} $port _
}

proc port_buffer {block port input output} {
    set name [plain $port]buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [[$block findBTerm $port] getBBox]
    $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - [ord::microns_to_dbu 3.78])}]
    $buffer setPlacementStatus PLACED
}

# The net that a scan input reaches inside, behind its buffer.
proc scan_input {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[plain $port]pin"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    set inside [odb::dbNet_create $block "[plain $port]inside"]
    port_buffer $block $port $net $inside
    return $inside
}

# Serpentine order: strips of four rows, west to east and back.
proc serpentine_key {inst strip} {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $strip)}]
    set along [ord::dbu_to_microns $x]
    if {$row % 2} {
        set along [expr {-$along}]
    }
    list $row $along
}

# Flops by clock
# Spare flops stay off the chains (specification, section Spare cells).
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict lappend flops [clock_port $inst] $inst
    }
}

# Chains by clock
set chains {}
foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] clock index
    dict lappend chains $clock $index
}
foreach clock [dict keys $flops] {
    if {![dict exists $chains $clock]} {
        error "flops on $clock but no chain for it"
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set unused_ties {}
dict for {clock indexes} $chains {
    if {![dict exists $flops $clock]} {
        error "chain on $clock, which clocks no flop"
    }
    set keyed [lmap inst [dict get $flops $clock] {list {*}[serpentine_key $inst $strip] $inst}]
    # lsort is stable, so the second sort keeps the order along each strip.
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

    set count [llength $indexes]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indexes $chain]
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]

        # A chain must not end on a synchronizer's first stage, which the RTL
        # names sync_stage1_q: the last other flop moves to the end instead.
        for {set at [expr {[llength $members] - 1}]} {$at >= 0} {incr at -1} {
            if {![string match *sync_stage1_q* [[lindex $members $at] getName]]} {
                break
            }
        }
        if {$at < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $at $at] [list [lindex $members $at]]]

        # Stitch
        set net [scan_input $block "scan_in\[$index\]"]
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $q connect $net
            }
        }

        # The scan output now follows the last flop. What drove it before, a
        # tie cell perhaps behind a port buffer, is let go.
        set port "scan_out\[$index\]"
        set out [$block findBTerm $port]
        set old [$out getNet]
        lassign [driver_of $old] kind driver
        if {$kind eq "cell" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            lappend unused_ties [$input getNet]
            $input connect $net
        } else {
            set pin [odb::dbNet_create $block "[plain $port]pin"]
            $out connect $pin
            port_buffer $block $port $net $pin
            lappend unused_ties $old
        }
        puts $report "chain $index clock $clock flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    }
}
close $report

# Ties left without loads
foreach net [lsort -unique $unused_ties] {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
        set inst [[lindex $terms 0] getInst]
        if {[regexp {tie} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# The port buffers join the supply nets by the grid's rules.
global_connect
puts "scan stitch: [dict size $chains] clocks, chains in $::env(REPORTS_DIR)/scan_chains.rpt"
