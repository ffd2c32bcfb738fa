// ============================================================================
// lpm_result_port.sv : leaf correction and result port flops
// ============================================================================

module lpm_result_port
  import lpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // winner (E10 flops)
  input  logic              hit_e10,
  input  logic              err_e10,
  input  logic [5:0]        base_e10,
  input  logic [LEAF_W-1:0] leaf_e10,

  // leaf word (E11 flops) and the lookup's slot
  input  logic [31:0]       word_e11,
  input  logic [6:0]        syndrome_e11,
  input  logic              valid_e11,
  input  logic [9:0]        tag_e11,

  // result port (E12 flops)
  output logic              rs_valid,
  output logic [9:0]        rs_tag,
  output logic              rs_hit,
  output logic [5:0]        rs_length,
  output logic [15:0]       rs_nexthop,
  output logic              rs_error,

  // leaf ECC event (E12 flops)
  output logic              ecc_valid,
  output logic              ecc_uncorr,
  output logic [13:0]       ecc_addr,
  output logic [6:0]        ecc_syn
);

  logic              hit_e11;
  logic              err_e11;
  logic [5:0]        base_e11;
  logic [LEAF_W-1:0] leaf_e11;
  logic [31:0]       leaf_data;
  logic              leaf_corrected;
  logic              leaf_uncorr;
  logic              hit;
  logic [9:0]        unused_spare;

  // E11 winner beside the leaf word
  // read only under the lookup valid
  always_ff @(posedge clk) begin
    hit_e11  <= hit_e10;
    err_e11  <= err_e10;
    base_e11 <= base_e10;
    leaf_e11 <= leaf_e10;
  end

  // E12 correction
  lpm_leaf_correct u_correct (
    .word          (word_e11),
    .syndrome      (syndrome_e11),
    .data          (leaf_data),
    .corrected     (leaf_corrected),
    .uncorrectable (leaf_uncorr)
  );

  assign hit          = valid_e11 && hit_e11;
  assign unused_spare = leaf_data[31:22];

  // result flops, all zero without a lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid   <= 1'b0;
      rs_tag     <= '0;
      rs_hit     <= 1'b0;
      rs_length  <= '0;
      rs_nexthop <= '0;
      rs_error   <= 1'b0;
    end else begin
      rs_valid   <= valid_e11;
      rs_tag     <= valid_e11 ? tag_e11 : 10'd0;
      rs_hit     <= hit;
      rs_length  <= hit ? (base_e11 + leaf_data[21:16]) : 6'd0;
      rs_nexthop <= hit ? leaf_data[15:0] : 16'd0;
      rs_error   <= valid_e11 && (err_e11 || (hit_e11 && leaf_uncorr));
    end
  end

  // leaf ECC event for the log
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= hit && (leaf_corrected || leaf_uncorr);
    end
  end

  always_ff @(posedge clk) begin
    ecc_uncorr <= leaf_uncorr;
    ecc_addr   <= {1'b0, leaf_e11};
    ecc_syn    <= syndrome_e11;
  end

endmodule
