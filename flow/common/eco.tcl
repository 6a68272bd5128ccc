# ============================================================================
# eco.tcl
# Slew, hold and antenna repair on the routed database
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

read_db $out/5_route.odb
read_level_corners
set ::clock_tree_built 1
read_checked_sdc $sdc
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_repair_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pad_wide_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Global-route parasitics read hold up to 0.06 ns better than extraction on
# the input ports, so hold is repaired once more on extracted wires.
# The extracted wires are written and read back, which annotates both
# corners; extraction alone annotates the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $out/5_eco_before.spef
read_spef $out/5_eco_before.spef
report_slack_by_corner

# ----------------------------------------------------------------------------
# Slew and capacitance at maximum RC
# ----------------------------------------------------------------------------
# Sign-off reads the slow corner with 12% more wire capacitance than this
# extraction, and found SRAM input slews of up to 0.636 ns (at most 0.595)
# and 324 fF on a 300 fF flop output, which repair did not see on its own
# wire estimates.  The extracted wires are scaled by 1.2, that corner with a
# margin, and the driver of every slew or capacitance violation there takes
# the next drive strength of its cell, or, where there is none, the pin gets
# a buffer beside it.
proc next_drive {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
        return ""
    }
    foreach larger {2 4 8 16} {
        if {$larger > $strength && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
            return $stem$larger
        }
    }
    return ""
}

adjust_rc -cc_factor 1.2 -gndc_factor 1.2
write_spef $out/5_eco_max.spef
read_spef $out/5_eco_max.spef
# The flow's extraction reads less capacitance on a flop output than
# sign-off (under 300 fF at 1.2 where sign-off read 324), so register
# outputs are held to 250 fF here
set_max_capacitance 0.25 [get_pins -of_objects [all_registers] -filter "direction == output"]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set violations [utl::redirectStringEnd]
puts $violations
set resized 0
set done {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violations] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq "NULL" || [lsearch -exact $done [$driver getName]] >= 0} {
        continue
    }
    lappend done [$driver getName]
    set larger [next_drive [[$driver getMaster] getName]]
    if {$larger ne ""} {
        puts "resized [$driver getName] from [[$driver getMaster] getName] to $larger"
        replace_cell [$driver getName] $larger
    } else {
        # insert_buffer stops with a segmentation fault here, so the
        # buffer is made by hand
        lassign [$iterm getAvgXY] found x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_slew_$resized]
        set load_net [odb::dbNet_create $block eco_slew_${resized}_net]
        $iterm disconnect
        $iterm connect $load_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $load_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "buffered $pin"
    }
    incr resized
}
puts "drivers resized or buffered: $resized"
read_spef $out/5_eco_before.spef

# ----------------------------------------------------------------------------
# Slew, capacitance and hold repair
# ----------------------------------------------------------------------------
set eco_hold_margin 0.02

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
remove_fillers
unset_case_analysis [get_ports $scan_enable]
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_enable]

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "ECO cells added: [llength $added]"

# The incremental global route of the cut nets had not ended after 20
# minutes on the routed partition, so every signal wire is taken up and the
# block is placed and routed again.  With the other cells locked, the new
# buffers were legalised up to the far side of an SRAM, and the global
# route then overflowed over it.  With nothing added, the routed database
# stands as it is.
if {[llength $added] > 0 || $resized > 0} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "nets routed again: $rerouted"
    pin_access
    global_route -congestion_iterations 50 -verbose -congestion_report_file $out/5_eco_congestion.rpt
    detailed_route -output_drc $out/5_eco_drc.rpt -or_seed 1 -verbose 1
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Only the diodes of the round move: one moved after it was routed was left
# open (ANTENNA_33 on scan_en)
set round 1
while {[check_antennas] && $round <= 3} {
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] 1
    }
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $out/5_eco_drc.rpt -or_seed 1 -verbose 1
    incr round
}
place_fill
check_antennas -verbose
report_route_result $out/5_eco_drc.rpt
global_connect
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
write_db $out/5_eco.odb
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $out/5_eco_after.spef
read_spef $out/5_eco_after.spef
report_slack_by_corner
