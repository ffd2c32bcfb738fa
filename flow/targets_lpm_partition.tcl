# ============================================================================
# targets_lpm_partition.tcl : floorplan and scan targets of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells and SRAMs over the core, as placement starts
set target_utilization     0.52
set utilization_tolerance  0.02

# Die width over height
set target_aspect          1.0
set aspect_tolerance       0.05

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Filter SRAMs stand in mirrored pairs along the north edge, west and east
# one in these orientations, and each pair heads the column of its group.
set filter_master          fakeram_256x128
set index_master           fakeram7_128x64
set pair_orientations      {MY R0}
set index_per_column       3

# Rows and cells keep this distance (um) from every SRAM
set keepout                2.16

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set pin_edge               south
set target_bottom_layer    M1
set target_top_layer       M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set target_chains          4
