# ============================================================================
# stage.tcl
# Supply checks and layout pictures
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
# Pictures
# ----------------------------------------------------------------------------
# The picture is drawn by the GUI in an offscreen session; views are
# placement (cells, macros and pins), grid (supply shapes) and congestion,
# of the whole die or of an area {x1 y1 x2 y2} in microns.
proc save_picture {path view {area {}} {width 1000}} {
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
    if {$area eq {}} {
        append script "save_image -width $width $path\n"
    } else {
        append script "save_image -area {$area} -width $width $path\n"
    }
    gui::show $script false
}
