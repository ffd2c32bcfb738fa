// ============================================================================
// lpm_top_port.sv : lookup port flops and tag delay line
// ============================================================================

module lpm_top_port
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // lookup port
  input  logic             lk_valid,
  input  logic [KEY_W-1:0] lk_key,
  input  logic [9:0]       lk_tag,

  // E1 port flops
  output logic             valid_e1,
  output logic [KEY_W-1:0] key_e1,

  // the lookup's slot further down
  output logic             valid_e8,
  output logic             valid_e11,
  output logic [9:0]       tag_e11
);

  // stages E1 to E11
  logic [11:1]      valid_line;
  logic [11:1][9:0] tag_line;

  // E1 port flops with nothing ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[1] <= 1'b0;
    end else begin
      valid_line[1] <= lk_valid;
    end
  end

  // key and tag are read only under the valid line
  always_ff @(posedge clk) begin
    tag_line[1] <= lk_tag;
    key_e1      <= lk_key;
  end

  // E2 to E11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line[11:2] <= '0;
    end else begin
      valid_line[11:2] <= valid_line[10:1];
    end
  end

  always_ff @(posedge clk) begin
    tag_line[11:2] <= tag_line[10:1];
  end

  assign valid_e1  = valid_line[1];
  assign valid_e8  = valid_line[8];
  assign valid_e11 = valid_line[11];
  assign tag_e11   = tag_line[11];

endmodule
