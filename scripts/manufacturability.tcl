# ============================================================================
# manufacturability.tcl
# Trunk layers, cell padding and reserved Metal5 tracks
# ============================================================================

source flow/lib/kit.tcl

set trunk_layers  {Metal4 Metal5}
set stub_layers   {Metal1 Metal2 Metal3}
set clock_gates   {sg13g2_lgcp_1 sg13g2_slgcp_1}
set clock_drivers {sg13g2_buf_* sg13g2_inv_*}
set free_masters  {sg13g2_fill_*}
set clock_ports   [dict create imarx_partition {core_clk} imarx {core_clk hclk}]
set report_limit  10

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc um {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Every shape of a routed net's wire, as {segment layer xl yl xh yh} or
# {via via xl yl xh yh x y}, where via is a tech or block via; with a
# layer, only the shapes that touch it
proc wire_shapes {wire {only ""}} {
    set shapes {}
    set iterator   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$only eq "" || [llength [via_layer_boxes $via $only]] > 0} {
                    lappend shapes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}[$shape getViaXY]]
                }
            } elseif {$only eq "" || [$shape getTechLayer] eq $only} {
                lappend shapes [list segment [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------
# The clock network is traced from the clock ports through buffers,
# inverters and clock gates.  A net is a trunk net when none of its loads is
# a flop, latch, clock gate or macro clock pin.  The global router's non-leaf
# clock nets, which set_routing_layers -clock holds to Metal4 and Metal5,
# include every such net.
# Returns a dictionary of net and trunk flag, and counts in mixed_clock_nets
# the leaf nets that drive further buffers as well.
proc clock_network {ports} {
    global clock_gates clock_drivers mixed_clock_nets
    set mixed_clock_nets 0
    set block   [ord::get_db_block]
    set network [dict create]
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port not found"
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $network $net]} {
            continue
        }
        set leaf 0
        set onward 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set kind   [$master getName]
            if {[$master isBlock] || [$master isSequential] || $kind in $clock_gates} {
                set leaf 1
            }
            if {[matches_any $kind $clock_drivers]} {
                incr onward
            }
            if {$kind in $clock_gates || [matches_any $kind $clock_drivers]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        dict set network $net [expr {!$leaf}]
        if {$leaf && $onward} {
            incr mixed_clock_nets
        }
    }
    return $network
}

# A trunk wire may leave Metal4 and Metal5 only to reach the Metal1 pin of a
# cell on its own net: a segment on Metal1 to Metal3 that lies wholly inside
# the cell box of such a cell is pin access, reported apart and not counted.
# Any other segment off Metal4 and Metal5 counts, by its centreline length.
# Those that lie inside such a cell box grown by one row height are counted
# again apart, as information for the router's settings.  Returns trunk net count,
# off-layer segments and length, stub segments and length, unrouted trunk
# nets, and off-layer segments and length within a row of their cells.
proc clock_trunk_wire {ports {skip_unrouted 0}} {
    global trunk_layers stub_layers
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set near_count 0
    set near_length 0
    set trunks 0
    set off_count 0
    set off_length 0
    set stub_count 0
    set stub_length 0
    set unrouted 0
    set shown 0
    set ::trunk_off_by_layer [dict create]
    dict for {net trunk} [clock_network $ports] {
        if {!$trunk} {
            continue
        }
        incr trunks
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire isGlobalWire]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && !$skip_unrouted} {
                if {[incr unrouted] <= $::report_limit} {
                    puts "trunk net without detailed route: [$net getName]"
                }
            }
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set box [[$iterm getInst] getBBox]
                lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach shape [wire_shapes $wire] {
            lassign $shape type layer xl yl xh yh
            if {$type ne "segment"} {
                continue
            }
            set name [$layer getName]
            if {$name in $trunk_layers} {
                continue
            }
            set length [expr {max($xh - $xl, $yh - $yl) - min($xh - $xl, $yh - $yl)}]
            set inside 0
            set gap inf
            foreach cell $cells {
                lassign $cell cxl cyl cxh cyh
                set gap [expr {min($gap, max(0, $cxl - $xl, $xh - $cxh, $cyl - $yl, $yh - $cyh))}]
            }
            if {$name in $stub_layers && $gap == 0} {
                set inside 1
            } elseif {$gap <= $row_height} {
                incr near_count
                incr near_length $length
            }
            if {$inside} {
                incr stub_count
                incr stub_length $length
            } else {
                incr off_count
                incr off_length $length
                dict incr ::trunk_off_by_layer $name $length
                if {[incr shown] <= $::report_limit} {
                    puts [format "trunk wire off layer: %s %s (%.2f %.2f) (%.2f %.2f)" [$net getName] \
                        $name [um $xl] [um $yl] [um $xh] [um $yh]]
                }
            }
        }
    }
    return [list $trunks $off_count [um $off_length] $stub_count [um $stub_length] $unrouted \
        $near_count [um $near_length]]
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# Cells are taken row by row, fill cells left out.  Two neighbours closer
# than one site, or overlapping, are a violation when either of them has
# five or more signal pins.  An antenna diode counts as a cell, since it
# holds diffusion.  A row end (die edge or macro halo) holds no cell and so
# never counts.  Returns wide cells, violations and unplaced cells.
proc padding_violations {} {
    global free_masters
    set block [ord::get_db_block]
    set rows  [$block getRows]
    if {[llength $rows] == 0} {
        error "no rows"
    }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set wide [dict create]
    foreach name [wide_masters] {
        dict set wide $name 1
    }
    set by_row [dict create]
    set wide_cells 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]]} {
            continue
        }
        set kind [$master getName]
        if {[matches_any $kind $free_masters]} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set is_wide [dict exists $wide $kind]
        incr wide_cells $is_wide
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $is_wide [$inst getName]]
    }
    set violations 0
    dict for {y cells} $by_row {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {$previous ne {}} {
                lassign $previous left_xl left_xh left_wide left_name
                lassign $cell xl xh is_wide name
                if {($left_wide || $is_wide) && $xl - $left_xh < $site_width} {
                    if {[incr violations] <= $::report_limit} {
                        puts [format "padding violation: %s and %s, gap %.2f um" $left_name $name \
                            [um [expr {$xl - $left_xh}]]]
                    }
                }
            }
            if {$previous eq {} || [lindex $cell 1] > [lindex $previous 1]} {
                set previous $cell
            }
        }
    }
    return [list $wide_cells $violations $unplaced]
}

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
# Each reserved track stands for a minimum-width Metal5 wire across the
# block at y = origin + reserved_offset + k * reserved_pitch.  A Metal5 shape
# counts when its gap to that wire is below the Metal5 spacing, taken from
# the technology's spacing table at the wider of the two widths and at the
# shape's own length as parallel run.  Obstructions are not shapes.
proc reserved_spacing {layer width length} {
    if {[$layer hasV55SpacingRules]} {
        return [$layer findV55Spacing $width $length]
    }
    return [$layer getSpacing]
}

