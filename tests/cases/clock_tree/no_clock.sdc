# ============================================================================
# no_clock.sdc
# Partition constraints without a clock
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.020 [all_outputs]
