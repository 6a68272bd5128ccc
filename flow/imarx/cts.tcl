# ============================================================================
# cts.tcl
# Top clock tree, timing and hold repair
# ============================================================================

source flow/imarx/setup.tcl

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
    set late 0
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
            set late [expr {max($late, $launch - ([lindex $capture_pins end-1] - $edge))}]
        }
    }
    return $late
}

proc raise_late_macro_clocks {masters {rounds 6}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set raised 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $masters} {
                continue
            }
            set late [macro_clock_late [$inst getName]]
            if {$late <= 0} {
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
            puts [format "round %d: %s %.3f ns late, raised to %s" $round [$inst getName] $late \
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
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load
hang_macro_clocks $macros
buffer_clock_ports {core_clk hclk} $clock_root_buffer
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Port budgets are taken again from the built tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency
raise_late_macro_clocks $macros
report_macro_clock_arrival $macros

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup first, then hold with the scan enable free, so that the shift paths
# from each flop to the next one's scan input are repaired too.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $scan_enable]
repair_design
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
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
report_design_area
save_picture $out/4_cts.png placement
