# ============================================================================
# trunk_stage.tcl
# Clock trunk nets routed again after the ECO
# ============================================================================
# The detailed router takes its bottom and top routing layers from the
# block (set_routing_layers) only when it first builds its design in a
# session (io::Parser::readTechAndLibs); a later detailed_route only updates
# that design (TritonRoute::initDesign, Parser::updateDesign), so the layers
# of the first call hold for the session.  Routed in the same session after
# the stack route on Metal4 and up, the other nets left 7,462 violations at
# the top, where a session of their own left none.  Each route therefore
# runs in a session of its own, started from this one, which reads the
# result last.

source flow/$::env(DESIGN)/setup.tcl
source flow/common/trunk.tcl
source flow/common/trunk_hold.tcl
source flow/common/repair.tcl
source flow/common/wire_trace.tcl

set trunk_ports [dict get {imarx_partition {core_clk} imarx {core_clk hclk}} $design]
set trunk_top_layer [dict get {imarx_partition Metal5 imarx TopMetal1} $design]
set trunk_rounds 3
set stacks_odb $out/5_trunk_stacks.odb
set round_odb  $out/5_trunk_round.odb
set drc_file   $out/5_trunk_drc.rpt
set clear_odb  $out/5_trunk_clear.odb
set wires_file $out/5_trunk_eco_wires.txt
# Clearance between a trunk pin's reachable part and a Metal4 stripe: a
# Via3 landing on Metal4 (0.29 um square) centred on it keeps 0.255 um from
# the stripe, over the 0.24 um spacing that the technology LEF gives a
# 1.6 um wide stripe beside a parallel run of more than 1 um
set trunk_stripe_clearance 0.40

proc route_session {pass input output left_only {seed 1}} {
    exec env TRUNK_PASS=$pass TRUNK_IN=$input TRUNK_OUT=$output TRUNK_LEFT_ONLY=$left_only \
        TRUNK_SEED=$seed openroad -exit -no_init -no_splash flow/common/trunk_stage.tcl >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Route sessions
# ----------------------------------------------------------------------------
# clear: cells whose trunk pins lie under a Metal4 supply stripe move clear
# of it, and their nets are routed again with every layer;
# stacks: trunk nets on Metal4 and up, the other routed nets held as special
# nets, so that the router moves only trunk wires; others: the other nets in
# the stack route's violations, with the trunk nets held; mend: every net
# free, which shows and mends what the held routes cannot see (violations
# between two held nets, and nets that they left short of a pin, which it
# routes again whole) and may take trunk nets off the two layers again.
# Each writes the trunk nets off the two layers and the violations left.
proc other_routed_nets {ports} {
    set trunks [dict create]
    foreach net [trunk_nets $ports] {
        dict set trunks [$net getName] 1
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $trunks [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Drivers whose nets the last read SPEF leaves partly annotated (OpenSTA's
# report_parasitic_annotation), as nets of the block.  Record 42's top had
# one, spare_g38_tie1_net: two of its wire paths end at one point
# (2638.56, 2652.72 um) and none starts there, so the extraction joined its
# tie cell to none of its loads, although the shapes touch.
proc partly_extracted_nets {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) partially unannotated drivers\.\n?(.*)$} $text -> count rest]} {
        utl::error FLW 53 "no count of partly annotated drivers in report_parasitic_annotation"
    }
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $rest \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^ (\S+)$} $line -> driver]} {
            if {[string first / $driver] >= 0} {
                set pin [get_pins -quiet $driver]
                if {[llength $pin] != 1} {
                    utl::error FLW 53 "partly annotated driver $driver not found"
                }
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            } else {
                set bterm [$block findBTerm $driver]
                if {$bterm eq "NULL"} {
                    utl::error FLW 53 "partly annotated driver $driver not found"
                }
                set net [$bterm getNet]
            }
            lappend nets $net
        } elseif {![regexp {^  \S+$} $line]} {
            utl::error FLW 53 "unparsed line of report_parasitic_annotation: $line"
        }
    }
    if {[llength $nets] != $count} {
        utl::error FLW 53 "report_parasitic_annotation counts $count partly annotated drivers and lists [llength $nets]"
    }
    return $nets
}

