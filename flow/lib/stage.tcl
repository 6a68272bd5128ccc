# ============================================================================
# stage.tcl
# Supply checks, tie cells and layout pictures
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {nets} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 3 "$open supply pins are not on [join $nets {, }]"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "supply pins unconnected: 0"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Position of cell (x, y) along a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set position 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr position [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $position
}

# Synthesis leaves one tie cell of each kind, and the tie-high holds the
# RESET_B of every flop without a reset.  Each tie net is cut into groups of
# at most max_loads loads that follow one another along a Hilbert curve, and
# each group gets a tie cell of its own at its centre.  repair_tie_fanout
# gives every load a tie of its own, which took 4.2 points of the
# partition's utilisation.
proc split_tie_nets {max_loads} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set cell  [expr {max([$die dx], [$die dy]) / double(1 << 10)}]
    set added 0
    foreach tie [$block getInsts] {
        set master [$tie getMaster]
        if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        set output "NULL"
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set key [hilbert_index 10 [expr {int(($x - [$die xMin]) / $cell)}] \
                [expr {int(($y - [$die yMin]) / $cell)}]]
            lappend loads [list $key $x $y $iterm]
        }
        if {[llength $loads] <= $max_loads} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
            set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
            if {$first == 0} {
                set driver $tie
            } else {
                set name "[$tie getName]_$first"
                set driver [odb::dbInst_create $block $master $name]
                set group_net [odb::dbNet_create $block ${name}_net]
                [$driver findITerm [[$output getMTerm] getName]] connect $group_net
                foreach load $group {
                    set iterm [lindex $load 3]
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr added
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
        }
    }
    puts "tie cells added: $added"
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The picture is drawn by the GUI in an offscreen session; views are
# placement (cells, macros and pins), grid (supply shapes) and congestion,
# of the whole die or of an area {x1 y1 x2 y2} in microns.  Each list of
# instance names in groups is highlighted in a colour of its own.
proc save_picture {path view {area {}} {width 1000} {groups {}}} {
    set script "gui::fit\n"
    append script "gui::set_display_controls {Misc/Instances/*} visible false\n"
    append script "gui::set_display_controls {Misc/Scale bar} visible true\n"
    if {$view ne "grid"} {
        append script "gui::set_display_controls {Nets/Power} visible false\n"
        append script "gui::set_display_controls {Nets/Ground} visible false\n"
    }
    if {$view eq "congestion"} {
        append script "gui::set_display_controls {Shape Types/Routing/*} visible false\n"
        append script "gui::set_heatmap Routing rebuild\n"
        append script "gui::set_display_controls {Heat Maps/Routing Congestion} visible true\n"
    }
    set colour 0
    foreach group $groups {
        foreach name $group {
            append script "[list gui::highlight_inst $name $colour]\n"
        }
        incr colour
    }
    if {$area eq {}} {
        append script "save_image -width $width $path\n"
    } else {
        append script "save_image -area {$area} -width $width $path\n"
    }
    gui::show $script false
}
