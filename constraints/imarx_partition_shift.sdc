# ============================================================================
# imarx_partition_shift.sdc
# Partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.000 [get_ports core_clk]

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is on for the whole mode
set_case_analysis 1 [get_ports scan_en]

# Test mode is on for the whole mode
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Half the shift cycle on each side. The top's scan wires run up to about 5 mm
# from the north edge, inside its own 10 ns port budget.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max 20.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Functional ports keep their functional budgets
set inputs [get_ports {link_data[*] link_valid[*] rd_valid rd_addr[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 7.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {rd_data[*] cfg_rdata[*] cfg_ready evt_valid evt_link[*] evt_code[*] evt_data[*]}]
set_output_delay {*}$outside -max 7.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

set_input_delay {*}$outside -max 5.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
