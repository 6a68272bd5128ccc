# ============================================================================
# imarx_partition_func.sdc
# Partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 11.625 [get_ports core_clk]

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

# Functional operation holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# Functional operation holds test mode off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides, so a path between the top and the
# partition is one core_clk cycle, 11.625 - 0.35 = 11.275 ns from register to
# register. The top keeps 7.0 ns for clock-to-output, up to 2.6 mm of buffered
# wire (u_partition3) and its own setup. The partition keeps 4.275 ns on each
# side, for the port buffer, the wire to its register and that register's
# setup or clock-to-output.
set inputs [get_ports {link_data[*] link_valid[*] rd_valid rd_addr[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 7.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

set outputs [get_ports {rd_data[*] cfg_rdata[*] cfg_ready evt_valid evt_link[*] evt_code[*] evt_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 7.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The synchronous reset fans out to every register of the partition, so it gets
# 6.275 ns inside for its buffer tree and the top keeps 5.0 ns to deliver it.
set_input_delay {*}$outside -max 5.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
