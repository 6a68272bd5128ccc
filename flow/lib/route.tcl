# ============================================================================
# route.tcl
# Port diodes, fill and routing checks
# ============================================================================

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------
# A diode beside each input pin protects the first gate inside from the
# metal that the level above joins to the pin, which this level's antenna
# check cannot see.
proc insert_port_diodes {master} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $master]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box  [[lindex [$bterm getBPins] 0] getBBox]
        set inst [odb::dbInst_create $block $diode "port_diode_$added"]
        [$inst findITerm A] connect $net
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        incr added
    }
    puts "port diodes added: $added"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break M1.b beside some cells
proc place_fill {} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Router results
# ----------------------------------------------------------------------------
proc report_route_result {drc_file} {
    set count 0
    if {[file exists $drc_file]} {
        set channel [open $drc_file]
        set count [llength [regexp -all -inline {violation type:} [read $channel]]]
        close $channel
    }
    puts "router violations: $count"
    return $count
}
