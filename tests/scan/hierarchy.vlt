// ============================================================================
// hierarchy.vlt
// Partition built once for its four copies
// ============================================================================

`verilator_config

hier_block -module "imarx_partition"
