# ============================================================================
# extract.tcl : parasitics of the routed stage
# ============================================================================

# Extraction runs in a session of its own, since it drops the router's
# patches from the database it reads, which is not written again.
source flow/setup.tcl
open_stage 9_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/9_route.spef
