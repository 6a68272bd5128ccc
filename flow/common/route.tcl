# ============================================================================
# route.tcl
# Global and detailed routing of either level
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

set step $::env(ROUTE_STEP)
set inputs {global 4_cts detailed 5_groute}
read_db $out/[dict get $inputs $step].odb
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

switch $step {
    global {
        # ------------------------------------------------------------------
        # Port diodes and global route
        # ------------------------------------------------------------------
        insert_port_diodes $diode_master
        detailed_placement
        check_placement -verbose
        pin_access
        global_route -congestion_iterations 50 -verbose \
            -congestion_report_file $out/5_groute_congestion.rpt
        estimate_parasitics -global_routing
        report_slack_by_corner

        # ------------------------------------------------------------------
        # Repair on global-route parasitics
        # ------------------------------------------------------------------
        # Hold is repaired with the scan enable free, as after the tree
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
        unset_case_analysis [get_ports $scan_enable]
        repair_timing -hold -hold_margin $hold_margin
        set_case_analysis 0 [get_ports $scan_enable]
        detailed_placement
        global_route -end_incremental -congestion_report_file $out/5_groute_congestion.rpt
        estimate_parasitics -global_routing
        report_slack_by_corner

        # ------------------------------------------------------------------
        # Antennas and fill
        # ------------------------------------------------------------------
        repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
        check_placement -verbose
        place_fill
        global_connect
        check_supplies {VDD VSS}
        report_design_area
        write_db $out/5_groute.odb
        save_picture $out/5_groute_congestion.png congestion
    }
    detailed {
        # ------------------------------------------------------------------
        # Detailed route
        # ------------------------------------------------------------------
        detailed_route -output_drc $out/5_route_drc.rpt -drc_report_iter_step 10 \
            -or_seed 1 -verbose 1
        for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
            repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
            check_placement -verbose
            detailed_route -output_drc $out/5_route_drc.rpt -or_seed 1 -verbose 1
        }
        check_antennas -verbose
        report_route_result $out/5_route_drc.rpt
        global_connect
        check_supplies {VDD VSS}
        write_db $out/5_route.odb
        save_picture $out/5_route.png placement
    }
}
