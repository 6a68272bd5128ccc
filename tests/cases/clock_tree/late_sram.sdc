# ============================================================================
# late_sram.sdc
# Partition func constraints with u_sram0's clock made late
# ============================================================================

source constraints/imarx_partition_func.sdc

# The SDF names the leaf buffer that drives u_sram0's clock in the sign-off
# netlist, and its 3 ns wire clocks the SRAM about 2 ns after its capture
# registers.
read_sdf tests/cases/clock_tree/late_sram.sdf
