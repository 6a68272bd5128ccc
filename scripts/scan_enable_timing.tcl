# ============================================================================
# scan_enable_timing.tcl
# Scan enable port timed to every shift enable pin
# ============================================================================

set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set scan_enable scan_en
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        puts "scan enable timing FAIL: [join $failures {; }]"
        exit 1
    }
    puts "scan enable timing PASS"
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
foreach name {LEVEL CORNER MODE SDC PARTITION_NETLIST PARTITION_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[llength $failures] > 0} {
    finish
}
set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    $::env(SDC)
switch -- $level {
    imarx_partition {
        set netlists [list $::env(PARTITION_NETLIST)]
        set spefs    [list $::env(PARTITION_SPEF)]
    }
    imarx {
        foreach name {TOP_NETLIST TOP_SPEF} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                fail "$name is not set"
                finish
            }
        }
        set netlists [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)]
        set spefs    [list $::env(TOP_SPEF) $::env(PARTITION_SPEF)]
    }
    default {
        fail "level $level unknown"
        finish
    }
}
source flow/lib/kit.tcl
if {![dict exists $kit_corners $corner] || $mode ni {func shift}} {
    fail "corner $corner or mode $mode unknown"
    finish
}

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
foreach file [concat $netlists $spefs $sdc $libraries] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures] > 0} {
    finish
}
puts "scan enable timing of $level, $corner corner, $mode mode"
puts "netlists   $netlists"
puts "parasitics $spefs"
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
if {[catch {captured {link_design $level}} message]} {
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
if {$level eq "imarx"} {
    foreach partition $partitions {
        if {[get_cells -quiet $partition] eq ""} {
            fail "no instance $partition"
        } elseif {[llength [get_cells -quiet $partition/*]] < 1000} {
            fail "$partition holds [llength [get_cells -quiet $partition/*]] cells, not a partition netlist"
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# At the top, one partition extraction serves all four copies, each under
# its own path
set code [catch {
    if {$level eq "imarx"} {
        set log [captured {read_spef $::env(TOP_SPEF)}]
        foreach partition $partitions {
            append log [captured {read_spef -path $partition $::env(PARTITION_SPEF)}]
        }
    } else {
        set log [captured {read_spef $::env(PARTITION_SPEF)}]
    }
} message]
if {$code} {
    fail "parasitics: $message"
    finish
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
if {[llength [all_clocks]] > 0} {
    set_propagated_clock [all_clocks]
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
} else {
    fail "parasitic annotation report not understood"
}
if {$unannotated + $partial > 0} {
    fail "$unannotated unannotated and $partial partially annotated drivers"
}

# ----------------------------------------------------------------------------
# Scan enable budget
# ----------------------------------------------------------------------------
# Both modes hold scan_en by case analysis.  Its input delays, set while it
# was held, are read back from the constraints as written out, and the case
# analysis is then lifted.
set port [get_ports -quiet $scan_enable]
if {$port eq ""} {
    fail "no port $scan_enable"
    finish
}
close [file tempfile written scan_enable.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set budgets [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] .*-(max|min) .*\[get_ports \{(\S+)\}\]$} \
            $line -> delay clock side name] && $name eq $scan_enable} {
        dict set budgets $clock $side $delay
    }
}
close $channel
file delete $written
if {![dict exists $budgets core_clk max] || ![dict exists $budgets core_clk min]} {
    fail "no core_clk input delay on $scan_enable in $sdc"
    finish
}
unset_case_analysis $port

# An impossible budget shows that the check fails
if {[info exists ::env(SCAN_EN_MAX_DELAY)] && $::env(SCAN_EN_MAX_DELAY) ne ""} {
    dict set budgets core_clk max $::env(SCAN_EN_MAX_DELAY)
    set_input_delay {*}[at_mean_arrival core_clk] -max $::env(SCAN_EN_MAX_DELAY) $port
}

# The fabric domain's chain and clock gates take scan_en against hclk with
# the same budget.  Launched by core_clk, it would be timed against the
# nearest hclk edge of two unrelated periods (11.625 and 20 ns in func), so
# this session makes the two clocks asynchronous; it times nothing but
# scan_en.  In shift both clocks run at 40 ns from one edge.
if {[llength [get_clocks -quiet hclk]] > 0 && $mode eq "func"} {
    set fabric_outside [at_mean_arrival hclk]
    set_input_delay {*}$fabric_outside -max [dict get $budgets core_clk max] -add_delay $port
    set_input_delay {*}$fabric_outside -min [dict get $budgets core_clk min] -add_delay $port
    set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks hclk]
}
set budget_max [dict get $budgets core_clk max]
set budget_min [dict get $budgets core_clk min]
puts [format "%s input delay %.3f ns max, %.3f ns min, from the mean clock arrival" $scan_enable $budget_max $budget_min]

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# A pin driven by a tie cell
proc tied_off {pin} {
    set iterator [$pin connected_pin_iterator]
    set tied 0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver] && [$other is_leaf]} {
            set lib_port [$other liberty_port]
            if {$lib_port ne "NULL" && [$lib_port function] in {0 1}} {
                set tied 1
            }
        }
    }
    $iterator finish
    return $tied
}

# Every shift enable pin that no tie holds (the spare cells' are tied low)
# must be timed from the port
set enable_pins {}
set tied 0
foreach pin [get_pins -hierarchical */SCE] {
    if {[tied_off $pin]} {
        incr tied
    } else {
        lappend enable_pins [get_full_name $pin]
    }
}
# Each endpoint with a check on scan_en, from its worst path to that endpoint
set ends [dict create]
foreach {side delay} {setup max hold min} {
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set ends [get_full_name [$path pin]] $side [sta::time_sta_ui [$path slack]]
    }
}
set other_ends 0
set one_sided 0
dict for {name sides} $ends {
    if {![string match */SCE $name]} {
        incr other_ends
    }
    if {[dict size $sides] < 2} {
        if {[incr one_sided] <= 10} {
            puts "only a [dict keys $sides] check from $scan_enable at $name"
        }
    }
}
set missed 0
foreach name $enable_pins {
    if {![dict exists $ends $name]} {
        if {[incr missed] <= 10} {
            puts "shift enable pin $name has no check from $scan_enable"
        }
    }
}
puts [format "shift enable pins %d, tied %d, timed from %s %d, other endpoints timed %d" \
    [expr {[llength $enable_pins] + $tied}] $tied $scan_enable [expr {[llength $enable_pins] - $missed}] $other_ends]
if {[llength $enable_pins] == 0} {
    fail "no shift enable pin"
}
if {$missed > 0} {
    fail "$missed shift enable pins without a check from $scan_enable"
}
if {$one_sided > 0} {
    fail "$one_sided endpoints of $scan_enable with a setup or a hold check alone"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set worst [dict create]
foreach {side delay} {setup max hold min} {
    puts "worst $side paths from $scan_enable"
    report_checks -from $port -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
    report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no $side path from $scan_enable"
        dict set worst $side [list nan none]
        continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    dict set worst $side [list $slack [get_full_name [$path pin]]]
    if {$slack < 0} {
        fail [format "%s slack %.3f ns from %s at %s" $side $slack $scan_enable [get_full_name [$path pin]]]
    }
}

lassign [dict get $worst setup] setup_slack setup_end
lassign [dict get $worst hold] hold_slack hold_end
puts [format "%-28s %9.3f ns at %s" "setup worst slack" $setup_slack $setup_end]
puts [format "%-28s %9.3f ns at %s" "hold worst slack" $hold_slack $hold_end]
puts [format "summary %s %s %s %.3f %.3f %.3f %d %d %s" $level $corner $mode $budget_max $setup_slack $hold_slack \
    [dict size $ends] [expr {[llength $enable_pins] - $missed}] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
finish
