// ============================================================================
// lpm_result_capture.sv : group results of one partition at E9
// ============================================================================

module lpm_result_capture
  import lpm_pkg::*;
#(
  parameter logic [1:0] PART = 2'd0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // slot state
  input  logic                         valid_e8,
  input  logic                         clear_done,

  // partition outputs (E8 flops)
  input  logic [PART_GRP-1:0]          gr_hit,
  input  logic [PART_GRP-1:0]          gr_err,
  input  logic [PART_GRP*LEAF_W-1:0]   gr_leaf,
  input  logic                         gr_ecc_valid,
  input  logic                         gr_ecc_uncorr,
  input  logic                         gr_ecc_class,
  input  logic [11:0]                  gr_ecc_addr,
  input  logic [6:0]                   gr_ecc_syn,

  // E9 flops
  output logic [PART_GRP-1:0]             hit_e9,
  output logic [PART_GRP-1:0]             err_e9,
  output logic [PART_GRP-1:0][LEAF_W-1:0] leaf_e9,
  output logic                            ecc_valid,
  output logic                            ecc_uncorr,
  output logic [1:0]                      ecc_class,
  output logic [13:0]                     ecc_addr,
  output logic [6:0]                      ecc_syn
);

  // A partition reports only groups that were enabled at the lookup's E3.
  // Hits and errors have no reset, because the select reads them only once
  // the memory clear is done.
  always_ff @(posedge clk) begin
    hit_e9  <= gr_hit & {PART_GRP{valid_e8}};
    err_e9  <= gr_err & {PART_GRP{valid_e8}};
    leaf_e9 <= gr_leaf;
  end

  // lookup ECC events, with the partition in front of the address
  // Events are dropped during the memory clear, while the words read are
  // not yet initialized.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= gr_ecc_valid && valid_e8 && clear_done;
    end
  end

  always_ff @(posedge clk) begin
    ecc_uncorr <= gr_ecc_uncorr;
    ecc_class  <= {1'b0, gr_ecc_class};
    ecc_addr   <= {PART, gr_ecc_addr};
    ecc_syn    <= gr_ecc_syn;
  end

endmodule
