# ============================================================================
# synth.tcl
# Yosys synthesis of one level to the slow corner
# ============================================================================

yosys -import
package require json

set design $::env(DESIGN)
set out    $::env(OUT)
file mkdir $out
file delete -force $out/synth.v $out/synth_buffered.v $out/synth_stat.txt

set channel [open designs/$design.json]
set config  [json::json2dict [read $channel]]
close $channel
set top [dict get $config top]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Kit memories come from their Liberty. Any other macro is a hardened block,
# read from its RTL as a black box.
read_liberty -lib $liberty
set macro_args {}
set blocks {}
foreach macro [dict get $config macros] {
    if {[string match RM_IHPSG13_* $macro]} {
        set view $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -lib $view
        lappend macro_args -liberty $view
    } else {
        lappend blocks $macro
    }
}

# Pads, tri-states, latches, delay and physical cells are never mapped. Scan
# flops are left to the flow, which swaps each sg13g2_dfrbpq_1 for an
# sg13g2_sdfrbpq_1 (SCD, SCE), so only that flop family is offered.
set dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdf* sg13g2_dfrbp_1 sg13g2_dfrbp_2
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

set slang_args [list --top $top]
foreach block $blocks {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}[dict get $config files]
hierarchy -check -top $top

# A hardened block is placed as it was built, so its instances carry no
# parameters (read_slang passes the defaults on, and even a genvar)
foreach block $blocks {
    set dump [tee -q -s result.string dump t:$block]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:$block
    }
}

# ----------------------------------------------------------------------------
# Generic synthesis, flat within the level
# ----------------------------------------------------------------------------

synth -top $top -flatten -run begin:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Registers keep their RTL names, so equivalence matches them directly
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $liberty {*}$dont_use_args
opt

setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel

# Yosys's default Liberty script with a delay target (&nf, buffering, sizing).
# On the partition it mapped fewer cells with shorter paths than a dch and
# map -B 0.9 script.
abc -liberty $liberty {*}$dont_use_args -constr $constraints -D 11625
opt_clean
write_verilog -noattr -noexpr -nohex -nodec $out/synth_buffered.v

# ABC's buffers are removed, so the flow buffers against its own placement.
# The buffered netlist is kept for a quick timing view.
set unbuffer $out/unbuffer.v
set channel [open $unbuffer w]
foreach size {1 2 4 8 16} {
    puts $channel "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $channel
techmap -map $unbuffer t:sg13g2_buf_*

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge

# One tie cell of each kind, which the flow's repair_tie_fanout spreads out
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $liberty {*}$macro_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
