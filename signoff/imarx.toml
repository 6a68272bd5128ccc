# ============================================================================
# imarx.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/imarx.limits.toml"
design   = "designs/imarx.json"
patience = 2

[vars]
partition_views = "build/imarx_partition/views"

[files]
synth = "build/imarx/synth.v"
odb   = "build/imarx/final.odb"
gds   = "build/imarx/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/imarx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imarx_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Fabric reset, timed as an AHB-Lite input
[[timing.port]]
name     = ["hresetn"]
modes    = ["func", "shift"]
input_ns = [0.0, 10.0]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name     = ["link_data*", "link_valid*"]
modes    = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name     = ["cell_ready"]
modes    = ["shift"]
input_ns = [0.0, 5.8]

[[timing.port]]
name      = ["cell_data*", "cell_valid", "cell_first"]
modes     = ["shift"]
output_ns = [0.0, 5.2]

[[timing.port]]
name     = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["hreadyout", "hresp", "hrdata*", "irq"]
modes     = ["shift"]
output_ns = [0.0, 9.0]

# Scan data has nearly the whole cycle in functional mode, and a quarter of the
# cycle on each side in shift mode
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Bank memory inside each partition
# The kit's own SRAM views: the flow platform's copies give A_DOUT a
# max_capacitance of 6.4e-14 pF, which no load meets.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Output buffer
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Context table
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Hardened partition. An early run may take its timing views from elsewhere
# (-D partition_views=FOLDER).  The levels check reads the partition's
# recorded run, also when a release run of the partition goes beside the
# top's (scripts/signoff.sh --release).
[[macro]]
name   = "imarx_partition"
lef    = "build/imarx_partition/views/imarx_partition.lef"
gds    = "build/imarx_partition/final.gds"
report = "build/signoff/imarx_partition/report.json"
lib  = { slow = "$partition_views/imarx_partition_slow.lib", typical = "$partition_views/imarx_partition_typ.lib", fast = "$partition_views/imarx_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.fabric_request", "u_config_cdc.core_acknowledge", "core_ready"]
reason = "four-phase request and acknowledge, and the core's ready flag, each through a two-stage imarx_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.held_poll", "u_config_cdc.held_write", "u_config_cdc.held_address", "u_config_cdc.held_wdata", "u_config_cdc.held_rdata", "u_config_cdc.held_irq"]
reason = "held request and response, loaded only while the handshake is idle and read only after the synchronised request or acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses u_core_reset_sync, so the tester drives the core reset directly and holds it while shifting"

# AHB-Lite: NONSEQ (10) and SEQ (11) start a transfer, IDLE (00) and BUSY (01)
# do not, so htrans[1] alone decides, and synthesis drops htrans[0]
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the register bank treats SEQ as NONSEQ and BUSY as IDLE, which htrans[1] alone tells apart"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Two links of one bank drained at the writer's minimum share, from phases
# that the design bench does not reach, header correction and detection
# mode at the full byte rate in every partition, and joins at every phase of
# a frame start against the boundary.  The design bench holds the twelve
# runs that sign-off allows, so joinphase runs here and does not count at a
# release.
[[extra_bench]]
top       = "imarx_tb"
files     = ["tb/imarx_tb_pkg.sv", "tb/imarx_tb_transmitter.sv", "tb/imarx_tb_scoreboard.sv",
             "tb/imarx_tb_ahb_master.sv", "tb/imarx_tb_model_replay.sv", "tb/imarx_tb_control.sv",
             "tb/imarx_tb_traffic_tests.sv", "tb/imarx_tb_failure_tests.sv",
             "tb/imarx_tb_reset_tests.sv", "tb/imarx_tb_link_tests.sv",
             "tb/imarx_tb_reader_tests.sv", "tb/imarx_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=contention +seed=13", "+test=contention +seed=15",
             "+test=correction +seed=14", "+test=joinphase +seed=16"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's five chains are stitched during implementation, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release of a design of over
# 10,000 cells leaves them out.  On the 5.5 x 3.9 mm top their latch-up part
# (LU.c, LU.c1) alone took 3 h 27 min in the whole run of record 32, whose
# DRC, with all 862 rules, counted no marker.  The partition's own runs
# check the extra rules.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "imarx_group_reader"
text   = ["unread_selected[8] ? 8'hFF"]
reason = "a link's unread count moves only while it is ACTIVE, which it leaves with OVERFLOW at 145, and a join loads at most 136, so bit 8 is never set while bit 9 is clear"
