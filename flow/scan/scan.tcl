# ============================================================================
# scan.tcl
# Scan flop swap, chain stitching and chain tracing
# ============================================================================

# Every flop of the kit and its scan twin (SCD, SCE added)
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set clock_gates {sg13g2_lgcp_1 sg13g2_slgcp_1}

# Chain order: a Hilbert curve of 2^10 cells a side, then runs of up to 24
# flops reversed
set scan_curve_order 10
set scan_window      24

proc is_scan_flop {inst} {
    global scan_twins
    expr {[[$inst getMaster] getName] in [dict values $scan_twins]}
}

# The functional constraints hold the shift enable at 0, and repair leaves a
# constant net alone, so its net to every flop would stay unbuffered.  It is
# freed for the electrical repair only: no mode times its paths, since shift
# holds it at 1 as well.
proc repair_with_scan_enable {enable_port} {
    unset_case_analysis [get_ports $enable_port]
    repair_design
    set_case_analysis 0 [get_ports $enable_port]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin takes the flop's name and connections, and its shift enable
# comes from the enable port.  SCD stays open until the chains are stitched.
# OpenROAD's scan_replace is not used, because it crashes on this kit once
# the power grid stands.
proc swap_scan_flops {enable_port} {
    global scan_twins clock_gates
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind   [$master getName]
        if {[$master isBlock] || ![$master isSequential] || $kind in $clock_gates} {
            continue
        }
        if {![dict exists $scan_twins $kind]} {
            if {$kind in [dict values $scan_twins]} {
                continue
            }
            utl::error FLW 10 "[$inst getName] ($kind) has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]] $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan flops swapped: $swapped"
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock domains and synchronisers
# ----------------------------------------------------------------------------
# A flop's domain is the input port that its clock comes from, through clock
# gates and buffers.  Results are kept by net.
proc clock_domain {inst} {
    global clock_gates domain_of_net
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set domain ""
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[info exists domain_of_net($key)]} {
            set domain $domain_of_net($key)
            break
        }
        lappend path $key
        set next "NULL"
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set domain [$bterm getName]
            }
        }
        if {$domain ne ""} {
            break
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set kind [[$driver getMaster] getName]
            if {$kind in $clock_gates} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[string match sg13g2_buf_* $kind] || [string match sg13g2_clkbuf_* $kind]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    foreach key $path {
        set domain_of_net($key) $domain
    }
    return $domain
}

# The first stage of an imarx_sync or imarx_reset_sync instance: a flop
# named P.stage1 beside a flop named P.stage2
proc synchroniser_first_stages {} {
    set firsts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(.*)\.stage([12])(\$.*)?$} $name -> prefix stage]} {
            lappend firsts $stage $prefix $name
        }
    }
    set seconds [dict create]
    foreach {stage prefix name} $firsts {
        if {$stage == 2} {
            dict set seconds $prefix 1
        }
    }
    set stages {}
    foreach {stage prefix name} $firsts {
        if {$stage == 1 && [dict exists $seconds $prefix]} {
            lappend stages $name
        }
    }
    return $stages
}

# Two-opt on an open path of {key x y instance} items: a run of up to
# window items is reversed wherever that shortens the path, until a pass
# finds nothing.  The first item stays first.  Returns the instances.
proc shorten_path {items window} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set order [lmap item $items {lindex $item 3}]
    set last [expr {[llength $order] - 1}]
    for {set pass 0} {$pass < 10} {incr pass} {
        set gained 0
        for {set i 0} {$i < $last - 1} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs $i+1]
            set by [lindex $ys $i+1]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j <= min($last, $i + $window)} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set change [expr {abs($ax - $cx) + abs($ay - $cy) - $ab}]
                if {$j < $last} {
                    set dx [lindex $xs $j+1]
                    set dy [lindex $ys $j+1]
                    set change [expr {$change + abs($bx - $dx) + abs($by - $dy) \
                        - abs($cx - $dx) - abs($cy - $dy)}]
                }
                if {$change < 0} {
                    set xs    [lreplace $xs    $i+1 $j {*}[lreverse [lrange $xs    $i+1 $j]]]
                    set ys    [lreplace $ys    $i+1 $j {*}[lreverse [lrange $ys    $i+1 $j]]]
                    set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
                    set bx $cx
                    set by $cy
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    incr gained
                }
            }
        }
        if {$gained == 0} {
            break
        }
    }
    return $order
}

