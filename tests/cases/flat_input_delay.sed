# ============================================================================
# flat_input_delay.sed : partition constraints with a raised input delay
# ============================================================================

# Applied to the partition's functional constraints: the minimum input delay
# of the clocked inputs becomes 100 ps, above the earliest arrival that the
# top gives any placement, so the flat check must fail on it at FF.
s/^set inputs_min_delay .*/set inputs_min_delay 100/
