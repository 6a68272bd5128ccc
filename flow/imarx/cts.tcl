# ============================================================================
# cts.tcl
# Top clock tree, timing and hold repair
# ============================================================================

source flow/imarx/setup.tcl
source flow/imarx/boundary_diodes.tcl

read_db $out/3_dplace.odb
read_level_corners
read_checked_sdc $sdc
source $kit_dir/setRC.tcl
set_repair_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer Metal4
pad_wide_cells

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The tree builder gives the SRAMs a tree of their own, balanced against the
# mean of all registers, which clocks an SRAM after its capture registers.
# Each SRAM's clock pin moves onto the net that feeds the leaf buffer, or
# the leaf buffer of the clock gate, of its first capture register, so that
# it is clocked one leaf stage ahead of them, and the buffers that the move
# leaves without loads are removed.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc capture_register {net} {
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![$load isCore]} {
            continue
        }
        if {[$load findITerm CLK] ne "NULL"} {
            return $load
        }
        set output [$load findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set register [capture_register [$output getNet]]
            if {$register ne "NULL"} {
                return $register
            }
        }
    }
    return "NULL"
}

proc capture_branch {inst} {
    set register [capture_register [[$inst findITerm {A_DOUT[0]}] getNet]]
    if {$register eq "NULL"} {
        utl::error FLW 11 "no register captures [$inst getName]/A_DOUT\[0\]"
    }
    set net [[$register findITerm CLK] getNet]
    set driver [clock_driver $net]
    if {[string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set driver [clock_driver $net]
    }
    return [[[$driver getInst] findITerm A] getNet]
}

proc hang_macro_clocks {masters} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set clock [$inst findITerm A_CLK]
        set old [$clock getNet]
        set new [capture_branch $inst]
        $clock disconnect
        $clock connect $new
        puts "macro clock [$inst getName] on [$new getName]"
        while {[llength [$old getITerms]] == 1} {
            set driver [clock_driver $old]
            if {$driver eq "NULL"} {
                break
            }
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            incr removed
            set old $input
        }
    }
    puts "macro tree buffers removed: $removed"
}

# Hung on its capture branch, an SRAM can still be clocked after the
# earliest of its capture registers, which stand on several leaves.  It then
# moves one level up the tree at a time until it is clocked no later than
# that register, with placement parasitics and propagated clocks.
proc macro_clock_late {name} {
    set report [report_checks_string -path_delay max -from [get_pins $name/A_CLK] \
        -group_path_count 256 -endpoint_path_count 1 -format full_clock_expanded -digits 3]
    set pin_line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^] (\S+) \(}
    set edge_line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)}
    set late {}
    foreach path [regexp -all -inline {Startpoint:.*?slack} $report] {
        set split [string first "data arrival time" $path]
        set launch {}
        foreach {line time pin} [regexp -all -inline -line $pin_line [string range $path 0 $split]] {
            if {$pin eq "$name/A_CLK"} {
                set launch $time
            }
        }
        set capture_pins [regexp -all -inline -line $pin_line [string range $path $split end]]
        if {$launch ne {} && [llength $capture_pins] > 0
                && [regexp -line $edge_line [string range $path $split end] -> edge]} {
            set this [expr {$launch - ([lindex $capture_pins end-1] - $edge)}]
            set late [expr {$late eq {} ? $this : max($late, $this)}]
        }
    }
    if {$late eq {}} {
        utl::error FLW 17 "no timed path from $name/A_CLK to a capture register"
    }
    return $late
}

# Repair after the move resizes and buffers the capture paths, which left
# the context table's clock 1 ps after its earliest capture register (record
# 23), so an SRAM moves up unless it is clocked macro_clock_margin ahead.
set macro_clock_margin 0.03

proc raise_late_macro_clocks {masters {margin 0.0} {rounds 6}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set raised 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $masters} {
                continue
            }
            set late [macro_clock_late [$inst getName]]
            if {$late <= -$margin} {
                continue
            }
            set clock  [$inst findITerm A_CLK]
            set driver [clock_driver [$clock getNet]]
            set input  [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                continue
            }
            $clock disconnect
            $clock connect [$input getNet]
            puts [format "round %d: %s %.3f ns late (margin %.3f), raised to %s" $round [$inst getName] \
                $late $margin \
                [[$input getNet] getName]]
            incr raised
        }
        if {$raised == 0} {
            return
        }
    }
}

