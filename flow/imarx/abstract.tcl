# ============================================================================
# abstract.tcl
# Block LEF and timing views of the top for chip integration
# ============================================================================

source flow/imarx/setup.tcl

# lef: abstract of the routed block
# slow, typ, fast: timing model of one corner, from the routed block with
# its built tree, the corner's extraction (flow/common/views.tcl) and the
# partitions' final views
set view  $::env(ABSTRACT_VIEW)
set views $out/views
file mkdir $views

source flow/common/antenna.tcl

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# The tool's abstract gives the signal pins.  The supply pins, the outline
# and the obstructions are written here from the layout, since the tool
# covers the bounding box on every layer the notch's obstructions touch
# (TopMetal2 and the reserved Metal5 tracks among them), and its strap pins
# stop where the partitions' straps take over.
proc merge_columns {boxes} {
    set columns [dict create]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        dict lappend columns "$x1 $x2" [list $y1 $y2]
    }
    set merged {}
    dict for {column spans} $columns {
        lassign $column x1 x2
        set spans [lsort -real -index 0 $spans]
        lassign [lindex $spans 0] low high
        foreach span [lrange $spans 1 end] {
            lassign $span y1 y2
            if {$y1 <= $high} {
                set high [expr {max($high, $y2)}]
            } else {
                lappend merged [list $x1 $low $x2 $high]
                set low  $y1
                set high $y2
            }
        }
        lappend merged [list $x1 $low $x2 $high]
    }
    return [lsort -real -index 0 $merged]
}

# Outline rectangles less the given boxes, column by column
proc outline_less {outline boxes} {
    set edges {}
    foreach box [concat $outline $boxes] {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -real -unique $edges]
    set free {}
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set spans {}
        foreach box $outline {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 <= $x1 && $bx2 >= $x2} {
                lappend spans [list $by1 $by2]
            }
        }
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$bx1 > $x1 || $bx2 < $x2} {
                continue
            }
            set left {}
            foreach span $spans {
                lassign $span y1 y2
                if {$by2 <= $y1 || $by1 >= $y2} {
                    lappend left $span
                    continue
                }
                if {$by1 > $y1} {
                    lappend left [list $y1 $by1]
                }
                if {$by2 < $y2} {
                    lappend left [list $by2 $y2]
                }
            }
            set spans $left
        }
        foreach span $spans {
            lappend free [list $x1 [lindex $span 0] $x2 [lindex $span 1]]
        }
    }
    return $free
}

proc lef_rects {boxes} {
    set text ""
    foreach box $boxes {
        append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$box]
    }
    return $text
}

if {$view eq "lef"} {
    read_db $out/final.odb
    set block [ord::get_db_block]
    set lef $views/imarx.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel

    # Outline
    set die [$block getDieArea]
    set width  [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set notch_x [[odb::dbDoubleProperty_find $block imarx_notch_x] getValue]
    set notch_y [[odb::dbDoubleProperty_find $block imarx_notch_y] getValue]
    set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

    # Supply straps: the top's own and the partitions' on TopMetal1
    set top_metal [[ord::get_db_tech] findLayer TopMetal1]
    set straps [dict create VDD {} VSS {}]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal} {
                    dict lappend straps $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $top_metal} {
                        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            foreach {layer rect} [join [$iterm getGeometries]] {
                if {$layer eq $top_metal} {
                    dict lappend straps $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        set boxes {}
        foreach box [merge_columns [dict get $straps $name]] {
            lappend boxes [lmap value $box {ord::dbu_to_microns $value}]
        }
        dict set straps $name $boxes
    }
    set pins ""
    foreach {name use} {VDD POWER VSS GROUND} {
        append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;\n"
        append pins [string map {"     RECT" "        RECT"} [lef_rects [dict get $straps $name]]]
        append pins "    END\n  END $name\n"
    }
    puts "supply straps: [llength [dict get $straps VDD]] VDD, [llength [dict get $straps VSS]] VSS"

    # Metal5 between the reserved tracks.  Each band keeps a minimum-width
    # wire and its spacing clear, and DESIGNRULEWIDTH holds the chip's router
    # to the minimum spacing there, which is what the band leaves.
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set wire    [ord::dbu_to_microns [$metal5 getWidth]]
    set spacing [ord::dbu_to_microns [$metal5 getSpacing]]
    set band    [expr {$wire / 2 + $spacing}]
    set bands {}
    for {set y $reserved_offset} {$y < $height} {set y [expr {$y + $reserved_pitch}]} {
        lappend bands [list 0 [expr {$y - $band}] $width [expr {$y + $band}]]
    }
    set metal5_boxes [outline_less $outline $bands]

    set supply_boxes [concat [dict get $straps VDD] [dict get $straps VSS]]
    set obstructions "  OBS\n    LAYER OVERLAP ;\n[lef_rects $outline]"
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        append obstructions "    LAYER $layer ;\n[lef_rects $outline]"
    }
    append obstructions "    LAYER Metal5 DESIGNRULEWIDTH [format %.2f $wire] ;\n[lef_rects $metal5_boxes]"
    append obstructions "    LAYER TopMetal1 ;\n[lef_rects [outline_less $outline $supply_boxes]]"
    append obstructions "  END\n"

    foreach name {VDD VSS} {
        set start [string first "\n  PIN $name\n" $text]
        set end   [string first "\n  END $name\n" $text]
        if {$start < 0 || $end < 0} {
            utl::error FLW 26 "no $name pin in the abstract"
        }
        set text [string replace $text $start [expr {$end + [string length "\n  END $name"] - 1}]]
    }
    set start [string first "\n  OBS\n" $text]
    set end   [string first "\nEND imarx\n" $text]
    if {$start < 0 || $end < 0} {
        utl::error FLW 27 "no obstructions in the abstract"
    }
    set text "[string range $text 0 $start]$pins$obstructions[string range $text [expr {$end + 1}] end]"
    regsub {SIZE [0-9.]+ BY [0-9.]+ ;} $text [format "SIZE %.3f BY %.3f ;" $width $height] text

    set lefs [list $kit_dir/lef/sg13g2_stdcell.lef $partition/views/imarx_partition.lef]
    foreach macro $macros {
        lappend lefs $kit_dir/lef/$macro.lef
    }
    set text [annotate_pin_antennas $text [port_antennas [read_pin_antennas $lefs]]]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# One corner a session, since a session with several corners gives every
# view the slow clock-to-output.  No input has a driving cell, since
# write_timing_model counts it into every arc: the SDC's set_driving_cell
# lines are skipped while it is read, as for the partition's views
# (flow/imarx_partition/abstract.tcl).
proc read_sdc_without_drivers {sdc} {
    rename ::set_driving_cell ::set_driving_cell_kept
    proc ::set_driving_cell {args} {}
    read_sdc $sdc
    rename ::set_driving_cell {}
    rename ::set_driving_cell_kept ::set_driving_cell
}
read_top_views $view
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc_without_drivers $sdc
set_propagated_clock [all_clocks]
read_spef $views/imarx_$view.spef
write_timing_model -library_name imarx_$view -cell_name imarx $views/imarx_$view.lib