# Shape boxes {xl yl xh yh} on a layer: wires, vias, special wires, pins
# and cell pins
proc layer_shapes {layer} {
    set block [ord::get_db_block]
    set boxes {}
    set via_boxes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [wire_shapes $wire $layer] {
                lassign $shape type owner xl yl xh yh x y
                if {$type eq "segment" && $owner eq $layer} {
                    lappend boxes [list $xl $yl $xh $yh]
                } elseif {$type eq "via"} {
                    foreach box [via_layer_boxes $owner $layer] {
                        lassign $box bxl byl bxh byh
                        lappend boxes [list [expr {$x + $bxl}] [expr {$y + $byl}] [expr {$x + $bxh}] [expr {$y + $byh}]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [via_layer_boxes $via $layer] {
                        lassign $box bxl byl bxh byh
                        lappend boxes [list [expr {$x + $bxl}] [expr {$y + $byl}] [expr {$x + $bxh}] [expr {$y + $byh}]]
                    }
                } elseif {[$sbox getTechLayer] eq $layer} {
                    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Masters' obstructions are left out with the block's own: a partition's
    # abstract covers its whole area, and its shapes are checked at its level.
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $masters $master]} {
            set found 0
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $layer} {
                            set found 1
                        }
                    }
                }
            }
            dict set masters $master $found
        }
        if {![dict get $masters $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            foreach {shape_layer rect} [join [$iterm getGeometries]] {
                if {$shape_layer eq $layer} {
                    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $boxes
}

proc via_layer_boxes {via layer} {
    global via_layer_cache
    set key "$via $layer"
    if {![info exists via_layer_cache($key)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_layer_cache($key) $boxes
    }
    return $via_layer_cache($key)
}

# Returns reserved track count, shapes on them, partitions placed off the
# track period and Metal5 shapes examined
proc reserved_track_shapes {origin_y} {
    global reserved_pitch reserved_offset
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer Metal5]
    if {$layer eq "NULL"} {
        error "no Metal5 layer"
    }
    set dbu    [$block getDbUnitsPerMicron]
    set pitch  [expr {round($reserved_pitch * $dbu)}]
    set offset [expr {round(($origin_y + $reserved_offset) * $dbu)}]
    set half   [expr {[$layer getWidth] / 2}]
    set die    [$block getDieArea]
    set first  [expr {int(ceil(([$die yMin] - $offset) / double($pitch)))}]
    set last   [expr {int(floor(([$die yMax] - $offset) / double($pitch)))}]
    set tracks [expr {$last - $first + 1}]

    set count 0
    set shapes [layer_shapes $layer]
    foreach box $shapes {
        lassign $box xl yl xh yh
        set width [expr {min($xh - $xl, $yh - $yl)}]
        set reach [expr {$half + [reserved_spacing $layer [expr {max($width, 2 * $half)}] [expr {$xh - $xl}]]}]
        set k [expr {max($first, int(floor(($yl - $reach - $offset) / double($pitch))) + 1)}]
        set y [expr {$offset + $k * $pitch}]
        if {$k <= $last && $y < $yh + $reach} {
            if {[incr count] <= $::report_limit} {
                puts [format "shape on reserved track %.2f: (%.3f %.3f) (%.3f %.3f)" [um $y] \
                    [um $xl] [um $yl] [um $xh] [um $yh]]
            }
        }
    }

    # A partition must stand on the track period, with a height on it too,
    # so that its own tracks are the top's in every orientation
    set misplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "imarx_partition"} {
            continue
        }
        if {([[$inst getBBox] yMin] - round($origin_y * $dbu)) % $pitch != 0 || [$master getHeight] % $pitch != 0} {
            incr misplaced
            puts "partition off the reserved-track period: [$inst getName]"
        }
    }
    return [list $tracks $count $misplaced [llength $shapes]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc check_manufacturability {design} {
    global clock_ports
    if {![dict exists $clock_ports $design]} {
        error "unknown design $design"
    }
    set block [ord::get_db_block]
    if {[$block getName] ne $design} {
        error "database holds [$block getName], not $design"
    }
    foreach port [dict get $clock_ports $design] {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts "clock port $port on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    lassign [clock_trunk_wire [dict get $clock_ports $design]] trunks off_count off_length \
        stub_count stub_length unrouted near_count near_length
    lassign [padding_violations] wide_cells padding unplaced
    lassign [reserved_track_shapes 0.0] tracks reserved misplaced metal5_shapes

    puts [format "%-40s %d" "trunk nets examined" $trunks]
    puts [format "%-40s %d" "leaf nets driving buffers too" $::mixed_clock_nets]
    puts [format "%-40s %d segments, %.2f um" "trunk pin access inside cell boxes" $stub_count $stub_length]
    puts [format "%-40s %d segments, %.2f um" "trunk off layer within a row of cells" $near_count $near_length]
    puts [format "%-40s %d" "wide cells examined" $wide_cells]
    puts [format "%-40s %d" "reserved tracks examined" $tracks]
    puts [format "%-40s %d" "Metal5 shapes examined" $metal5_shapes]
    foreach layer [lsort [dict keys $::trunk_off_by_layer]] {
        puts [format "%-40s %.2f um" "  of it on $layer" [um [dict get $::trunk_off_by_layer $layer]]]
    }
    puts [format "%-40s %.2f um (%d segments)" "clock trunk wire off Metal4 and Metal5" $off_length $off_count]
    puts [format "%-40s %d" "padding violations" $padding]
    puts [format "%-40s %d" "shapes on reserved Metal5 tracks" [expr {$reserved + $misplaced}]]

    set problems {}
    if {$trunks == 0} {
        lappend problems "no trunk net found"
    }
    if {$unrouted > 0} {
        lappend problems "$unrouted trunk nets not routed"
    }
    if {$unplaced > 0} {
        lappend problems "$unplaced cells not placed"
    }
    if {$wide_cells == 0} {
        lappend problems "no wide cell found"
    }
    if {$tracks <= 0} {
        lappend problems "no reserved track in the die"
    }
    if {$off_count > 0 || $padding > 0 || $reserved + $misplaced > 0} {
        lappend problems "figures not zero"
    }
    if {[llength $problems] > 0} {
        puts "manufacturability FAIL: [join $problems {, }]"
        return 0
    }
    puts "manufacturability PASS"
    return 1
}

if {![info exists manufacturability_procs_only]} {
    if {![info exists ::env(DESIGN)] || ![info exists ::env(ODB)]} {
        puts "manufacturability FAIL: set DESIGN and ODB"
        exit 1
    }
    if {![file exists $::env(ODB)]} {
        puts "manufacturability FAIL: no database $::env(ODB)"
        exit 1
    }
    read_db $::env(ODB)
    puts "checking $::env(ODB)"
    if {[catch {check_manufacturability $::env(DESIGN)} passed]} {
        puts "manufacturability FAIL: $passed"
        exit 1
    }
    if {!$passed} {
        exit 1
    }
}
