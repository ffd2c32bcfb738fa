// ============================================================================
// lpm_shadow.sv : shadow slot of lookups during write-back
// ============================================================================

module lpm_shadow
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // lookup in the port flops (E1) and its hash with the new seeds
  input  logic                    lk_valid_e1,
  input  logic                    enable,
  input  logic [2:0][8:0]         hash,
  input  logic [1:0]              part,
  input  logic [1:0]              local_grp,

  // scratch reads, addresses captured at E2
  output logic                    read,
  output logic [2:0][7:0]         read_word,

  // checked cells, after E2
  input  logic [2:0][1:0][13:0]   cell_data,
  input  logic [2:0][1:0]         cell_uncorrectable,

  // E4 flops
  output logic [PARTS-1:0]        sh_valid,
  output logic [1:0]              sh_grp,
  output logic [SLOT_W-1:0]       sh_slot,
  output logic                    sh_err
);

  logic                    valid_e2;
  logic                    half_e2;
  logic                    valid_e3;
  logic [2:0][SLOT_W-1:0]  value_e3;
  logic                    error_e3;

  // ==========================================================================
  // E1 to E2: scratch addresses from the hash
  // ==========================================================================

  assign read = lk_valid_e1 && enable;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      read_word[t] = {hash[t][6:0], hash[0][8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e2 <= 1'b0;
    end else begin
      valid_e2 <= read;
    end
  end

  always_ff @(posedge clk) begin
    half_e2 <= hash[0][7];
  end

  // ==========================================================================
  // E2 to E3: cell values of the lane
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= valid_e2;
    end
  end

  always_ff @(posedge clk) begin
    error_e3 <= 1'b0;
    if (valid_e2) begin
      for (int t = 0; t < 3; t++) begin
        value_e3[t] <= cell_data[t][half_e2][13:4];
      end
      error_e3 <= cell_uncorrectable[0][half_e2] || cell_uncorrectable[1][half_e2] ||
                  cell_uncorrectable[2][half_e2];
    end
  end

  // ==========================================================================
  // E3 to E4: slot
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_valid <= '0;
    end else begin
      sh_valid <= '0;
      if (valid_e3) begin
        sh_valid[part] <= 1'b1;
      end
    end
  end

  // The partition reads group, slot and error only with its valid, so
  // they need no reset.
  always_ff @(posedge clk) begin
    sh_grp <= local_grp;
    sh_err <= valid_e3 && error_e3;
    if (valid_e3) begin
      sh_slot <= value_e3[0] ^ value_e3[1] ^ value_e3[2];
    end
  end

endmodule
