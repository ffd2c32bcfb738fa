// ============================================================================
// files.f : top testbench with the partition and setup stand-ins
// ============================================================================

tests/unit/top/tb_pkg.sv
rtl/lpm_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/AO22x1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tb/macros/fakeram7_2048x39.v
rtl/lpm_sync.sv
rtl/lpm_reset_sync.sv
rtl/lpm_clock_gate.sv
rtl/lpm_secded_enc.sv
rtl/lpm_secded_dec.sv
rtl/lpm_sram_leaf.sv
tests/unit/top/model_setup.sv
tests/unit/top/model_partition.sv
rtl/lpm_apb_bridge.sv
rtl/lpm_leaf_bank.sv
rtl/lpm_leaf_correct.sv
rtl/lpm_regs.sv
rtl/lpm_regs_counter.sv
rtl/lpm_regs_ecc_log.sv
rtl/lpm_regs_group.sv
rtl/lpm_result_capture.sv
rtl/lpm_result_port.sv
rtl/lpm_result_select.sv
rtl/lpm_top.sv
rtl/lpm_top_broadcast.sv
rtl/lpm_top_operation.sv
rtl/lpm_top_port.sv
tests/unit/top/tb_top.sv
