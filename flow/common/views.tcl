# ============================================================================
# views.tcl
# Hand-off parasitics, constraints and clock arrival
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

set step  $::env(VIEWS_STEP)
set views $out/views
file mkdir $views

# Each corner's libraries, with the partition's final view at the top
proc read_corner_libs {corner} {
    global design macros partition
    read_kit_libs $corner $macros
    if {$design eq "imarx"} {
        read_liberty $partition/views/imarx_partition_$corner.lib
    }
}

# ----------------------------------------------------------------------------
# Parasitics at the extraction corners
# ----------------------------------------------------------------------------
# Sign-off extracts once with the kit's rules and times slow with every
# capacitance 12% up and fast with it 12% down, resistance as extracted
# (its SPEFs carry C_UNIT 1.12 and 0.88).  The same scaling is written here
# into the values themselves, so that a reader that ignores C_UNIT gets it
# right too.  The nominal file equals the final stage's final.spef.
if {$step eq "spef"} {
    read_db $out/final.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
    write_spef $views/${design}_typ.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $views/${design}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $views/${design}_fast.spef
    exit
}

# ----------------------------------------------------------------------------
# Stand-alone constraints of one mode
# ----------------------------------------------------------------------------
# The committed SDC takes each port budget's reference from the sign-off
# helper, which chip integration does not have.  Its choice, the register
# whose clock arrives nearest the mean at every corner, is made here with
# the three corners and their parasitics loaded, and written into a copy
# that no longer sources anything.
if {$step eq "sdc"} {
    set mode  $::env(VIEWS_MODE)
    set input constraints/${design}_$mode.sdc
    set corners {slow typ fast}
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
        foreach macro $macros {
            read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
        }
        if {$design eq "imarx"} {
            read_liberty -corner $corner $partition/views/imarx_partition_$corner.lib
        }
    }
    read_db $out/final.odb
    set ::clock_tree_built 1
    read_checked_sdc $input
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $views/${design}_$corner.spef
    }

    set channel [open $input]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set text ""
    set resolved 0
    foreach line $lines {
        if {[regexp {^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        }
        if {[regexp {^(\s*)set (\S+) \[at_mean_arrival (\S+)\]\s*$} $line -> indent variable clock]} {
            lassign [at_mean_arrival $clock] -> name -> pin
            if {$pin eq ""} {
                utl::error FLW 20 "$clock has no built tree in $out/final.odb"
            }
            set means {}
            foreach corner $corners {
                lappend means [format "%s %.3f" $corner [mean_clock_arrival $clock $corner]]
            }
            append text "${indent}# Register nearest the mean $clock arrival (ns: [join $means {, }])\n"
            append text "${indent}set $variable \[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]\n"
            incr resolved
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
            utl::error FLW 21 "$input: no stand-alone form for: $line"
        }
        append text "$line\n"
    }
    if {$resolved == 0} {
        utl::error FLW 22 "$input: no at_mean_arrival reference found"
    }
    set channel [open $views/${design}_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "$input: $resolved references resolved into $views/${design}_$mode.sdc"
    exit
}

# ----------------------------------------------------------------------------
# Clock insertion delay at one corner
# ----------------------------------------------------------------------------
# Arrival from each clock port at the level's own register clock pins, as
# the sign-off helper measures it, and at each partition's clock pin
if {$step eq "latency"} {
    set corner $::env(VIEWS_CORNER)
    read_corner_libs $corner
    read_db $out/final.odb
    set ::clock_tree_built 1
    read_checked_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $views/${design}_$corner.spef

    set file $views/${design}_latency_$corner.txt
    set channel [open $file w]
    puts $channel "# Register clock arrival (ns) from each clock port at the $corner corner:"
    puts $channel "# clock, registers, mean, earliest, latest; then each partition's clock pin"
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        if {[dict size $pins] == 0} {
            utl::error FLW 23 "no propagated register clock arrival for $name"
        }
        set times {}
        dict for {pin values} $pins {
            lappend times [expr {[lindex [dict values $values] 0] * 1e9}]
        }
        puts $channel [format "clock %s %d %.4f %.4f %.4f" $name [llength $times] \
            [expr {[lindex [dict values $means] 0] * 1e9}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "imarx_partition"} {
            continue
        }
        set pin [get_pins [$inst getName]/core_clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival core_clk]} {
            utl::error FLW 24 "no clock arrival at [$inst getName]/core_clk"
        }
        puts $channel [format "partition %s core_clk %.4f" [$inst getName] \
            [expr {[lindex [dict values [dict get $arrival core_clk]] 0] * 1e9}]]
    }
    close $channel
    puts "clock arrival written to $file"
    exit
}

utl::error FLW 25 "unknown VIEWS_STEP $step"
