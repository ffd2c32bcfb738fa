# ============================================================================
# layout_options.tcl : laypnr's own options for the flow's steps
# ============================================================================

# The stage scripts in flow/ keep to OpenROAD's commands and append these
# lists where laypnr takes more.

# Clock tree: laypnr's builder spends skew on data paths unless -max_skew
# bounds it. The slew aim at the register pins stays under the 75 ps limit
# at SS with room for routing, and under 60 ps at TT.
set layout_options(cts) {-max_skew 30 -max_slew 60}

# B0 hold repair: laypnr's hold repair also pads ends that already meet the
# margin unless -hold_missed_only limits it to the ends that miss it.
set layout_options(eco_hold) {-hold_missed_only}

# Layers of a net: laypnr holds a net to a range of layers with its own
# set_net_routing, which its global router keeps to. OpenROAD's router has
# no such command.
set layout_options(net_layers) {set_net_routing -layers}

# Hold repair of both levels: as for B0, only the ends that miss the margin
# get a buffer. Padding the ends that already met it took 1,470 buffers at
# the top and about 400 in each partition.
set layout_options(hold) {-hold_missed_only}
