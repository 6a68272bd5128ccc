# ============================================================================
# wire_trace.tcl
# A net's wire written again as one tree from its driver, shape for shape
# ============================================================================
# The detailed router writes each segment and via of a net as a path of its
# own.  The extraction (OpenRCX) orders such a wire into a tree from its
# shapes, and on a few spare tie nets of the top it joined a branch to a
# load pin instead of to the wire that it meets there, so the extracted net
# fell into two parts: record 42's spare_g38_tie1_net, and in record 43
# spare_g64_tie1_net, where the branch down to the OAI21 and AOI21 inputs
# reached the tie cell only through the pin of spare_g64_oai21/A2.  Routed
# again, the net came back with the same shapes.  LVS found both nets whole.
# retrace_wire writes the same segments, vias and patches again as one tree
# that starts at the driver pin, each branch starting at a junction of the
# wire, and each segment split where a via or another segment of its layer
# meets it inside.  On record 43's top the extraction then kept
# spare_g64_tie1_net whole; on record 42's top spare_g38_tie1_net stayed
# split (two OAI21 inputs hung on a third one's pin), and a route of the net
# mended it (flow/common/trunk_stage.tcl takes both in turn).  The step checks
# that the shapes did not change and stops where the wire holds anything
# that it does not handle (FLW-0056).

# Segments {layer x0 y0 x1 y1 box}, and vias {via x y}, path by path
proc wire_elements {net} {
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set segments {}
    set vias {}
    while {[$itr getNextPath $path]} {
        if {[odb::dbWirePath_rule_get $path] ne "NULL"} {
            utl::error FLW 56 "[$net getName]: a wire with a non-default rule is not written again"
        }
        set point [odb::dbWirePath_point_get $path]
        set x0 [$point getX]
        set y0 [$point getY]
        while {[$itr getNextShape $path_shape]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set x1 [$point getX]
            set y1 [$point getY]
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    utl::error FLW 56 "[$net getName]: a block via is not written again"
                }
                lappend vias [list $via $x1 $y1]
            } elseif {$x0 != $x1 || $y0 != $y1} {
                lappend segments [list [$shape getTechLayer] $x0 $y0 $x1 $y1 \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            set x0 $x1
            set y0 $y1
        }
    }
    return [list $segments $vias]
}

# Patches {layer x y dx0 dy0 dx1 dy1}, read from the wire's opcodes, since
# the path iterator does not return them (opcodes of dbWireCodec: 0 path,
# 4 x, 5 y, 7 and 8 vias, 14 patch with four operands)
proc wire_patches {net} {
    set wire [$net getWire]
    set ids [dict create]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        dict set ids [$layer getId] $layer
    }
    set patches {}
    set layer NULL
    set x {}
    set y {}
    set via_in_path 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        switch -- [expr {[$wire getOpcode $i] & 31}] {
            0 {
                set layer [dict get $ids [$wire getData $i]]
                set via_in_path 0
            }
            4 { set x [$wire getData $i] }
            5 { set y [$wire getData $i] }
            7 - 8 { set via_in_path 1 }
            14 {
                if {$via_in_path} {
                    utl::error FLW 56 "[$net getName]: a patch after a via in one path is not written again"
                }
                lappend patches [list $layer $x $y [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                    [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
                incr i 3
            }
        }
    }
    return $patches
}

# Edges {kind node node via} of the wire, nodes "layer x y", each segment
# split at every via and segment end of its layer inside it
proc wire_graph {net} {
    lassign [wire_elements $net] segments vias
    set points [dict create]
    foreach entry $vias {
        lassign $entry via x y
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            dict lappend points [$layer getName] [list $x $y]
        }
    }
    foreach entry $segments {
        lassign $entry layer x0 y0 x1 y1
        dict lappend points [$layer getName] [list $x0 $y0] [list $x1 $y1]
    }
    set edges {}
    foreach entry $segments {
        lassign $entry layer x0 y0 x1 y1 xl yl xh yh
        set half [expr {[$layer getWidth] / 2}]
        if {$xl != min($x0, $x1) - $half || $xh != max($x0, $x1) + $half
            || $yl != min($y0, $y1) - $half || $yh != max($y0, $y1) + $half} {
            utl::error FLW 56 "[$net getName]: a segment on [$layer getName] without the default width and extension"
        }
        set name [$layer getName]
        set cuts {}
        foreach point [dict get $points $name] {
            lassign $point px py
            if {$x0 == $x1 && $px == $x0 && $py > min($y0, $y1) && $py < max($y0, $y1)} {
                lappend cuts $py
            }
            if {$y0 == $y1 && $py == $y0 && $px > min($x0, $x1) && $px < max($x0, $x1)} {
                lappend cuts $px
            }
        }
        if {$x0 == $x1} {
            set stops [lsort -integer -unique [concat [list $y0 $y1] $cuts]]
            for {set k 0} {$k < [llength $stops] - 1} {incr k} {
                lappend edges [list segment "$name $x0 [lindex $stops $k]" \
                    "$name $x0 [lindex $stops [expr {$k + 1}]]" {}]
            }
        } elseif {$y0 == $y1} {
            set stops [lsort -integer -unique [concat [list $x0 $x1] $cuts]]
            for {set k 0} {$k < [llength $stops] - 1} {incr k} {
                lappend edges [list segment "$name [lindex $stops $k] $y0" \
                    "$name [lindex $stops [expr {$k + 1}]] $y0" {}]
            }
        } else {
            utl::error FLW 56 "[$net getName]: a diagonal segment on $name"
        }
    }
    foreach entry $vias {
        lassign $entry via x y
        lappend edges [list via "[[$via getBottomLayer] getName] $x $y" \
            "[[$via getTopLayer] getName] $x $y" $via]
    }
    return [lsort -unique $edges]
}

