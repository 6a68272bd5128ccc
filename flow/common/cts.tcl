# ============================================================================
# cts.tcl
# Clock tree, timing and hold repair of either level
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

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
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load
pull_macro_clocks $macros
buffer_far_sinks $clock_buffer_distance
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Port budgets are taken again from the built tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency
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

# Diodes on long SRAM input nets (flow/lib/diodes.tcl)
long_macro_input_diodes $diode_master {A_CLK} 100.0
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
