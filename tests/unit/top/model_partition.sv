// ============================================================================
// model_partition.sv : partition stand-in for the top testbench
// ============================================================================

module lpm_partition
  import lpm_pkg::*;
  import tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bc_valid,
  input  logic [KEY_W-1:0]  bc_key,
  input  logic              bc_sel,
  input  logic [2:0]        bc_op,
  input  logic [1:0]        bc_grp,
  input  logic [20:0]       bc_addr,
  input  logic [2:0]        bc_wmask,
  input  logic [191:0]      bc_wdata,
  input  logic              bc_sh_valid,
  input  logic [1:0]        bc_sh_grp,
  input  logic [SLOT_W-1:0] bc_sh_slot,
  input  logic              bc_sh_err,
  output logic [2:0]        gr_hit,
  output logic [2:0]        gr_err,
  output logic [38:0]       gr_leaf,
  output logic [191:0]      gr_rdata,
  output logic              gr_ecc_valid,
  output logic              gr_ecc_uncorr,
  output logic              gr_ecc_class,
  output logic [11:0]       gr_ecc_addr,
  output logic [6:0]        gr_ecc_syn,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  int part;
  string instance_name;
  initial begin
    instance_name = $sformatf("%m");
    part = -1;
    for (int c = 0; c + 6 < instance_name.len(); c++) begin
      if (instance_name.substr(c, c + 5) == "u_part") part = instance_name[c + 6] - "0";
    end
    if (part < 0 || part > 3) $fatal(1, "partition model cannot tell its index from %s", instance_name);
  end

  typedef struct packed {
    logic [2:0]   hit;
    logic [2:0]   err;
    logic [38:0]  leaf;
    logic [191:0] rdata;
    logic         ecc_valid;
    logic         ecc_uncorr;
    logic         ecc_class;
    logic [11:0]  ecc_addr;
    logic [6:0]   ecc_syn;
  } stage_t;

  logic         e3_valid;
  logic [35:0]  e3_key;
  logic         e3_sel;
  logic [2:0]   e3_op;
  logic [1:0]   e3_grp;
  logic [20:0]  e3_addr;
  stage_t       line [4:8];
  stage_t       work;

  // The operation counts are shared by the four instances, so this block
  // is a plain always.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_sel   <= 1'b0;
      e3_key   <= '0;
      e3_op    <= '0;
      e3_grp   <= '0;
      e3_addr  <= '0;
    end else begin
      e3_valid <= bc_valid;
      e3_key   <= bc_key;
      e3_sel   <= bc_sel;
      e3_op    <= bc_op;
      e3_grp   <= bc_grp;
      e3_addr  <= bc_addr;
      if (bc_sel && cycle > 0) begin
        if ($test$plusargs("trace_ops")) begin
          $display("partition %0d op %0d addr %h at cycle %0d", part, bc_op, bc_addr, cycle);
        end
        part_ops[part]++;
        if (bc_valid) part_ops_in_lookup++;
      end
    end
  end

  always_comb begin
    work = '0;
    if (e3_valid) begin
      for (int g = 0; g < 3; g++) begin
        int gg;
        gg = 3 * part + g;
        for (int i = 0; i < ENTRIES; i++) begin
          if (entry_valid[gg][i] && ((e3_key & mask_of(model_base[gg])) == entry_key[gg][i])) begin
            work.hit[g] = part_enable[gg];
            work.err[g] = part_enable[gg] && entry_err[gg][i];
            work.leaf[13*g +: 13] = entry_leaf[gg][i];
            if (entry_ecc[gg][i] != 0 && !work.ecc_valid) begin
              work.ecc_valid  = 1'b1;
              work.ecc_uncorr = (entry_ecc[gg][i] == 2);
              work.ecc_class  = 1'b1;
              work.ecc_addr   = {2'(g), 2'd1, 8'(i)};
              work.ecc_syn    = 7'h40 | 7'(i);
            end
          end
        end
      end
    end
    if (e3_sel && (e3_op == OP_IDX_READ || e3_op == OP_FLT_READ)) begin
      work.rdata = {8'hA5, 6'(part), e3_op, e3_grp, e3_addr, 144'h0, 8'h5A};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 4; s <= 8; s++) line[s] <= '0;
    end else begin
      line[4] <= work;
      for (int s = 5; s <= 8; s++) line[s] <= line[s-1];
    end
  end

  assign gr_hit        = line[8].hit;
  assign gr_err        = line[8].err;
  assign gr_leaf       = line[8].leaf;
  assign gr_rdata      = line[8].rdata;
  assign gr_ecc_valid  = line[8].ecc_valid;
  assign gr_ecc_uncorr = line[8].ecc_uncorr;
  assign gr_ecc_class  = line[8].ecc_class;
  assign gr_ecc_addr   = line[8].ecc_addr;
  assign gr_ecc_syn    = line[8].ecc_syn;
  assign scan_out      = 4'b0000;

endmodule
