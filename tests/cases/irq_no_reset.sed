# ============================================================================
# irq_no_reset.sed : register block with its interrupt flags left unreset
# ============================================================================

# Applied to rtl/lpm_regs.sv: the interrupt status and enable keep their
# unknown start values through the core reset.
s/^\( *irq_status *\)<= '0;$/\1<= irq_status;/
s/^\( *irq_enable *\)<= '0;$/\1<= irq_enable;/
