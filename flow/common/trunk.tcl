# ============================================================================
# trunk.tcl
# Clock trunk nets routed on Metal4 and Metal5
# ============================================================================
# The product's rules route every clock net above the leaf buffers on
# Metal4 and Metal5.  The global router keeps them there (set_routing_layers
# -clock) except in the gcells of their pins, where its guides reach down to
# Metal1, and the detailed router then runs Metal2 and Metal3 across those
# gcells, since a via costs it more than the same length on a lower layer.
# Later rounds that route nets again after repair, diodes and legalisation
# also left guides off the two layers (record 33: 93 boxes on 14 nets).
#
# The trunk stage (flow/common/trunk_stage.tcl) routes the trunk nets again,
# apart from every other net:
# - their guide boxes off Metal4 and Metal5 outside their pins' gcells move
#   to the layer of their direction (Metal2 and TopMetal1 to Metal4, Metal1
#   and Metal3 to Metal5), and each pin's gcell gets a box on every layer
#   from Metal2 to Metal5;
# - every trunk wire is taken up, and the detailed router routes the trunk
#   nets with Metal4 as its lowest routing layer, so that it reaches each
#   pin by a stack of vias and has no Metal2 or Metal3 wire to draw;
# - the other nets that those stacks now short or crowd lose their wires
#   and are routed again with every layer, around the trunk wires.
#
# At the top, loads of a trunk net that an SRAM separates from their driver
# are first moved to a net of the same depth on their own side (record 34:
# four register-tree nets crossed the output buffer's SRAM on TopMetal1,
# 858 um in all, since Metal4 over it is blocked).  A net that still has no
# load on its side gets a detour round the macro in its guides (below).

set trunk_layers {Metal4 Metal5}
# End iteration of the stack route (the router counts from 0)
set trunk_stack_iterations 7
if {[info exists ::env(TRUNK_STACK_ITER)]} {
    set trunk_stack_iterations $::env(TRUNK_STACK_ITER)
}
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

# ----------------------------------------------------------------------------
# Detours round macros
# ----------------------------------------------------------------------------
# A macro's own obstructions cover Metal1 to Metal4 (the SRAMs) or every
# layer (the partitions), so a guide box that runs upright across one has
# only TopMetal1 there.  The global router gives such boxes to trunk nets in
# spite of their Metal4 and Metal5 layer range, since it finds its paths on
# the summed capacity of every layer first: on record 38 two register-tree
# nets crossed the output buffer's SRAM on TopMetal1 (398.16 um), from
# level-5 buffers north of it to the leaf buffers of the strip south of it.
# Moved to Metal4 as it stands, the box lies on the SRAM's obstruction, and
# the detailed router took TopMetal1 again.  Such a box is replaced by a
# detour through the nearer channel beside the macros: Metal5 along the
# first gcell row clear of them at each end, and Metal4 up a gcell column
# that no macro covers between those rows.  Returns the new boxes, as
# {layer via term xl yl xh yh}, or none when the box crosses no macro or no
# clear column lies inside the core.

