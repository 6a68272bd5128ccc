# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its four partitions
# ============================================================================

set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set path_count 5
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        puts "flat timing FAIL: [join $failures {; }]"
        exit 1
    }
    puts "flat timing PASS"
    exit 0
}

# Output of a command as a string, its first lines printed as well
proc captured {script {lines 40}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set all [split [string trimright $text "\n"] "\n"]
    if {[llength $all] > 0} {
        puts [join [lrange $all 0 [expr {$lines - 1}]] "\n"]
    }
    if {[llength $all] > $lines} {
        puts "([expr {[llength $all] - $lines}] more lines)"
    }
    if {$code} {
        error $message
    }
    return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CORNER MODE TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[llength $failures] > 0} {
    finish
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    constraints/imarx_$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
source flow/lib/kit.tcl
if {![dict exists $kit_corners $corner] || $mode ni {func shift}} {
    fail "corner $corner or mode $mode unknown"
    finish
}

set netlists [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)]
set macros {}
foreach file $netlists {
    if {[file exists $file]} {
        set channel [open $file]
        foreach macro [regexp -all -inline {\mRM_IHPSG13_\w+} [read $channel]] {
            if {$macro ni $macros} {
                lappend macros $macro
            }
        }
        close $channel
    }
}
set libraries [list $kit_dir/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib]
foreach macro $macros {
    lappend libraries $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
}
foreach file [concat $netlists $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc $libraries] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures] > 0} {
    finish
}
puts "flat timing, $corner corner, $mode mode"
puts "top        $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts "partition  $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)"
puts "sdc        $sdc"
puts "macros     $macros"
sta::set_thread_count 2

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach file $libraries {
    if {[catch {read_liberty $file} message]} {
        fail "$file: $message"
        finish
    }
}
foreach file $netlists {
    if {[catch {read_verilog $file} message]} {
        fail "$file: $message"
        finish
    }
}
if {[catch {captured {link_design imarx}} message]} {
    fail "link: $message"
    finish
}

# A leaf instance without a Liberty cell is a module that no file defines
set black_boxes 0
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        if {[incr black_boxes] <= 10} {
            puts "no cell or module for [get_full_name $inst] ([get_name [$inst cell]])"
        }
    }
}
if {$black_boxes > 0} {
    fail "$black_boxes instances without a cell or module"
    finish
}
foreach partition $partitions {
    if {[get_cells -quiet $partition] eq ""} {
        fail "no instance $partition"
    } elseif {[llength [get_cells -quiet $partition/*]] < 1000} {
        fail "$partition holds [llength [get_cells -quiet $partition/*]] cells, not a partition netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One partition extraction serves all four copies, each under its own path
set log [captured {read_spef $::env(TOP_SPEF)}]
foreach partition $partitions {
    append log [captured {read_spef -path $partition $::env(PARTITION_SPEF)}]
}
set spef_warnings [regexp -all -line {^(Warning|Error).*$} $log]
if {$spef_warnings > 0} {
    fail "$spef_warnings warnings while reading parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC budgets its ports from the propagated clock arrival, which
# it measures only once told that the tree is built
set ::clock_tree_built 1
if {[catch {captured {read_sdc $sdc}} log]} {
    fail "constraints: $log"
    finish
}
set misses [regexp -all -line {^Warning (36[0-9]|47[01])\M.*$|^Warning.*(not found|no valid objects).*$} $log]
if {$misses > 0} {
    fail "$misses constraint warnings for objects not found"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without loads (an unused SRAM output or input port) has no net
# in the extraction and times nothing, so it is listed but not counted
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return -1
        }
        set pin [sta::get_port_pin $port]
    }
    set count 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load]} {
            incr count
        }
    }
    $iterator finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated -1
set partial -1
set dangling 0
if {[regexp {Found ([0-9]+) unannotated drivers.\n(.*)Found ([0-9]+) partially unannotated drivers} $log \
        -> total listed partial]} {
    set unannotated 0
    foreach line [split $listed "\n"] {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        if {[load_count $driver] == 0} {
            incr dangling
        } elseif {[incr unannotated] <= 10} {
            puts "unannotated driver $driver"
        }
    }
    if {$unannotated + $dangling != $total} {
        fail "parasitic annotation report not understood"
    }
    puts "drivers without loads and without parasitics: $dangling"
    if {$partial > 0} {
        puts [join [lrange [split [lindex [regexp -inline {partially unannotated drivers.*} $log] 0] "\n"] 0 20] "\n"]
    }
} else {
    fail "parasitic annotation report not understood"
}
if {$unannotated + $partial > 0} {
    fail "$unannotated unannotated and $partial partially annotated drivers"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Paths through any partition pin
set boundary [get_pins [lmap partition $partitions {string cat $partition /*}]]
set boundary_slack [dict create]
foreach {side delay} {setup max hold min} {
    puts "worst $side paths across the partition boundary"
    report_checks -path_delay $delay -through $boundary -group_path_count $path_count \
        -endpoint_path_count 1 -format end -digits 3
    report_checks -path_delay $delay -through $boundary -format full_clock_expanded -digits 3
    set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no $side path across the partition boundary"
        dict set boundary_slack $side nan
    } else {
        dict set boundary_slack $side [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach {name value} [list setup $setup_wns hold $hold_wns] {
    if {$value < 0} {
        fail "negative $name slack"
    }
}

puts [format "%-36s %9.3f ns" "setup worst slack" $setup_wns]
puts [format "%-36s %9.3f ns" "setup total negative slack" $setup_tns]
puts [format "%-36s %9.3f ns" "hold worst slack" $hold_wns]
puts [format "%-36s %9.3f ns" "hold total negative slack" $hold_tns]
puts [format "%-36s %9.3f ns" "boundary setup worst slack" [dict get $boundary_slack setup]]
puts [format "%-36s %9.3f ns" "boundary hold worst slack" [dict get $boundary_slack hold]]
puts [format "%-36s %9d" "unannotated drivers" [expr {$unannotated + $partial}]]
puts [format "summary %s %s %.3f %.3f %.3f %.3f %.3f %.3f %d %s" $corner $mode $setup_wns $setup_tns \
    $hold_wns $hold_tns [dict get $boundary_slack setup] [dict get $boundary_slack hold] \
    [expr {$unannotated + $partial}] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
finish