if {[info exists ::env(TRUNK_PASS)]} {
    read_db $::env(TRUNK_IN)
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set violations 0
    if {$::env(TRUNK_PASS) eq "extract"} {
        # Extraction in a session of its own: OpenRCX orders the wires of the
        # block it extracts, and the detailed router then read non-orthogonal
        # wires in them (DRT-1010)
        read_level_corners
        set ::clock_tree_built 1
        read_checked_sdc $sdc
        set_propagated_clock [all_clocks]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
        write_spef $out/5_trunk.spef
        read_spef $out/5_trunk.spef
        set channel [open $out/5_trunk_partial.txt w]
        foreach net [partly_extracted_nets] {
            puts $channel [$net getName]
        }
        close $channel
        exit
    }
    switch -- $::env(TRUNK_PASS) {
        partial {
            # Nets that the extraction left partly annotated: in the first
            # round their wires are written again as one tree from the
            # driver, shape for shape (flow/common/wire_trace.tcl); in the
            # second they are routed again whole, on the guides that they
            # have; in the third routed again and then written again.  On
            # record 43's top the first round mended spare_g64_tie1_net,
            # which two routes had not; on record 42's top a route mended
            # spare_g38_tie1_net, which the tree alone did not.
            set channel [open $out/5_trunk_partial.txt]
            set names [split [string trim [read $channel]] \n]
            close $channel
            set block [ord::get_db_block]
            set nets {}
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                    utl::error FLW 54 "partly extracted net $name not found with a wire"
                }
                lappend nets $net
            }
            if {$::env(TRUNK_SEED) > 1} {
                foreach net $nets {
                    odb::dbWire_destroy [$net getWire]
                }
                puts "trunk: [llength $names] partly extracted nets routed again: $names"
                set limit 64
                if {[info exists ::droute_end_iter]} {
                    set limit $::droute_end_iter
                }
                detailed_route -output_drc $drc_file -or_seed $::env(TRUNK_SEED) -verbose 1 -no_pin_access \
                    -droute_end_iter $limit
                set violations [report_route_result $drc_file]
            }
            if {$::env(TRUNK_SEED) != 2} {
                foreach net $nets {
                    retrace_wire $net
                }
            }
            set unreached [trunk_unreached_nets]
            incr violations [llength $unreached]
            set antennas [check_antennas]
            puts "trunk: after the partly extracted nets, [llength $unreached] nets short of a pin, $antennas antenna violations"
            incr violations $antennas
        }
        clear {
            write_wire_signatures $wires_file
            foreach {layer adjustment} $route_layer_adjustments {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            pad_wide_cells
            remove_plain_fill
            set block [ord::get_db_block]
            global_route -start_incremental
            set moved [trunk_clear_stripes $trunk_ports \
                [expr {round($trunk_stripe_clearance * [$block getDbUnitsPerMicron])}]]
            set cut 0
            foreach name $moved {
                foreach iterm [[$block findInst $name] getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr cut
                    }
                }
            }
            puts "trunk: [llength $moved] cells moved clear of the stripes, $cut nets routed again"
            global_route -end_incremental
            if {$cut > 0} {
                # The moved cells' pins get new access points here
                set limit 64
                if {[info exists ::droute_end_iter]} {
                    set limit $::droute_end_iter
                }
                detailed_route -output_drc $drc_file -or_seed 1 -verbose 1 -droute_end_iter $limit
                set violations [report_route_result $drc_file]
            }
        }
        stacks {
            # Later rounds route only the trunk nets that the round before
            # left off the two layers or in a violation, and route them on
            # Metal4 and Metal5 alone: with TopMetal1 open, record 45's
            # register_root_0_net took a 13.44 um jog on TopMetal1 in each of
            # the three rounds, without a violation, at the top's east edge.
            # The first round keeps the level's top layer.
            set top_layer $trunk_top_layer
            if {$::env(TRUNK_LEFT_ONLY)} {
                set top_layer Metal5
            }
            set held [trunk_hold [other_routed_nets $trunk_ports]]
            trunk_route_stacks $trunk_ports $top_layer $drc_file $::env(TRUNK_LEFT_ONLY)
            trunk_release $held
            set violations [report_route_result $drc_file]
        }
        others {
            set held [trunk_hold [trunk_nets $trunk_ports]]
            set violations [trunk_route_others $trunk_ports $drc_file]
            trunk_release $held
        }
        mend {
            # Nets that the held routes left short of a pin are routed
            # again whole
            set unreached [trunk_unreached_nets]
            foreach net $unreached {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "trunk: [llength $unreached] nets short of a pin routed again: [lmap net $unreached {$net getName}]"
            set limit 64
            if {[info exists ::droute_end_iter]} {
                set limit $::droute_end_iter
            }
            detailed_route -output_drc $drc_file -or_seed 1 -verbose 1 -no_pin_access -droute_end_iter $limit
            set violations [report_route_result $drc_file]
            set unreached [trunk_unreached_nets]
            puts "trunk: nets short of a pin after the mend: [llength $unreached]"
            incr violations [llength $unreached]
        }
    }
    set channel [open $out/5_trunk_off.txt w]
    puts $channel "[trunk_nets_off_layers $trunk_ports] $violations"
    close $channel
    write_db $::env(TRUNK_OUT)
    exit
}

proc session_result {} {
    global out
    set channel [open $out/5_trunk_off.txt]
    set result [string trim [read $channel]]
    close $channel
    if {![regexp {^\d+ \d+$} $result]} {
        utl::error FLW 18 "trunk route session left no result"
    }
    return $result
}

