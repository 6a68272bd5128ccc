# ============================================================================
# trunk.tcl
# Route guides of the clock trunk nets on Metal4 and Metal5
# ============================================================================
# The product's rules route every clock net above the leaf buffers on
# Metal4 and Metal5, and the global router is told so (set_routing_layers
# -clock), yet record 33's routed top held 3,520 um of such wire off those
# layers (Metal2 765 um, Metal3 1,813 um, TopMetal1 942 um) on 167 of its
# 353 trunk nets.  Two causes were read from its database:
# - 14 nets had route guides off Metal4 and Metal5 away from their pins
#   (93 boxes); of the two read in a fresh global route of the tree's
#   placement, both came out on Metal4 and Metal5 (clknet_6_0_0 and
#   clknet_7_32_0 of core_clk_regs), so these guides most likely come from
#   the later rounds that route nets again after the repair, the diodes
#   and the legalisation;
# - the detailed router uses the lower layers freely in the gcells of a
#   net's pins, where the guides reach down to Metal1 for pin access.
#
# Here each trunk net's guides are drawn again: every box off Metal4 and
# Metal5 outside the gcells of the net's pins moves to the layer of its own
# direction there (Metal2 and TopMetal1 to Metal4, Metal1 and Metal3 to
# Metal5, and the layer that a box's via reaches alike), and the gcell of each
# pin keeps its boxes and gets a box on each layer from Metal2 to Metal5,
# so that the pin is reached by a stack of vias.  Those nets, and every
# trunk net whose wire leaves Metal4 and Metal5 outside its cells' boxes,
# then lose their wires and the detailed router routes them again.  On
# record 33's database that left 2,061 um off those layers with 0 router
# violations: 858 um of it on TopMetal1, where four nets of the register
# tree cross the output buffer's SRAM (784 um wide, Metal4 blocked) from
# buffers on its two sides, and the rest on Metal2 and Metal3 next to pins.

set trunk_layers {Metal4 Metal5}
set trunk_layer_of [dict create Metal1 Metal5 Metal2 Metal4 Metal3 Metal5 TopMetal1 Metal4]
set trunk_clock_gates   {sg13g2_lgcp_1 sg13g2_slgcp_1}
set trunk_clock_drivers {sg13g2_buf_* sg13g2_inv_*}

proc trunk_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Clock nets traced from the ports through buffers, inverters and clock
# gates; a trunk net has no flop, latch, clock gate or macro among its loads
proc trunk_nets {ports} {
    global trunk_clock_gates trunk_clock_drivers
    set block [ord::get_db_block]
    set seen [dict create]
    set trunks {}
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 14 "clock port $port not found"
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set kind   [$master getName]
            if {[$master isBlock] || [$master isSequential] || $kind in $trunk_clock_gates} {
                set leaf 1
            }
            if {$kind in $trunk_clock_gates || [trunk_matches $kind $trunk_clock_drivers]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# The gcell of a point, as {xl yl xh yh}, from the block's gcell grid
proc gcell_of {grid x y} {
    lassign $grid xs ys die
    set i [lsearch -sorted -integer -bisect $xs $x]
    set j [lsearch -sorted -integer -bisect $ys $y]
    set xl [lindex $xs $i]
    set yl [lindex $ys $j]
    set xh [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
    set yh [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
    return [list $xl $yl $xh $yh]
}

# New guides of one net; returns the number of boxes moved
proc trunk_guides {net grid} {
    global trunk_layers trunk_layer_of
    set tech [ord::get_db_tech]
    set boxes {}
    set moved 0
    foreach guide [$net getGuides] {
        set box   [$guide getBox]
        set layer [[$guide getLayer] getName]
        set via   [[$guide getViaLayer] getName]
        lappend boxes [list $layer $via [$guide isConnectedToTerm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Gcells that hold a pin of the net, ports included
    set pin_cells [dict create]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        dict set pin_cells [gcell_of $grid $x $y] 1
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            dict set pin_cells [gcell_of $grid [$box xCenter] [$box yCenter]] 1
        }
    }
    # and the single gcells that the router marks as reaching a pin
    foreach entry $boxes {
        lassign $entry layer via term xl yl xh yh
        if {$term && [gcell_of $grid $xl $yl] eq [list $xl $yl $xh $yh]} {
            dict set pin_cells [list $xl $yl $xh $yh] 1
        }
    }
    set new {}
    foreach entry $boxes {
        lassign $entry layer via term xl yl xh yh
        set in_pin_cell [dict exists $pin_cells [list $xl $yl $xh $yh]]
        if {$layer in $trunk_layers || ($in_pin_cell && $layer ne "TopMetal1")} {
            lappend new $entry
            continue
        }
        set target [dict get $trunk_layer_of $layer]
        if {[dict exists $trunk_layer_of $via]} {
            set via [dict get $trunk_layer_of $via]
        }
        lappend new [list $target $via 0 $xl $yl $xh $yh]
        incr moved
    }
    if {$moved == 0} {
        return 0
    }
    dict for {cell flag} $pin_cells {
        lappend new [list Metal2 Metal3 0 {*}$cell]
        lappend new [list Metal3 Metal4 0 {*}$cell]
        lappend new [list Metal4 Metal5 0 {*}$cell]
        lappend new [list Metal5 Metal5 0 {*}$cell]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set made [dict create]
    foreach entry $new {
        if {[dict exists $made $entry]} {
            continue
        }
        dict set made $entry 1
        lassign $entry layer via term xl yl xh yh
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
            [odb::new_Rect $xl $yl $xh $yh] 0]
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
    }
    return $moved
}

# Whether a routed net has a wire segment off Metal4 and Metal5 that leaves
# the boxes of its cells (pin access inside a cell's box is allowed)
proc trunk_wire_off_layers {net} {
    global trunk_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set cells {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set bbox [[$iterm getInst] getBBox]
            lappend cells [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        }
    }
    set iterator   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] in $trunk_layers} {
                continue
            }
            set box [$shape getBox]
            set inside 0
            foreach cell $cells {
                lassign $cell xl yl xh yh
                if {[$box xMin] >= $xl && [$box yMin] >= $yl && [$box xMax] <= $xh && [$box yMax] <= $yh} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 1
            }
        }
    }
    return 0
}

# Every trunk net whose guides leave Metal4 and Metal5 gets new guides, and
# loses its wires with every trunk net whose wires leave them; returns the
# number of nets that lose their wires
proc trunk_guides_on_layers {ports} {
    set nets [trunk_nets $ports]
    set block [ord::get_db_block]
    set gcells [$block getGCellGrid]
    if {$gcells eq "NULL"} {
        utl::error FLW 15 "the block has no gcell grid"
    }
    set grid [list [$gcells getGridX] [$gcells getGridY] [$block getDieArea]]
    set changed 0
    set moved 0
    set cut 0
    foreach net $nets {
        set count [trunk_guides $net $grid]
        if {$count > 0} {
            incr changed
            incr moved $count
        }
        if {$count > 0 || [trunk_wire_off_layers $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr cut
        }
    }
    puts "trunk nets: [llength $nets], given guides on Metal4 and Metal5: $changed ($moved boxes moved), routed again: $cut"
    return $cut
}