# The clock ports face a long wire to the tree's root, which a port's
# driving cell cannot drive within the slew limit, so each port gets a
# buffer of its own next to its pin.
proc buffer_clock_ports {ports cell} {
    foreach port $ports {
        set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [$box yMin]]
        insert_buffer -buffer_cell $cell -net $port -location [list $x [expr {$y - 10.0}]] \
            -buffer_name ${port}_port_buffer -net_name ${port}_port
    }
}


# ----------------------------------------------------------------------------
# Partition clock branches
# ----------------------------------------------------------------------------
# Left to the tree builder, the four partitions' clock pins got a tree of
# their own whose last wires ran up to 1.9 mm unbuffered (record 23): 1.2 ns
# of wire delay and 2.3 ns of slew at a partition pin at the fast corner.
# Wire delay hardly changes between corners while cell delay halves, so the
# partitions, balanced at the slow corner, were clocked about 1 ns after the
# top's registers at the fast corner, and hold repair put over 1,200 buffers
# on the link inputs.  Each partition's pin is therefore detached before the
# tree is built and fed afterwards by a branch of its own: buffers of one
# size at most branch_pitch apart along a path through the top's rows, the
# first beside the clock port's buffer and the last beside the pin.  The
# branches are then padded with further buffers, or the register tree's
# root is delayed, until each partition's registers (their mean arrival from
# the pin, measured on the routed partition) meet the mean of the top's
# registers at the slow corner.  Buffers with short wires scale alike
# between corners, so the balance holds at the fast corner too; both are
# reported.
set partition_master  imarx_partition
set branch_cell       sg13g2_buf_16
set branch_pitch      450.0
set branch_tolerance  0.06
set branch_pin_offset 20.0

proc partition_insts {} {
    global partition_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc detach_partition_clocks {} {
    foreach inst [partition_insts] {
        [$inst findITerm core_clk] disconnect
        puts "clock pin [$inst getName]/core_clk detached for the tree builder"
    }
}

proc box_microns {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc inst_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 13 "no instance $name for the partition clock branches"
    }
    return [box_microns [$inst getBBox]]
}

# The point branch_pin_offset outside the partition's clock pin, on the
# side of the partition that the pin faces
proc pin_approach {inst} {
    global branch_pin_offset
    lassign [box_microns [[$inst findITerm core_clk] getBBox]] x0 y0 x1 y1
    lassign [box_microns [$inst getBBox]] bx0 by0 bx1 by1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set sides [list [expr {$x - $bx0}] -1 0 [expr {$bx1 - $x}] 1 0 \
        [expr {$y - $by0}] 0 -1 [expr {$by1 - $y}] 0 1]
    set best {}
    foreach {distance dx dy} $sides {
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $dx $dy]
        }
    }
    lassign $best distance dx dy
    return [list [expr {$x + $dx * $branch_pin_offset}] [expr {$y + $dy * $branch_pin_offset}]]
}

# Paths through the top's rows: west along the north strip above the
# context table, down the rows between P0's east edge and the two SRAMs, and
# for P3 east along the strip above P2 and down the channel between P2 and P3
proc branch_path {inst source} {
    lassign [inst_box u_partition0] p0x0 p0y0 p0x1 p0y1
    lassign [inst_box u_partition2] p2x0 p2y0 p2x1 p2y1
    lassign [inst_box u_partition3] p3x0 p3y0 p3x1 p3y1
    lassign [inst_box u_context_table.u_sram.u_macro] cx0 cy0 cx1 cy1
    set column  [expr {$p0x1 + 24.0}]
    set north   [expr {$cy1 + 18.0}]
    set strip   [expr {$p2y1 + 54.0}]
    set channel [expr {($p2x1 + $p3x0) / 2}]
    lassign [pin_approach $inst] ex ey
    set path [list $source [list $column $north]]
    if {[$inst getName] eq "u_partition3"} {
        lappend path [list $column $strip] [list $channel $strip] [list $channel $ey]
    } else {
        lappend path [list $column $ey]
    }
    lappend path [list $ex $ey]
    return $path
}

proc point_along {path distance} {
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set f [expr {$distance / $length}]
            return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
        set previous $point
    }
    return [lindex $path end]
}

proc path_length {path} {
    set total 0.0
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) \
            + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    return $total
}

