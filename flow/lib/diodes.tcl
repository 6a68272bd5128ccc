# ============================================================================
# diodes.tcl
# Antenna diodes on long macro input nets
# ============================================================================
# OpenROAD's antenna check credits a net with its driver's diffusion
# (ANTENNACUMDIFFAREARATIO in the technology LEF), so it adds no diode to a
# long net into an SRAM.  A stricter reading of the kit's antenna deck, in
# which only a diode on the net itself protects a gate, found two SRAM
# address gates of record 36's partition over the ratio of 200 on Metal2
# (247.1 and 207.5), on nets whose drivers stood 300 to 520 um from the
# pins.  The SRAM's input gate (0.20085 um2, with 1.794 um2 of its own
# Metal2) reaches 200 with about 190 um of minimum-width wire below Metal4.
# Every macro input net whose driver lies more than min_span (Manhattan)
# from one of its macro pins gets one diode beside the farthest such pin,
# and the legaliser then gives the diodes their places.

proc long_macro_input_diodes {master_name skip_pins min_span} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 41 "diode master $master_name not found"
    }
    set span [ord::microns_to_dbu $min_span]

    # Farthest macro pin of each net
    set farthest [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]
                || [[$iterm getMTerm] getName] in $skip_pins} {
                continue
            }
            set driver "NULL"
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] found dx dy
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($px - $dx) + abs($py - $dy)}]
            if {$distance <= $span} {
                continue
            }
            set name [$net getName]
            if {![dict exists $farthest $name] || [lindex [dict get $farthest $name] 0] < $distance} {
                dict set farthest $name [list $distance $net $px $py]
            }
        }
    }

    # One diode a net
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set count 0
    dict for {name entry} $farthest {
        lassign $entry distance net x y
        set diode [odb::dbInst_create $block $master "macro_diode_$count"]
        if {$diode eq "NULL"} {
            utl::error FLW 42 "macro_diode_$count exists already"
        }
        [$diode findITerm A] connect $net
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $row_height / 2}]
        $diode setPlacementStatus PLACED
        incr count
    }
    puts "diodes on long macro input nets (over $min_span um): $count"
    return $count
}
