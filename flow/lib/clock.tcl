# ============================================================================
# clock.tcl
# Clock pins, tree settings and macro clock arrival
# ============================================================================

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# A clock port's pin moves to a trunk layer at the same place on its edge,
# halfway between two reserved Metal5 tracks, so that no wire of the trunk
# needs a lower layer to reach it.
proc move_clock_pin {name layer origin_y} {
    global reserved_pitch reserved_offset
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set die   [$block getDieArea]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set vertical [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    if {$vertical} {
        set k [expr {round(($y - $origin_y - $reserved_offset - $reserved_pitch / 2) / $reserved_pitch)}]
        set y [expr {$origin_y + $reserved_offset + $reserved_pitch / 2 + $k * $reserved_pitch}]
        set size {1.0 0.4}
    } else {
        set x [expr {0.48 * round($x / 0.48)}]
        set size {0.4 1.0}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
    puts [format "clock pin %s on %s at (%.2f, %.2f)" $name $layer $x $y]
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# The tree builder balances the SRAMs' clock pins against the mean of all
# registers with a chain of delay buffers, which clocks an SRAM later than
# the registers that capture its output, behind their shallower gated
# branch.  Each SRAM is moved up past its chain onto the leaf buffer that
# feeds the chain, and the buffers left without loads are removed.
proc pull_macro_clocks {masters} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set clock [$inst findITerm A_CLK]
        while {1} {
            set net [$clock getNet]
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set input  [[$buffer findITerm A] getNet]
            $clock disconnect
            $clock connect $input
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "macro delay buffers removed: $removed"
}

# ----------------------------------------------------------------------------
# Far sinks on branch nets
# ----------------------------------------------------------------------------
# The tree builder hangs a cluster of one register straight on the branch
# net that feeds the leaf buffers, however far that register stands from
# the branch's buffer.  In record 46 the partition's rd_addr_q[3] stood
# 930 um (Manhattan) from clkbuf_6_62_0 on such a net, and its clock pin
# slew was 154.93 ps at the typical corner, over the 150 ps limit.  Each
# sink (a load that is not a tree buffer or a macro) of a branch net (one
# that also feeds a tree buffer) that stands farther from the driver than
# the tree's buffer distance gets a buffer of the branch's leaf master
# beside it, so that it stands one buffer deep below the branch like its
# neighbours behind their leaf buffers.
proc buffer_far_sinks {distance} {
    set block [ord::get_db_block]
    set buffered 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver "NULL"
        set buffers {}
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match clkbuf_* [$inst getName]]} {
                lappend buffers $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "NULL" || [llength $buffers] == 0 || [llength $sinks] == 0
            || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set master [[[lindex $buffers 0] getMaster] getName]
        lassign [[$driver getInst] getLocation] dx dy
        foreach sink $sinks {
            set inst [$sink getInst]
            lassign [$inst getLocation] sx sy
            set span [ord::dbu_to_microns [expr {abs($sx - $dx) + abs($sy - $dy)}]]
            if {$span <= $distance} {
                continue
            }
            set pin "[$inst getName]/[[$sink getMTerm] getName]"
            insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
                -location [list [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy]] \
                -buffer_name clkbuf_far_$buffered -net_name clknet_far_$buffered
            puts [format "far sink %s: %.1f um from %s on %s, buffered by %s" \
                $pin $span [[$driver getInst] getName] [$net getName] $master]
            incr buffered
        }
    }
    puts "far clock sinks buffered: $buffered"
}

# Each SRAM must be clocked no later than the registers that capture its
# output.  The paths from each macro to every capture register give both
# clock arrivals, and the earliest capture register is the one compared.
proc report_macro_clock_arrival {masters} {
    set late 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set name [$inst getName]
        set report [report_checks_string -path_delay max -from [get_pins $name/A_CLK] \
            -group_path_count 256 -endpoint_path_count 1 -format full_clock_expanded -digits 3]
        set launches {}
        set captures {}
        foreach path [lrange [regexp -all -inline {Startpoint:.*?slack} $report] 0 end] {
            set split [string first "data arrival time" $path]
            set pin_line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^] (\S+) \(}
            set launch_pins [regexp -all -inline -line $pin_line [string range $path 0 $split]]
            set capture_pins [regexp -all -inline -line $pin_line [string range $path $split end]]
            foreach {line time pin} $launch_pins {
                if {$pin eq "$name/A_CLK"} {
                    lappend launches $time
                }
            }
            set edge_line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)}
            if {[llength $capture_pins] > 0
                    && [regexp -line $edge_line [string range $path $split end] -> edge]} {
                lappend captures [expr {[lindex $capture_pins end-1] - $edge}]
            }
        }
        if {[llength $captures] == 0 || [llength $launches] != [llength $captures]} {
            utl::error FLW 10 "no timed path from $name/A_CLK"
        }
        set launch  [tcl::mathfunc::max {*}$launches]
        set capture [tcl::mathfunc::min {*}$captures]
        if {$launch > $capture} {
            incr late
        }
        puts [format "macro clock %-32s %6.3f ns, earliest of %3d capture registers %6.3f ns" \
            $name $launch [llength $captures] $capture]
    }
    puts "macros clocked after their capture registers: $late"
    return $late
}

proc report_checks_string {args} {
    utl::redirectStringBegin
    report_checks {*}$args
    return [utl::redirectStringEnd]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Worst setup and hold slack over both corners, with the corner of each
proc report_slack_by_corner {} {
    foreach side {max min} {
        set report [report_checks_string -path_delay $side -group_path_count 1 -format end]
        puts $report
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}