proc new_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    set x [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2}]
    set y [expr {$y - [ord::dbu_to_microns [$cell getHeight]] / 2}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes its driver's name with _net appended: a net and a cell of one
# name made the netlist unreadable to Yosys (sign-off's equivalence check)
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc clock_port_source {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        utl::error FLW 14 "$port drives [llength $iterms] pins; its port buffer alone expected"
    }
    set buffer [[lindex $iterms 0] getInst]
    lassign [box_microns [$buffer getBBox]] x0 y0 x1 y1
    return [list [[$buffer findITerm X] getNet] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}

proc build_partition_branches {port} {
    global branch_cell branch_pitch
    lassign [clock_port_source $port] source_net source
    foreach inst [partition_insts] {
        set name [$inst getName]
        set path [branch_path $inst $source]
        set length [path_length $path]
        set stages [expr {max(1, int(ceil($length / $branch_pitch)))}]
        set net $source_net
        for {set k 0} {$k <= $stages} {incr k} {
            lassign [point_along $path [expr {$length * $k / $stages}]] x y
            set buffer [new_clock_buffer branch_${name}_$k $branch_cell $x $y]
            [$buffer findITerm A] connect $net
            set net [new_clock_net branch_${name}_$k]
            [$buffer findITerm X] connect $net
        }
        [$inst findITerm core_clk] connect $net
        puts [format "branch to %s/core_clk: %.0f um, %d buffers, path %s" $name $length \
            [expr {$stages + 1}] $path]
    }
}

# Buffers in series behind the driver of a net, all of whose loads move to
# the last buffer's output.  They stand 8 um apart, or evenly up to an end
# point where one is given.
proc insert_series_buffers {driver_inst count prefix {end {}}} {
    global branch_cell
    set output [$driver_inst findITerm X]
    set net [$output getNet]
    lassign [box_microns [$driver_inst getBBox]] x0 y0 x1 y1
    set step_x 8.0
    set step_y 0.0
    if {$end ne {}} {
        lassign $end end_x end_y
        set step_x [expr {($end_x - $x1) / $count}]
        set step_y [expr {($end_y - $y0) / $count}]
    }
    set base [llength [lsearch -all -glob [lmap i [[ord::get_db_block] getInsts] {$i getName}] ${prefix}_*]]
    $output disconnect
    set previous $output
    for {set k 0} {$k < $count} {incr k} {
        set index [expr {$base + $k}]
        set buffer [new_clock_buffer ${prefix}_$index $branch_cell [expr {$x1 + $step_x * ($k + 1)}] \
            [expr {$y0 + $step_y * ($k + 1)}]]
        set between [new_clock_net ${prefix}_$index]
        $previous connect $between
        [$buffer findITerm A] connect $between
        set previous [$buffer findITerm X]
    }
    $previous connect $net
}

# Where the register root's first chain of delay buffers ends: past the
# nearer end of a macro that stands between the root and the centre of its
# loads, at the root's height, so that the root net runs down beside the
# macro.  The core clock's port stands north of the context table, and a
# chain at the port left the root net 74 um on TopMetal1 over the table
# (record 34), where Metal4 is blocked.  Empty where no macro is between.
proc root_chain_end {root} {
    set block [ord::get_db_block]
    lassign [box_microns [$root getBBox]] x0 y0 x1 y1
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
            incr loads
        }
    }
    if {$loads == 0} {
        return {}
    }
    set load_y [expr {$sum_y / $loads}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_microns [$inst getBBox]] bxl byl bxh byh
        if {$bxl <= $x1 && $bxh >= $x1 && $byl < max($y0, $load_y) && $byh > min($y0, $load_y)} {
            set end_x [expr {$x1 - $bxl < $bxh - $x1 ? $bxl - 20.0 : $bxh + 20.0}]
            puts [format "register root chain ends at %.1f um, past %s" $end_x [$inst getName]]
            return [list $end_x $y0]
        }
    }
    return {}
}

