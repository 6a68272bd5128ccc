# ============================================================================
# groute.tcl
# Global route, repair, diodes and fill of either level
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

read_db $out/4_cts.odb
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

# Diodes are legalised without the padding, so the cells are legalised again
# with it and their moved nets routed again
proc legalise_with_routes {congestion_report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $out/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_slack_by_corner

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Sign-off reads slew at the slow corner with 12% more wire capacitance
# than nominal extraction, so slew and capacitance keep a margin.  Hold is
# repaired with the scan enable free, as after the tree.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]

# The repair's repeaters can stand where no cell stood at placement: in
# record 48 the top's wire16176 stood 248.3 um from every complete group,
# and in record 49 36 repeaters west of u_partition0 up to 1,547.6 um.
# Such cells get groups here, and their tie nets are routed with the rest.
add_spare_groups_in_reach $spare_bound $spare_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_slack_by_corner

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
legalise_with_routes $out/5_groute_congestion.rpt
place_decap
global_connect
check_supplies {VDD VSS}
report_design_area
write_db $out/5_groute.odb
save_picture $out/5_groute_congestion.png congestion
