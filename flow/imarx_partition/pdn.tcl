# ============================================================================
# pdn.tcl
# Partition supply grid and reserved Metal5 tracks
# ============================================================================

source flow/imarx_partition/setup.tcl

read_db $out/1_floorplan.odb

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# VDD takes one strap more than VSS, so that both stand symmetric about the
# vertical centre line and match in R0, MX and MY.
set vdd_straps [expr {round(($die_width - 2 * $strap_first) / $strap_pitch) + 1}]

connect_supplies
define_core_grid $strap_first $vdd_straps [expr {$vdd_straps - 1}]
define_sram_grid $macros
pdngen
keep_strap_pins

# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------
block_reserved_tracks 0 0 $die_width $die_height 0

check_supplies {VDD VSS}
write_db $out/2_pdn.odb
save_picture $out/2_pdn.png grid
