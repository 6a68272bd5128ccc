# ============================================================================
# imarx_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 25 MHz, still asynchronous to each other
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name hclk     -period 40.000 [get_ports hclk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is on for the whole mode; scan_en also opens every clock gate's
# test input (SCE), so the gated registers shift on every edge
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the core reset synchroniser
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A quarter of the shift cycle on each side for the tester's wiring
set core_scan_inputs  {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 10.0 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0.0  [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 10.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0  [get_ports $core_scan_outputs]

set_input_delay  {*}$hclk_outside -max 10.0 [get_ports {scan_in[20]}]
set_input_delay  {*}$hclk_outside -min 0.0  [get_ports {scan_in[20]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$hclk_outside -min 0.0  [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# Functional ports keep their functional budgets
set link_inputs [get_ports {link_data[*] link_valid[*]}]
set_input_delay {*}$core_outside -max 4.6 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs

set_input_delay {*}$core_outside -max 5.8 [get_ports cell_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cell_ready]

set cell_outputs [get_ports {cell_data[*] cell_valid cell_first}]
set_output_delay {*}$core_outside -max 5.2 $cell_outputs
set_output_delay {*}$core_outside -min 0.0 $cell_outputs

# Core reset
# With test_mode high the reset synchroniser is bypassed, so core_rst_n reaches the
# core registers directly and asynchronously. The tester holds it steady while
# shifting, so bound it to half the shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester changes core_rst_n only between shifts, so it has no hold requirement
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# hclk interfaces
# ----------------------------------------------------------------------------

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0  $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Configuration crossing
# ----------------------------------------------------------------------------

# The functional crossing paths stay in the netlist while shifting and keep
# their functional bounds. Every crossing between core_clk and hclk is bounded
# to one core_clk cycle. A held register is read no earlier than two synchroniser stages after the
# request or acknowledge that it travels with, so the bound leaves at least a
# cycle of margin. Hold is cut because the handshake keeps the data steady
# while the other side samples it.

# Four-phase request into its synchroniser
set_max_delay 11.625 -ignore_clock_latency -from [get_cells u_config_cdc.fabric_request*] -to [get_cells u_config_cdc.u_request_sync.stage1*]
# Request hold cut, the synchroniser takes any arrival time
set_false_path -hold -from [get_cells u_config_cdc.fabric_request*] -to [get_cells u_config_cdc.u_request_sync.stage1*]

# Held request, read by the core only after the synchronised request
set fabric_held [get_cells {u_config_cdc.held_poll* u_config_cdc.held_write* u_config_cdc.held_address* u_config_cdc.held_wdata*}]
set_max_delay 11.625 -ignore_clock_latency -from $fabric_held -to [get_clocks core_clk]
# Held request hold cut, it is steady while the core samples it
set_false_path -hold -from $fabric_held -to [get_clocks core_clk]

# Acknowledge into its synchroniser
set_max_delay 11.625 -ignore_clock_latency -from [get_cells u_config_cdc.core_acknowledge*] -to [get_cells u_config_cdc.u_acknowledge_sync.stage1*]
# Acknowledge hold cut, the synchroniser takes any arrival time
set_false_path -hold -from [get_cells u_config_cdc.core_acknowledge*] -to [get_cells u_config_cdc.u_acknowledge_sync.stage1*]

# Held response, read by the fabric only after the synchronised acknowledge
set core_held [get_cells {u_config_cdc.held_rdata* u_config_cdc.held_irq*}]
set_max_delay 11.625 -ignore_clock_latency -from $core_held -to [get_clocks hclk]
# Held response hold cut, it is steady while the fabric samples it
set_false_path -hold -from $core_held -to [get_clocks hclk]

# Core-ready flag into its synchroniser
set_max_delay 11.625 -ignore_clock_latency -from [get_cells core_ready*] -to [get_cells u_config_cdc.u_ready_sync.stage1*]
# Core-ready hold cut, the synchroniser takes any arrival time
set_false_path -hold -from [get_cells core_ready*] -to [get_cells u_config_cdc.u_ready_sync.stage1*]