# Chain ends off synchroniser first stages
# The nearest flop that is no first stage is moved to each end, since the
# flops next to an end are often the other stages of the same crossing.
proc chain_ends_clear {order first_stages} {
    set names [lmap inst $order {$inst getName}]
    set last [expr {[llength $order] - 1}]

    set tail -1
    for {set i $last} {$i >= 0} {incr i -1} {
        if {[lindex $names $i] ni $first_stages} {
            set tail $i
            break
        }
    }
    set head -1
    for {set i 0} {$i < $last} {incr i} {
        if {$i != $tail && [lindex $names $i] ni $first_stages} {
            set head $i
            break
        }
    }
    if {$tail < 0 || ($last > 0 && $head < 0)} {
        utl::error FLW 57 "a chain of [llength $order] flops has no flop for each end that is not a synchroniser's first stage"
    }

    set tail_inst [lindex $order $tail]
    set order [concat [lreplace $order $tail $tail] [list $tail_inst]]
    if {$last > 0} {
        if {$head > $tail} {
            incr head -1
        }
        set head_inst [lindex $order $head]
        set order [concat [list $head_inst] [lreplace $order $head $head]]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The flops of each domain are taken in order along a Hilbert curve over the
# die and cut into chains of equal length, so each chain holds one compact
# region, and each chain is then shortened by reversing short runs
# (two-opt within a window).  A chain never ends on a synchroniser's first
# stage, since that stage may feed only its second.  chains is a list of
# domain and chain indices, e.g. {core_clk {0 1 2 3}}; chain i runs from
# scan_in[i] to scan_out[i].  The result holds the names of each chain's
# flops in order.
proc stitch_scan_chains {chains file} {
    global scan_curve_order scan_window
    set block [ord::get_db_block]
    set first_stages [synchroniser_first_stages]
    set die  [$block getDieArea]
    set cell [expr {max([$die dx], [$die dy]) / double(1 << $scan_curve_order)}]

    # Flops by domain
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set domain [clock_domain $inst]
        if {![dict exists $chains $domain]} {
            utl::error FLW 11 "[$inst getName] is clocked from '$domain', which has no chain"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [hilbert_index $scan_curve_order \
            [expr {int(($x - [$die xMin]) / $cell)}] [expr {int(($y - [$die yMin]) / $cell)}]]
        dict lappend flops $domain [list $key $x $y $inst]
    }

    # Order
    set orders [dict create]
    dict for {domain indices} $chains {
        if {![dict exists $flops $domain]} {
            utl::error FLW 12 "no scan flop in domain $domain"
        }
        set members [lsort -integer -index 0 [dict get $flops $domain]]
        set count [llength $indices]
        set total [llength $members]
        set start 0
        set number 0
        foreach index $indices {
            incr number
            set end [expr {$number * $total / $count}]
            set order [shorten_path [lrange $members $start [expr {$end - 1}]] $scan_window]
            set start $end
            set order [chain_ends_clear $order $first_stages]
            dict set orders $index [list $domain $order]
        }
    }

    # Connections
    set channel [open $file w]
    puts $channel "# scan chains of [$block getName], written by flow/scan/scan.tcl"
    puts $channel "# chain index domain length, then its flops from scan_in to scan_out,"
    puts $channel "# named as in the netlist without the escape"
    set wire 0.0
    dict for {index entry} $orders {
        lassign $entry domain order
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        set last_x ""
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
            lassign [$inst getLocation] x y
            if {$last_x ne ""} {
                set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
        }
        connect_scan_out $index $previous [lindex $order end]
        puts $channel "chain $index $domain [llength $order]"
        foreach inst $order {
            puts $channel [string map {\\ {}} [$inst getName]]
        }
        puts [format "scan chain %2d: %-9s %5d flops" $index $domain [llength $order]]
    }
    close $channel
    set names {}
    dict for {index entry} $orders {
        lappend names [lmap inst [lindex $entry 1] {$inst getName}]
    }
    puts [format "scan chain wire between flops: %.1f mm" [expr {$wire / [$block getDbUnitsPerMicron] / 1000.0}]]
    return $names
}

# scan_out[i] is tied low in the RTL: the buffer that drives it is moved from
# the tie to the last flop, or a buffer is added if the tie drives it alone
proc connect_scan_out {index net last} {
    set block  [ord::get_db_block]
    set port   [$block findBTerm "scan_out\[$index\]"]
    set output [$port getNet]
    set driver "NULL"
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        utl::error FLW 13 "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    set kind [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $kind]} {
        set input [$inst findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
    } elseif {[string match sg13g2_tie* $kind]} {
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        set tie "NULL"
    } else {
        utl::error FLW 14 "scan_out\[$index\] is driven by $kind, not by a tie"
    }

    # A tie left without loads goes
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# The scan flops and scan_out ports that a net reaches through buffers, each
# as a pair: flop and instance, or port and port
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}
