// ============================================================================
// files.f : sources of the partition unit testbench
// ============================================================================

rtl/lpm_pkg.sv
rtl/lpm_hash.sv
rtl/lpm_secded_enc.sv
rtl/lpm_secded_dec.sv
rtl/lpm_reset_sync.sv
rtl/lpm_clock_gate.sv
rtl/lpm_sram_index.sv
rtl/lpm_sram_filter.sv
rtl/lpm_group.sv
rtl/lpm_partition.sv
tb/macros/fakeram7_128x64.v
tb/macros/fakeram_256x128.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/AO22x1_ASAP7_75t_R.v
tb/cells/INVx1_ASAP7_75t_R.v
tests/unit/partition/tb_partition.sv
