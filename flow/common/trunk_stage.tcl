# ============================================================================
# trunk_stage.tcl
# Clock trunk nets routed again after the ECO
# ============================================================================
# The router keeps the lowest routing layer of its first call for the rest
# of a session: routed in the same session after the stack route, the other
# nets were held to Metal4 and up and left 7,462 violations (top) where a
# session of their own left none.  Each route therefore runs in a session
# of its own, started from this one, which reads the result last.

source flow/$::env(DESIGN)/setup.tcl
source flow/common/trunk.tcl

set trunk_ports [dict get {imarx_partition {core_clk} imarx {core_clk hclk}} $design]
set trunk_top_layer [dict get {imarx_partition Metal5 imarx TopMetal1} $design]
set trunk_rounds 3
set stacks_odb $out/5_trunk_stacks.odb
set round_odb  $out/5_trunk_round.odb
set drc_file   $out/5_trunk_drc.rpt

proc route_session {pass input output off_only} {
    exec env TRUNK_PASS=$pass TRUNK_IN=$input TRUNK_OUT=$output TRUNK_OFF_ONLY=$off_only \
        openroad -exit -no_init -no_splash flow/common/trunk_stage.tcl >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Route sessions
# ----------------------------------------------------------------------------
if {[info exists ::env(TRUNK_PASS)]} {
    read_db $::env(TRUNK_IN)
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$::env(TRUNK_PASS) eq "stacks"} {
        trunk_route_stacks $trunk_ports $trunk_top_layer $drc_file $::env(TRUNK_OFF_ONLY)
    } else {
        trunk_route_others $trunk_ports $drc_file
        set channel [open $out/5_trunk_off.txt w]
        puts $channel [trunk_nets_off_layers $trunk_ports]
        close $channel
    }
    write_db $::env(TRUNK_OUT)
    exit
}

# A round routes the trunk nets on Metal4 and up, then the nets that their
# stacks disturb; the router's mending of those can take trunk nets off the
# two layers again, and the next round routes those nets alone
set input $out/5_eco.odb
for {set round 1} {$round <= $trunk_rounds} {incr round} {
    route_session stacks $input $stacks_odb [expr {$round > 1}]
    route_session others $stacks_odb $round_odb 0
    set input $round_odb
    set channel [open $out/5_trunk_off.txt]
    set off [string trim [read $channel]]
    close $channel
    puts "trunk round $round: $off trunk nets with wire off Metal4 and Metal5"
    if {$off == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
read_db $input
read_level_corners
set ::clock_tree_built 1
read_checked_sdc $sdc
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pad_wide_cells
set block [ord::get_db_block]

# Only the diodes of the round move
remove_fillers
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
    detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
    incr round
}
place_fill
check_antennas -verbose
report_route_result $drc_file
global_connect
check_supplies {VDD VSS}
puts "trunk nets with wire off Metal4 and Metal5: [trunk_nets_off_layers $trunk_ports]"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
write_db $out/5_trunk.odb
file delete $stacks_odb $round_odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
write_spef $out/5_trunk.spef
read_spef $out/5_trunk.spef
report_slack_by_corner
report_check_types -max_slew -max_capacitance -violators