# A round routes trunk nets on Metal4 and up with the other nets held, then
# the other nets in that route's violations with the trunk nets held, then
# mends with every net free.  The first round routes every trunk net, later
# rounds those that the mend took off the two layers or that stand in its
# report.  The stage ends at the first round whose mend leaves no violation
# and no trunk wire off the two layers, or after the last round.
route_session clear $out/5_eco.odb $clear_odb 0
set input $clear_odb
for {set round 1} {$round <= $trunk_rounds} {incr round} {
    route_session stacks $input $stacks_odb [expr {$round > 1}]
    lassign [session_result] off violations
    puts "trunk round $round stacks: $violations router violations"
    route_session others $stacks_odb $round_odb 0
    lassign [session_result] off violations
    puts "trunk round $round others: $violations router violations"
    route_session mend $round_odb $stacks_odb 0
    file rename -force $stacks_odb $round_odb
    set input $round_odb
    lassign [session_result] off violations
    puts "trunk round $round: $off trunk nets with wire off Metal4 and Metal5, $violations router violations"
    if {$off == 0 && $violations == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
read_db $input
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

# Only the diodes of the round move.  Returns the number of rounds.
proc antenna_rounds {rounds} {
    global diode_master antenna_margin drc_file
    set block [ord::get_db_block]
    set round 1
    while {$round <= $rounds && [check_antennas]} {
        set placed [dict create]
        foreach inst [$block getInsts] {
            dict set placed [$inst getName] 1
        }
        repair_antennas $diode_master -iterations 1 -ratio_margin $antenna_margin
        set diodes {}
        foreach inst [$block getInsts] {
            if {![dict exists $placed [$inst getName]]} {
                lappend diodes $inst
            }
        }
        legalise_only $diodes
        # Nothing is held while the router joins the diodes: with the trunk
        # nets held, the route of record 38's one diode ended in a segmentation
        # fault as the router wrote its pin access points
        # (odb::dbITerm::setAccessPoint from drt::io::Writer::updateDbAccessPoints).
        # The router moves only the wires in its violations, and the count of
        # trunk nets with wire off Metal4 and Metal5 below shows whether it moved
        # one.
        detailed_route -output_drc $drc_file -or_seed 1 -verbose 1
        incr round
    }
    return [expr {$round - 1}]
}

remove_plain_fill
antenna_rounds 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew, capacitance, fanout and hold on the nets routed again
# (flow/common/repair.tcl), then the partition's input diodes.  Diodes of
# either step are checked once more with the nets that they join.
set eco_buffer_stem trunk_slew
repair_rerouted_nets $wires_file 5_trunk 3
set changes 0
if {$design eq "imarx_partition"} {
    set protection_stage 5_trunk
    set protection_near_only 0
    source flow/imarx_partition/input_protection.tcl
    incr changes $protection_diodes
}
incr changes [antenna_rounds 3]
if {$changes > 0} {
    repair_rerouted_nets $wires_file 5_trunk 3
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
# The legaliser reads the cells again ahead of the fill, all of them locked:
# after a hold repair in the same session, the fill went by the legaliser's
# older copy and put FILLER_168_18 over ANTENNA_124 (DPL-0033)
legalise_only {}
place_fill
check_antennas -verbose
report_route_result $drc_file
set unreached [trunk_unreached_nets]
if {[llength $unreached] > 0} {
    utl::error FLW 19 "nets short of a pin after the trunk stage: [lmap net $unreached {$net getName}]"
}
global_connect
check_supplies {VDD VSS}
set off [trunk_nets_off_layers $trunk_ports]
puts "trunk nets with wire off Metal4 and Metal5: $off"
if {$off > 0} {
    utl::warn FLW 23 "$off trunk nets with wire off Metal4 and Metal5 after the trunk stage"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
write_db $out/5_trunk.odb
file delete $stacks_odb $round_odb $clear_odb

# Extraction runs in a session of its own, which lists the nets that it
# leaves partly annotated.  Their wires are written again from the driver;
# those still partly annotated are routed again, and then routed again and
# written again; the stage stops with their names if any is still left.
proc extract_session {} {
    global out
    file delete $out/5_trunk_partial.txt
    route_session extract $out/5_trunk.odb {} 0
    if {![file exists $out/5_trunk_partial.txt]} {
        utl::error FLW 53 "the extraction session left no list of partly extracted nets"
    }
    set channel [open $out/5_trunk_partial.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $names {}]
}
set partial [extract_session]
puts "trunk: nets partly extracted: [llength $partial] $partial"
for {set round 1} {[llength $partial] > 0 && $round <= 3} {incr round} {
    route_session partial $out/5_trunk.odb $out/5_trunk.odb 0 $round
    lassign [session_result] off violations
    if {$violations > 0} {
        utl::error FLW 54 "round $round on the partly extracted nets left $violations violations"
    }
    set partial [extract_session]
    puts "trunk: nets partly extracted after round $round on them: [llength $partial] $partial"
}
if {[llength $partial] > 0} {
    utl::error FLW 55 "nets partly extracted after the trunk stage: $partial"
}
read_spef $out/5_trunk.spef
report_slack_by_corner
report_check_types -max_slew -max_capacitance -violators
report_repairs
