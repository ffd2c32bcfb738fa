// ============================================================================
// files.f : sources of the setup unit testbench
// ============================================================================

rtl/lpm_pkg.sv
rtl/lpm_hash.sv
rtl/lpm_secded_enc.sv
rtl/lpm_secded_dec.sv
rtl/lpm_sram_scratch.sv
rtl/lpm_clock_gate.sv
rtl/lpm_rebuild_lfsr.sv
rtl/lpm_rebuild_port.sv
rtl/lpm_rebuild_scan.sv
rtl/lpm_rebuild_gather.sv
rtl/lpm_rebuild_writeback.sv
rtl/lpm_rebuild.sv
rtl/lpm_shadow.sv
rtl/lpm_setup_readback.sv
rtl/lpm_setup_ecc_queue.sv
rtl/lpm_setup_op.sv
rtl/lpm_setup_command.sv
rtl/lpm_setup.sv
tb/macros/fakeram_256x64.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/AO22x1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tests/unit/setup/tb_setup.sv
