# ============================================================================
# place_global.tcl : timing-driven global placement
# ============================================================================

source flow/setup.tcl
open_stage 3_scan

# The cells fill only a fifth of the room that the SRAMs leave, so a
# moderate density keeps each group's logic close to its channel.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60 \
  -pad_left 1 \
  -pad_right 1

save_stage 4_gplace
