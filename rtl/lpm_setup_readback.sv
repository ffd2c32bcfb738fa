// ============================================================================
// lpm_setup_readback.sv : table read data capture and check
// ============================================================================

module lpm_setup_readback (
  input  logic              clk,
  input  logic              rst_n,

  // raw read data at E9
  input  logic              rd_valid,
  input  logic [191:0]      rd_data,

  // checked words one cycle later, three index words or the two
  // filter halves in words 0 and 1
  output logic              valid,
  output logic [2:0][56:0]  data,
  output logic [2:0]        corrected,
  output logic [2:0]        uncorrectable,
  output logic [2:0][6:0]   syndrome,
  output logic [127:0]      raw
);

  logic [191:0] captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= rd_valid;
    end
  end

  // the words are read only with valid
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      captured <= rd_data;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_word
    lpm_secded_dec #(
      .K (57),
      .R (6)
    ) u_decode (
      .code          (captured[64*w +: 64]),
      .data          (data[w]),
      .syndrome      (syndrome[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w])
    );
  end

  assign raw = captured[127:0];

endmodule
