# ============================================================================
# imarx_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/imarx_partition.limits.toml"
design  = "designs/imarx_partition.json"

[files]
synth = "build/imarx_partition/synth.v"
odb   = "build/imarx_partition/final.odb"
gds   = "build/imarx_partition/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/imarx_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imarx_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's share of each one-cycle path between the levels, kept in shift mode
[[timing.port]]
name     = ["link_data*", "link_valid*", "rd_valid", "rd_addr*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes    = ["func", "shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["rd_data*", "cfg_rdata*", "cfg_ready", "evt_valid", "evt_link*", "evt_code*", "evt_data*"]
modes     = ["func", "shift"]
output_ns = [0.0, 7.0]

# Scan data in shift mode has half the cycle on each side
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own SRAM views: the flow platform's copies give A_DOUT a
# max_capacitance of 6.4e-14 pF, which no load meets.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The top's SRAMs, needed only by the bench, which tests the partition where it
# stands in the top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The partition on its own: ring contents against the links, the read
# latency and hold of rd_data, and the write queues under the top's busiest
# read window
[[extra_bench]]
top       = "imarx_partition_tb"
files     = ["tb/imarx_tb_pkg.sv", "tb/imarx_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=2", "+seed=3", "+seed=9"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are stitched during implementation, and the RTL ties scan_out low"

# The partition's reset is synchronous, so test mode has nothing to bypass here.
# The port stays so that every level has the same test interface.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]"]
reason = "no partition register is wider than four bits, and the configuration bus keeps eight bits of write data like its read data"

[[allow]]
what   = "constant_output"
names  = ["evt_code[2]"]
reason = "event codes 3 to 7 are not used, so the top bit of the three-bit code is always 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no load inside the partition, whose reset is synchronous"
