# ============================================================================
# eco.tcl
# Hold and antenna repair on the routed database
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
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pad_wide_cells

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Global-route parasitics read hold up to 0.06 ns better than extraction on
# the input ports, so hold is repaired once more on extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
report_slack_by_corner

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
set eco_hold_margin 0.08

# Every cell placed before the repair is locked, so that only the new
# buffers are legalised, and the nets that the buffers cut are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports $scan_enable]

set added {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set rerouted 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
puts "ECO cells added: [llength $added], nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $out/5_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/5_eco_drc.rpt -or_seed 1 -verbose 1
set round 1
while {[check_antennas] && $round <= 3} {
    repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ANTENNA_* [$inst getName]]} {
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
report_slack_by_corner