# Block instances' boxes, read once a session
proc trunk_macro_boxes {} {
    global trunk_macro_box_list
    if {![info exists trunk_macro_box_list]} {
        set trunk_macro_box_list {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend trunk_macro_box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $trunk_macro_box_list
}

proc trunk_boxes_meet {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $axh > $bxl && $ayl < $byh && $ayh > $byl}
}

proc trunk_detour {grid xl yl xh yh} {
    lassign $grid xs ys die
    set core [[ord::get_db_block] getCoreArea]
    set crossed {}
    foreach macro [trunk_macro_boxes] {
        if {[trunk_boxes_meet $macro [list $xl $yl $xh $yh]]} {
            lappend crossed $macro
        }
    }
    # Only an upright box, whose ends both lie beyond the macros it meets
    if {[llength $crossed] == 0 || $yh - $yl <= $xh - $xl} {
        return {}
    }
    set my0 [tcl::mathfunc::min {*}[lmap m $crossed {lindex $m 1}]]
    set my1 [tcl::mathfunc::max {*}[lmap m $crossed {lindex $m 3}]]
    set mx0 [tcl::mathfunc::min {*}[lmap m $crossed {lindex $m 0}]]
    set mx1 [tcl::mathfunc::max {*}[lmap m $crossed {lindex $m 2}]]
    if {$yl >= $my0 || $yh <= $my1} {
        return {}
    }
    set rows [llength $ys]
    set cols [llength $xs]
    # The first gcell row clear of the macros at each end
    # (two rows each, and a column up to seven gcells wide where the macros
    # leave room, since the wires that pass the macro fill most of a
    # gcell's Metal4 tracks there: with one and then two gcells, the router
    # still took TopMetal1 for 22 and 20 um at the channel's mouth)
    set north ""
    for {set j 0} {$j + 2 < $rows} {incr j} {
        if {[lindex $ys $j] >= $my1} {
            set north [list [lindex $ys $j] [lindex $ys [expr {$j + 2}]]]
            break
        }
    }
    set south ""
    for {set j [expr {$rows - 1}]} {$j >= 2} {incr j -1} {
        if {[lindex $ys $j] <= $my0} {
            set south [list [lindex $ys [expr {$j - 2}]] [lindex $ys $j]]
            break
        }
    }
    if {$north eq "" || $south eq ""} {
        return {}
    }
    set span_yl [lindex $south 0]
    set span_yh [lindex $north 1]
    # The nearest clear column on each side
    set best ""
    foreach step {-1 1} {
        for {set i 0} {$i < $cols} {incr i} {
            set cxl [lindex $xs $i]
            set cxh [expr {$i + 1 < $cols ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
            if {($step < 0 && $cxh > $mx0) || ($step > 0 && $cxl < $mx1)} {
                continue
            }
            if {$cxl < [$core xMin] || $cxh > [$core xMax]} {
                continue
            }
            set clear 1
            foreach macro [trunk_macro_boxes] {
                if {[trunk_boxes_meet $macro [list $cxl $span_yl $cxh $span_yh]]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set cost [expr {abs(($cxl + $cxh) / 2 - ($xl + $xh) / 2)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $i]
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    set i [lindex $best 1]
    set cxl [lindex $xs $i]
    set cxh [expr {$i + 1 < $cols ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
    foreach side {-1 1} {
        for {set k [expr {$i + $side}]} {abs($k - $i) <= 3} {incr k $side} {
            if {$k < 0 || $k + 1 >= $cols} {
                break
            }
            set kxl [lindex $xs $k]
            set kxh [lindex $xs [expr {$k + 1}]]
            if {$kxl < [$core xMin] || $kxh > [$core xMax]} {
                break
            }
            set clear 1
            foreach macro [trunk_macro_boxes] {
                if {[trunk_boxes_meet $macro [list $kxl $span_yl $kxh $span_yh]]} {
                    set clear 0
                }
            }
            if {!$clear} {
                break
            }
            set cxl [expr {min($cxl, $kxl)}]
            set cxh [expr {max($cxh, $kxh)}]
        }
    }
    set rxl [expr {min($cxl, $xl)}]
    set rxh [expr {max($cxh, $xh)}]
    lassign $north nyl nyh
    lassign $south syl syh
    return [list \
        [list Metal4 Metal5 0 $xl [expr {min($nyl, $yh - ($nyh - $nyl))}] $xh [expr {max($nyh, $yh)}]] \
        [list Metal5 Metal4 0 $rxl $nyl $rxh $nyh] \
        [list Metal4 Metal5 0 $cxl $syl $cxh $nyh] \
        [list Metal5 Metal4 0 $rxl $syl $rxh $syh] \
        [list Metal4 Metal5 0 $xl [expr {min($syl, $yl)}] $xh [expr {max($syh, $yl + ($syh - $syl))}]]]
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
        if {$target eq "Metal4"} {
            set detour [trunk_detour $grid $xl $yl $xh $yh]
            if {[llength $detour] > 0} {
                lappend new {*}$detour
                incr moved
                continue
            }
        }
        lappend new [list $target $via 0 $xl $yl $xh $yh]
        incr moved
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

# ----------------------------------------------------------------------------
# Loads moved off nets that cross a macro
# ----------------------------------------------------------------------------
# Clock buffers, inverters and gates by depth below the clock ports, as
# name -> {depth inversions}
proc trunk_stage_depths {ports} {
    global trunk_clock_gates trunk_clock_drivers
    set block [ord::get_db_block]
    set depths [dict create]
    set pending {}
    foreach port $ports {
        lappend pending [list [[$block findBTerm $port] getNet] 0 0]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net depth inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [[$inst getMaster] getName]
            if {!($kind in $trunk_clock_gates || [trunk_matches $kind $trunk_clock_drivers])} {
                continue
            }
            if {[dict exists $depths [$inst getName]]} {
                continue
            }
            set parity [expr {($inversions + [string match sg13g2_inv_* $kind]) % 2}]
            dict set depths [$inst getName] [list [expr {$depth + 1}] $parity]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$depth + 1}] $parity]
                }
            }
        }
    }
    return $depths
}

# Whether a box stands across every monotone path between two points
proc trunk_across {box x1 y1 x2 y2} {
    lassign $box bxl byl bxh byh
    set xl [expr {min($x1, $x2)}]
    set xh [expr {max($x1, $x2)}]
    set yl [expr {min($y1, $y2)}]
    set yh [expr {max($y1, $y2)}]
    if {$bxl <= $xl && $bxh >= $xh && $byl > $yl && $byh < $yh} {
        return 1
    }
    if {$byl <= $yl && $byh >= $yh && $bxl > $xl && $bxh < $xh} {
        return 1
    }
    return 0
}

proc trunk_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

# A load that a macro separates from its driver moves to the nearest trunk
# net of the same depth and polarity that no macro separates from it, with
# fewer than the fanout limit of loads, if that net's driver is nearer than
# its own.  Its clock then passes as many buffers as before.  A net's only
# load stays.  Returns the number of loads moved.
proc trunk_reparent {ports limit} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set depths [trunk_stage_depths $ports]
    set nets [trunk_nets $ports]
    set fanout [dict create]
    set driver_of [dict create]
    set drivers [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $depths [[$iterm getInst] getName]]} {
                set stage [dict get $depths [[$iterm getInst] getName]]
                dict set driver_of [$net getName] [list $stage {*}[trunk_pin_xy $iterm]]
                dict lappend drivers $stage [list $net {*}[trunk_pin_xy $iterm]]
                dict set fanout [$net getName] [expr {[llength [$net getITerms]] - 1}]
            }
        }
    }
    set moved 0
    foreach net $nets {
        if {![dict exists $driver_of [$net getName]]} {
            continue
        }
        lassign [dict get $driver_of [$net getName]] stage dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [trunk_pin_xy $iterm] lx ly
            set across 0
            foreach box $macros {
                incr across [trunk_across $box $dx $dy $lx $ly]
            }
            if {$across == 0} {
                continue
            }
            set load [[$iterm getInst] getName]
            if {[dict get $fanout [$net getName]] <= 1} {
                puts "trunk: $load stays on [$net getName], its only load"
                continue
            }
            set best ""
            set best_distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
            foreach candidate [dict get $drivers $stage] {
                lassign $candidate other cx cy
                if {$other eq $net || [dict get $fanout [$other getName]] >= $limit} {
                    continue
                }
                set blocked 0
                foreach box $macros {
                    incr blocked [trunk_across $box $cx $cy $lx $ly]
                }
                set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
                if {$blocked == 0 && $distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "trunk: $load stays on [$net getName], no nearer net on its side"
                continue
            }
            puts [format "trunk: %s moved from %s (%.1f um) to %s (%.1f um)" $load [$net getName] \
                [expr {(abs($dx - $lx) + abs($dy - $ly)) / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
            $iterm disconnect
            $iterm connect $best
            dict incr fanout [$net getName] -1
            dict incr fanout [$best getName]
            incr moved
        }
    }
    puts "trunk: $moved loads moved to nets on their side of a macro"
    return $moved
}

# ----------------------------------------------------------------------------
# Trunk routing
# ----------------------------------------------------------------------------
# The trunk nets (all of them, or with left_only those whose wire leaves
# Metal4 and Metal5 outside their cells or that stand in the violations of
# the last route's report) lose their wires and are routed from Metal4 up
# to top_layer, for three iterations: the stacks left in the report mostly
# short the leaf nets at the same buffers' outputs.  Returns the number of
# nets routed.
proc trunk_route_stacks {ports top_layer drc_file left_only} {
    set block [ord::get_db_block]
    set gcells [$block getGCellGrid]
    if {$gcells eq "NULL"} {
        utl::error FLW 15 "the block has no gcell grid"
    }
    set grid [list [$gcells getGridX] [$gcells getGridY] [$block getDieArea]]
    set nets [trunk_nets $ports]
    set reported [dict create]
    if {$left_only} {
        foreach name [trunk_report_nets $drc_file] {
            dict set reported $name 1
        }
    }
    set moved 0
    set routed 0
    foreach net $nets {
        if {$left_only && ![dict exists $reported [$net getName]] && ![trunk_wire_off_layers $net]} {
            continue
        }
        incr moved [trunk_guides $net $grid]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr routed
    }
    puts "trunk nets: [llength $nets], routed on Metal4 and up: $routed, guide boxes moved: $moved"
    if {$routed > 0} {
        # No cell has moved since the last route, so the pins keep their
        # access points
        set_routing_layers -signal Metal4-$top_layer -clock Metal4-Metal5
        detailed_route -output_drc $drc_file -or_seed 1 -verbose 1 -no_pin_access \
            -droute_end_iter $::trunk_stack_iterations
    } else {
        close [open $drc_file w]
    }
    return $routed
}

# The names of the nets in a router report's violations
proc trunk_report_nets {drc_file} {
    set block [ord::get_db_block]
    set names {}
    if {![file exists $drc_file]} {
        utl::error FLW 17 "router report $drc_file not found"
    }
    set channel [open $drc_file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {"\\" ""} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 16 "net $name of $drc_file not found"
        }
        lappend names [$net getName]
    }
    return [lsort -unique $names]
}

# The nets other than trunk nets in the stack route's violations lose their
# wires, and the router routes them and mends the rest with the stage's
# layers.  Returns the violations left.
proc trunk_route_others {ports drc_file} {
    set block [ord::get_db_block]
    set trunks [dict create]
    foreach net [trunk_nets $ports] {
        dict set trunks [$net getName] 1
    }
    set others [dict create]
    foreach name [trunk_report_nets $drc_file] {
        set net [$block findNet $name]
        if {![dict exists $trunks $name] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set others $name 1
        }
    }
    puts "trunk: other nets in the stack route's violations routed again: [dict size $others]"
    # The router keeps the last end iteration that it was given, so the
    # level's limit (64, the router's most, where the level sets none) is
    # given again here and holds for the stage's later routes
    set limit 64
    if {[info exists ::droute_end_iter]} {
        set limit $::droute_end_iter
    }
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1 -no_pin_access -droute_end_iter $limit
    return [report_route_result $drc_file]
}

# Trunk nets whose wire leaves Metal4 and Metal5 outside their cells
proc trunk_nets_off_layers {ports} {
    set count 0
    foreach net [trunk_nets $ports] {
        incr count [trunk_wire_off_layers $net]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Trunk pins clear of the Metal4 supply stripes
# ----------------------------------------------------------------------------
# A via stack from a pin reaches Metal4 straight above it, so a trunk pin
# that lies wholly under a Metal4 supply stripe (with a clearance on both
# sides) cannot be reached from Metal4: the stack route leaves a short or a
# spacing violation with the stripe, and the route that mends it takes the
# net down to Metal2 and Metal3 (record 36: 16 of the 22 segments off the
# two layers at the top lay at such pins).  Such cells move sideways, by
# whole sites, until each of their trunk pins has a part clear of the
# stripes, and are legalised with every other cell locked.

# Metal4 supply shapes as {xl yl xh yh}
proc trunk_supply_metal4 {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# The part of [xl, xh] clear of the stripes over a pin box, widened by the
# clearance, as a length (0 when the pin lies wholly under them)
proc trunk_pin_clear {stripes clearance xl yl xh yh} {
    set free [list [list $xl $xh]]
    foreach stripe $stripes {
        lassign $stripe sxl syl sxh syh
        if {$syh <= $yl || $syl >= $yh || $sxh + $clearance <= $xl || $sxl - $clearance >= $xh} {
            continue
        }
        set left  [expr {$sxl - $clearance}]
        set right [expr {$sxh + $clearance}]
        set next {}
        foreach span $free {
            lassign $span a b
            if {$a < $left} {
                lappend next [list $a [expr {min($b, $left)}]]
            }
            if {$b > $right} {
                lappend next [list [expr {max($a, $right)}] $b]
            }
        }
        set free $next
    }
    set length 0
    foreach span $free {
        lassign $span a b
        incr length [expr {$b - $a}]
    }
    return $length
}

# Trunk pins of standard cells that lie wholly under a Metal4 stripe, as a
# dictionary of instance name and the pins' boxes
proc trunk_pins_under_stripes {ports stripes clearance} {
    set under [dict create]
    set ::trunk_net_names [dict create]
    foreach net [trunk_nets $ports] {
        dict set ::trunk_net_names [$net getName] 1
    }
    foreach net [trunk_nets $ports] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$iterm getBBox]
            if {[trunk_pin_clear $stripes $clearance [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == 0} {
                dict lappend under [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $under
}

# Occupied spans of each row, as a dictionary of row y and sorted
# {xl xh name} entries
proc trunk_row_spans {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] {}
    }
    set ys [lsort -integer [dict keys $rows]]
    set count [llength $ys]
    # Cells, macros with their halos, and placement blockages
    set spans {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set xl [expr {$xl - [$halo xMin]}]
            set yl [expr {$yl - [$halo yMin]}]
            set xh [expr {$xh + [$halo xMax]}]
            set yh [expr {$yh + [$halo yMax]}]
        }
        lappend spans [list $xl $yl $xh $yh [$inst getName]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
    }
    foreach span $spans {
        lassign $span xl yl xh yh name
        # from the row that holds the lower edge up to the upper edge
        set j [expr {max(0, [lsearch -sorted -integer -bisect $ys $yl])}]
        for {} {$j < $count && [lindex $ys $j] < $yh} {incr j} {
            dict lappend rows [lindex $ys $j] [list $xl $xh $name]
        }
    }
    return $rows
}

# Whether a span of a row is free of every other cell, with a gap of one
# site on both sides (the padding of the wide cells, kept for all)
proc trunk_span_free {rows y xl xh name site} {
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach entry [dict get $rows $y] {
        lassign $entry a b other
        if {$other ne $name && $a < $xh + $site && $b > $xl - $site} {
            return 0
        }
    }
    return 1
}

# The nearest place, in whole sites along its own row or up to six rows
# above or below (40 sites to each side at most), where each of a cell's trunk pins has a part clear of the
# stripes and the cell overlaps no other; returns {dx row_y} or "".  The
# stripes stand upright, so only the pins' x spans count, and a row's
# orientation flips a cell only in y.
proc trunk_free_place {inst pins rows stripes clearance site core} {
    set box [$inst getBBox]
    set ys [lsort -integer [dict keys $rows]]
    set j [lsearch -sorted -integer $ys [$box yMin]]
    if {$j < 0} {
        return ""
    }
    set best ""
    set best_cost ""
    set pitch [expr {[$box yMax] - [$box yMin]}]
    foreach r {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        set k [expr {$j + $r}]
        if {$k < 0 || $k >= [llength $ys]} {
            continue
        }
        set y [lindex $ys $k]
        for {set sites -40} {$sites <= 40} {incr sites} {
            set dx [expr {$sites * $site}]
            set cost [expr {abs($dx) + abs($y - [$box yMin])}]
            if {($dx == 0 && $r == 0) || ($best_cost ne "" && $cost >= $best_cost)} {
                continue
            }
            set xl [expr {[$box xMin] + $dx}]
            set xh [expr {[$box xMax] + $dx}]
            if {$xl < [$core xMin] || $xh > [$core xMax]} {
                continue
            }
            set clear 1
            foreach pin $pins {
                lassign $pin pxl pyl pxh pyh
                if {[trunk_pin_clear $stripes $clearance [expr {$pxl + $dx}] $y [expr {$pxh + $dx}] [expr {$y + $pitch}]] == 0} {
                    set clear 0
                    break
                }
            }
            if {$clear && [trunk_span_free $rows $y $xl $xh [$inst getName] $site]} {
                set best [list $dx $y]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Moves the cells with trunk pins under the stripes; returns the names of
# the cells moved.  The caller routes their nets again.
proc trunk_clear_stripes {ports clearance} {
    set moved [trunk_clear_pass $ports $clearance 0]
    if {[dict size [trunk_pins_under_stripes $ports [trunk_supply_metal4] $clearance]] > 0} {
        # The legaliser took some cells from their free places: those move
        # along their rows now, with their neighbours legalised
        set moved [lsort -unique [concat $moved [trunk_clear_pass $ports $clearance 1]]]
    }
    return $moved
}

proc trunk_clear_pass {ports clearance force} {
    set block [ord::get_db_block]
    set stripes [trunk_supply_metal4]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set under [trunk_pins_under_stripes $ports $stripes $clearance]
    puts "trunk: [dict size $under] cells with trunk pins under Metal4 supply stripes"
    set rows [trunk_row_spans]
    set moved {}
    set forced {}
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    dict for {name boxes} $under {
        set inst [$block findInst $name]
        # every trunk pin of the cell, clear or not, must be clear after
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $::trunk_net_names [$net getName]]} {
                set pin [$iterm getBBox]
                lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            }
        }
        set place ""
        if {!$force} {
            set place [trunk_free_place $inst $pins $rows $stripes $clearance $site $core]
        }
        if {$place eq ""} {
            # The nearest shift along its own row that clears the pins; the
            # cell stands there locked and the legaliser moves the cells that
            # it overlaps
            set box [$inst getBBox]
            set found ""
            for {set sites 1} {$sites <= 20 && $found eq ""} {incr sites} {
                foreach side {1 -1} {
                    set dx [expr {$side * $sites * $site}]
                    set clear 1
                    foreach pin $pins {
                        lassign $pin pxl pyl pxh pyh
                        if {[trunk_pin_clear $stripes $clearance [expr {$pxl + $dx}] $pyl [expr {$pxh + $dx}] $pyh] == 0} {
                            set clear 0
                        }
                    }
                    if {$clear && [$box xMin] + $dx >= [$core xMin] && [$box xMax] + $dx <= [$core xMax]} {
                        set found $dx
                        break
                    }
                }
            }
            if {$found eq ""} {
                puts "trunk: $name finds no place clear of the stripes"
                continue
            }
            puts "trunk: $name stands [expr {$found / double([$block getDbUnitsPerMicron])}] um along its row, its neighbours legalised"
            set place [list $found [$box yMin]]
            lappend forced $name
        }
        lassign $place dx ny
        set box [$inst getBBox]
        set ry [$box yMin]
        set entries {}
        foreach entry [dict get $rows $ry] {
            if {[lindex $entry 2] ne $name} {
                lappend entries $entry
            }
        }
        dict set rows $ry $entries
        dict lappend rows $ny [list [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}] $name]
        if {$ny != $ry} {
            foreach row [$block getRows] {
                if {[[$row getBBox] yMin] == $ny} {
                    $inst setOrient [$row getOrient]
                    break
                }
            }
        }
        $inst setLocation [expr {[$box xMin] + $dx}] $ny
        lappend moved $name
    }
    # The legaliser keeps cells that stand legally where they are.  The
    # cells that a forced cell overlaps, with a gap of one site, are free to
    # move; every other cell, the forced ones too, is locked.
    set free [dict create]
    foreach name $moved {
        if {$name ni $forced} {
            dict set free $name 1
        }
    }
    foreach name $forced {
        set box [[$block findInst $name] getBBox]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne $name
                    && [$other xMin] < [$box xMax] + $site && [$other xMax] > [$box xMin] - $site
                    && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
                dict set free [$inst getName] 1
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # Every cell whose place changed
    set moved {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
            lappend moved [$inst getName]
        }
    }
    set under [trunk_pins_under_stripes $ports $stripes $clearance]
    puts "trunk: [llength $moved] cells moved ([llength $forced] forced), [dict size $under] left with trunk pins under the stripes"
    dict for {name boxes} $under {
        puts "trunk: $name keeps a trunk pin under a Metal4 supply stripe"
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Pins that a net's wire does not reach
# ----------------------------------------------------------------------------
# A route that holds some nets can leave another net short of a pin that a
# held wire covers: the router draws what it can and reports no violation
# (record 36: scan_en in the partition, its port covered by a trunk net's
# stack, open after the others' route).  A pin counts as reached when a
# shape of the wire on one of the pin's layers, or a via with a layer of the
# pin, touches the pin's box.  Returns the signal nets with a wire and two
# or more pins that leave a pin unreached, or that have no wire.
proc trunk_unreached_nets {} {
    set block [ord::get_db_block]
    set unreached {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set layers {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer ne "NULL"} {
                        lappend layers [$layer getName]
                    }
                }
            }
            set box [$iterm getBBox]
            lappend pins [list [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [list [[$box getTechLayer] getName]] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[llength $pins] < 2} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unreached $net
            continue
        }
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
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach pin $pins {
            lassign $pin pin_layers pxl pyl pxh pyh
            set reached 0
            foreach shape $shapes {
                lassign $shape layers sxl syl sxh syh
                if {$sxl <= $pxh && $sxh >= $pxl && $syl <= $pyh && $syh >= $pyl} {
                    foreach layer $layers {
                        if {$layer in $pin_layers} {
                            set reached 1
                            break
                        }
                    }
                }
                if {$reached} {
                    break
                }
            }
            if {!$reached} {
                lappend unreached $net
                break
            }
        }
    }
    return $unreached
}