# Depth first from a node at which the encoder stands: the first edge goes
# on in the same path, every other one starts a branch at the node's
# junction.  An edge to a node already written ends its path there.
proc trace_wire_from {node} {
    upvar #0 ::trace_encoder encoder ::trace_junctions junctions \
        ::trace_adjacent adjacent ::trace_written written ::trace_edges edges
    set first 1
    foreach index [dict get $adjacent $node] {
        if {[dict exists $written $index]} {
            continue
        }
        dict set written $index 1
        lassign [lindex $edges $index] kind a b via
        set other [expr {$a eq $node ? $b : $a}]
        if {!$first} {
            $encoder newPath $junctions($node) ROUTED
        }
        set first 0
        if {$kind eq "segment"} {
            set junction [$encoder addPoint [lindex $other 1] [lindex $other 2]]
        } else {
            set junction [$encoder addTechVia $via]
        }
        if {![info exists junctions($other)]} {
            set junctions($other) $junction
            trace_wire_from $other
        }
    }
}

proc retrace_wire {net} {
    set before [wire_graph $net]
    set patches [wire_patches $net]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 56 "[$net getName]: no instance pin drives the net"
    }
    set box [$driver getBBox]
    set start {}
    foreach edge $before {
        foreach node [lrange $edge 1 2] {
            lassign $node layer x y
            if {$layer eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax]
                && $y >= [$box yMin] && $y <= [$box yMax]} {
                set start $node
            }
        }
    }
    if {$start eq ""} {
        utl::error FLW 56 "[$net getName]: no Metal1 node of the wire on the driver pin"
    }
    set ::trace_edges $before
    set ::trace_adjacent [dict create]
    set ::trace_written [dict create]
    array unset ::trace_junctions
    for {set index 0} {$index < [llength $before]} {incr index} {
        lassign [lindex $before $index] kind a b
        dict lappend ::trace_adjacent $a $index
        dict lappend ::trace_adjacent $b $index
    }
    odb::dbWire_destroy [$net getWire]
    set ::trace_encoder [odb::dbWireEncoder]
    $::trace_encoder begin [odb::dbWire_create $net]
    $::trace_encoder newPath [[[ord::get_db] getTech] findLayer [lindex $start 0]] ROUTED
    set ::trace_junctions($start) [$::trace_encoder addPoint [lindex $start 1] [lindex $start 2]]
    trace_wire_from $start
    set unwritten [expr {[llength $before] - [dict size $::trace_written]}]
    foreach patch $patches {
        lassign $patch layer x y dx0 dy0 dx1 dy1
        $::trace_encoder newPath $layer ROUTED
        $::trace_encoder addPoint $x $y
        $::trace_encoder addRect $dx0 $dy0 $dx1 $dy1
    }
    $::trace_encoder end
    if {$unwritten > 0} {
        utl::error FLW 56 "[$net getName]: $unwritten wire pieces not reached from the driver"
    }
    if {[wire_graph $net] ne $before || [lsort [wire_patches $net]] ne [lsort $patches]} {
        utl::error FLW 56 "[$net getName]: the wire changed its shapes when written again"
    }
    puts "trunk: wire of [$net getName] written again from [[$driver getInst] getName]/[[$driver getMTerm] getName]: [llength $before] pieces, [llength $patches] patches"
}
