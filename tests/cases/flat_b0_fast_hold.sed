# ============================================================================
# flat_b0_fast_hold.sed : partition netlist with fast flops and hold buffers
# ============================================================================

# Applied with sed -E to the B0 partition's netlist: every flip-flop and
# hold buffer takes its super-low threshold twin, which has the same pins
# and footprint. The SPEF still fits, and the earlier launch and shorter
# hold buffers leave too little hold margin.
s/^( *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)[RL] /\1SL /
s/^( *[A-Za-z0-9]+_ASAP7_75t_)[RL] (hold[0-9]+ )/\1SL \2/