# The register tree's root: loads of the port buffer's net that are no
# partition branch move behind a new first buffer, which then takes the delay
proc split_register_root {port} {
    global branch_cell
    lassign [clock_port_source $port] source_net source
    set loads {}
    foreach iterm [$source_net getITerms] {
        if {[$iterm isInputSignal] && ![string match branch_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    lassign $source x y
    set root [new_clock_buffer register_root_0 $branch_cell [expr {$x + 14.0}] $y]
    [$root findITerm A] connect $source_net
    set net [new_clock_net register_root_0]
    [$root findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "register tree root behind register_root_0: [llength $loads] loads"
    return $root
}

proc clock_arrival_ns {pin_name clock} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock]} {
        utl::error FLW 15 "no propagated $clock arrival at $pin_name"
    }
    return [dict map {corner time} [dict get $times $clock] {expr {$time * 1e9}}]
}

proc register_mean_ns {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [dict map {corner time} $means {expr {$time * 1e9}}]
}

proc read_partition_latency {corner} {
    global partition
    set channel [open $partition/views/imarx_partition_latency_$corner.txt]
    set text [read $channel]
    close $channel
    if {![regexp -line {^core_clk ([0-9.]+) } $text -> mean]} {
        utl::error FLW 16 "no core_clk latency in the partition's $corner file"
    }
    return $mean
}

# Each partition's registers against the top's: positive is later
proc partition_offsets {} {
    set means [register_mean_ns core_clk]
    set offsets {}
    foreach inst [partition_insts] {
        set arrival [clock_arrival_ns [$inst getName]/core_clk core_clk]
        foreach corner {slow fast} {
            dict set offsets [$inst getName] $corner [expr {[dict get $arrival $corner] \
                + [read_partition_latency $corner] - [dict get $means $corner]}]
        }
    }
    return [list $means $offsets]
}

proc report_partition_offsets {label} {
    lassign [partition_offsets] means offsets
    puts [format "%s: top register mean slow %.3f fast %.3f ns" $label \
        [dict get $means slow] [dict get $means fast]]
    dict for {name corners} $offsets {
        puts [format "  %-14s registers %+.3f ns (slow) %+.3f ns (fast) against the top's mean" \
            $name [dict get $corners slow] [dict get $corners fast]]
    }
    return $offsets
}

# The delay of one buffer of the branch cell at each corner starts from an
# estimate and is then taken from each round's change.  A branch is padded
# by the number of buffers, from none up to its shortfall at the slow corner
# rounded up, that leaves the smaller of its two offsets, the worse of the
# slow and fast corners: a buffer adds about half as much at the fast corner
# as at the slow one, and padding by the slow corner alone put u_partition1
# from -0.060 ns (slow) and +0.082 ns (fast) to +0.034 ns and +0.123 ns, and
# sign-off then read its registers 0.105 ns after the top's at the fast
# corner (record 44).  The register tree's root is delayed only when a
# partition is later than branch_tolerance at the slow corner.
proc balance_partition_branches {port {rounds 8}} {
    global branch_tolerance
    set root [split_register_root $port]
    set stage 0.09
    set stage_fast 0.045
    set previous {}
    set added {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set offsets [report_partition_offsets "balance round $round"]
        if {$previous ne {}} {
            set steps {}
            set steps_fast {}
            dict for {name count} $added {
                set change [expr {abs([dict get $offsets $name slow] - [dict get $previous $name slow])}]
                lappend steps [expr {$change / $count}]
                set change [expr {abs([dict get $offsets $name fast] - [dict get $previous $name fast])}]
                lappend steps_fast [expr {$change / $count}]
            }
            if {[llength $steps] > 0} {
                set stage [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
                set stage_fast [expr {max(0.005, [tcl::mathop::+ {*}$steps_fast] / [llength $steps_fast])}]
                puts [format "  one buffer: %.3f ns at the slow corner, %.3f ns at the fast corner" \
                    $stage $stage_fast]
            }
        }
        set previous $offsets
        set added {}
        set latest -1e9
        dict for {name corners} $offsets {
            set latest [expr {max($latest, [dict get $corners slow])}]
        }
        if {$latest > $branch_tolerance} {
            set count [expr {max(1, int(round($latest / $stage)))}]
            # The first chain sets the root net's path, later ones stand by the root
            set end {}
            if {[llength [lsearch -all -glob [lmap i [[ord::get_db_block] getInsts] {$i getName}] register_root_delay_*]] == 0} {
                set end [root_chain_end $root]
            }
            insert_series_buffers $root $count register_root_delay $end
            puts "  register root delayed by $count buffers"
            dict for {name corners} $offsets {
                dict set added $name $count
            }
            continue
        }
        dict for {name corners} $offsets {
            set slow [dict get $corners slow]
            set fast [dict get $corners fast]
            set most [expr {int(ceil(-$slow / $stage))}]
            set count 0
            set best [expr {max(abs($slow), abs($fast))}]
            for {set k 1} {$k <= $most} {incr k} {
                set worse [expr {max(abs($slow + $k * $stage), abs($fast + $k * $stage_fast))}]
                if {$worse < $best} {
                    set best $worse
                    set count $k
                }
            }
            if {$count <= 0} {
                continue
            }
            insert_series_buffers [[ord::get_db_block] findInst branch_${name}_0] $count branch_${name}_pad
            puts "  $name padded by $count buffers"
            dict set added $name $count
        }
        if {[dict size $added] == 0} {
            return
        }
    }
    utl::warn FLW 7 "partition branches not balanced after $rounds rounds"
}

# ----------------------------------------------------------------------------
# The strip's own tree
# ----------------------------------------------------------------------------
# The output buffer's SRAM covers the centre of the strip's registers and
# of the T's above them, so the tree builder put branch points on it and
# the legaliser moved their buffers to whichever edge was nearer.  Ten
# register-tree nets then ran from one side of the SRAM to the other in the
# clean build of 8ee4776, over TopMetal1 since the SRAM's obstruction covers
# Metal4 (record 38: 398.16 um on two nets), and the trunk stage's detour
# round it, after the ECO, made their leaves 0.11 ns later (shift hold into
# the strip's registers -0.01 ns).  Every sink south of the SRAM therefore
# hangs on a root of its own in the west channel's mouth before the tree is
# built; the builder gives that net a tree of its own and balances it with
# the rest (CTS-0033).  Built so from the same placement at four threads, no
# register-tree net crossed an SRAM.
proc split_strip_sinks {port} {
    global branch_cell macro_halo
    set block [ord::get_db_block]
    set source_net [[$block findBTerm $port] getNet]
    set sram ""
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
            set sram [box_microns [$inst getBBox]]
        }
    }
    if {$sram eq ""} {
        utl::error FLW 43 "no output buffer SRAM found"
    }
    lassign $sram sram_x0 sram_y0 sram_x1 sram_y1
    set strip {}
    foreach iterm [$source_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        if {($y0 + $y1) / 2 < $sram_y0} {
            lappend strip $iterm
        }
    }
    set root [new_clock_buffer strip_root_0 $branch_cell [expr {$sram_x0 - $macro_halo - 10.0}] \
        [expr {$sram_y0 - $macro_halo - 5.0}]]
    [$root findITerm A] connect $source_net
    set net [new_clock_net strip_root_0]
    [$root findITerm X] connect $net
    foreach iterm $strip {
        $iterm disconnect
        $iterm connect $net
    }
    puts "strip sinks behind strip_root_0: [llength $strip]"
    return [llength $strip]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder's obstruction-aware mode moved 495 of 655 leaf buffers
# more than 100 um from their sinks' centre (up to 800 um, out of T to its
# west and north edges), which left leaf wires of 0.26 pF and 0.46 ns of
# slew at the fast corner after global routing; without it the farthest
# stood 14 um off.  T holds no macro but the two SRAMs, whose halos are
# placement blockages that legalisation respects.
detach_partition_clocks
split_strip_sinks core_clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load \
    -no_obstruction_aware
hang_macro_clocks $macros
buffer_clock_ports {core_clk hclk} $clock_root_buffer
build_partition_branches core_clk
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Port budgets are taken again from the built tree's mean arrival, once the
# partitions' branches are balanced against it
set ::clock_tree_built 1
read_checked_sdc $sdc
balance_partition_branches core_clk
detailed_placement

# The register root's delay chain runs along the north margin past the
# context table, where no cell stood at placement: in a build with the
# groups of placement alone, three of its buffers stood 215 to 238 um from
# every group.  Groups for such cells are added here, off the tree.
add_spare_groups_in_reach $spare_bound $spare_margin
check_placement -verbose
read_checked_sdc $sdc
estimate_parasitics -placement
report_partition_offsets "balanced branches"
report_clock_skew
report_clock_latency
raise_late_macro_clocks $macros $macro_clock_margin
report_macro_clock_arrival $macros

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup first, then hold with the scan enable free, so that the shift paths
# from each flop to the next one's scan input are repaired too.
# Each repair starts from fresh estimates: repair_design stopped with
# EST-0104 (inconsistent parasitics state) after the setup repair here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
# Antenna diodes at the partitions' edges (flow/imarx/boundary_diodes.tcl)
boundary_diodes $diode_master {core_clk}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}
check_unconstrained

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
write_db $out/4_cts.odb
estimate_parasitics -placement
report_slack_by_corner
report_clock_skew
report_macro_clock_arrival $macros
report_partition_offsets "after repair"
report_design_area
save_picture $out/4_cts.png placement
