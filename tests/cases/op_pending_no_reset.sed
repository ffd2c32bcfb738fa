# ============================================================================
# op_pending_no_reset.sed : setup unit's operation pending flag left unreset
# ============================================================================

# Applied to rtl/lpm_setup_op.sv: in the reset branch the flag holds its
# unknown start value, while its clear after an issued operation stays.
/if (!rst_n) begin/,/end else/ s/^\( *pending *\)<= 1'b0;$/\1<= pending;/
