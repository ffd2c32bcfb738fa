# ============================================================================
# targets_signoff.tcl : targets of the project's own sign-off checks
# ============================================================================

# ----------------------------------------------------------------------------
# Cell shares, each level on its own cells
# ----------------------------------------------------------------------------

# SLVT cells over all standard cells; taps, fill and decaps do not count.
set slvt_share_max         0.35
set slvt_master_pattern    {_ASAP7_75t_SL$}

# Hold repair names each cell that it inserts hold<N>. Their area over the
# standard cell area:
set hold_area_max          0.10
set hold_name_pattern      {^hold[0-9]+$}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Slew at every pin of a clock tree, ps, at each corner and mode
set clock_slew_max         75.0

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# Die width over height, and the tolerance as a share of it
set aspect_target          [dict create lpm_partition 1.0  lpm_top 2.0]
set aspect_tolerance       [dict create lpm_partition 0.05 lpm_top 0.01]

# Cells and SRAMs over the core as placement starts, in the DEF of the
# stage that placement reads. The top has no target and is reported.
set utilization_stage      3_scan
set utilization_target     [dict create lpm_partition 0.52]
set utilization_tolerance  0.02

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------

# Widest gap between the facing edges of two neighbouring partitions, um
set channel_master         lpm_partition
set channel_blocks         [dict create lpm_top 4]
set channel_max            12.0
