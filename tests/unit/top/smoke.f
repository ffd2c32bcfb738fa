// ============================================================================
// smoke.f : smoke testbench of the whole top
// ============================================================================

rtl/lpm_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/AO22x1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tb/macros/fakeram7_128x64.v
tb/macros/fakeram7_2048x39.v
tb/macros/fakeram_256x128.v
tb/macros/fakeram_256x64.v
rtl/lpm_apb_bridge.sv
rtl/lpm_clock_gate.sv
rtl/lpm_group.sv
rtl/lpm_hash.sv
rtl/lpm_leaf_bank.sv
rtl/lpm_leaf_correct.sv
rtl/lpm_partition.sv
rtl/lpm_rebuild.sv
rtl/lpm_rebuild_gather.sv
rtl/lpm_rebuild_lfsr.sv
rtl/lpm_rebuild_port.sv
rtl/lpm_rebuild_scan.sv
rtl/lpm_rebuild_writeback.sv
rtl/lpm_regs.sv
rtl/lpm_regs_counter.sv
rtl/lpm_regs_ecc_log.sv
rtl/lpm_regs_group.sv
rtl/lpm_reset_sync.sv
rtl/lpm_result_capture.sv
rtl/lpm_result_port.sv
rtl/lpm_result_select.sv
rtl/lpm_secded_dec.sv
rtl/lpm_secded_enc.sv
rtl/lpm_setup.sv
rtl/lpm_setup_command.sv
rtl/lpm_setup_ecc_queue.sv
rtl/lpm_setup_op.sv
rtl/lpm_setup_readback.sv
rtl/lpm_shadow.sv
rtl/lpm_sram_filter.sv
rtl/lpm_sram_index.sv
rtl/lpm_sram_leaf.sv
rtl/lpm_sram_scratch.sv
rtl/lpm_sync.sv
rtl/lpm_top.sv
rtl/lpm_top_broadcast.sv
rtl/lpm_top_operation.sv
rtl/lpm_top_port.sv
tests/unit/top/tb_smoke.sv
