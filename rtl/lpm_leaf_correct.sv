// ============================================================================
// lpm_leaf_correct.sv : leaf word correction from a stored syndrome
// ============================================================================

module lpm_leaf_correct (
  input  logic [31:0] word,
  input  logic [6:0]  syndrome,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam int K = 32;
  localparam int R = 6;

  // codeword position of each data bit
  function automatic int data_position(input int index);
    int pos;
    int count;
    pos = 0;
    count = -1;
    while (count < index) begin
      pos++;
      if ((pos & (pos - 1)) != 0) begin
        count++;
      end
    end
    return pos;
  endfunction

  logic [R-1:0] check;
  logic         parity;
  logic [K-1:0] flip;
  logic         hit_data;

  assign check  = syndrome[R-1:0];
  assign parity = syndrome[R];

  always_comb begin
    for (int i = 0; i < K; i++) begin
      flip[i] = parity && (check == R'(data_position(i)));
    end
  end

  assign hit_data = |flip;
  assign data     = word ^ flip;

  // an even-weight error, or a position beyond the codeword
  always_comb begin
    uncorrectable = 1'b0;
    if (!parity && (check != '0)) begin
      uncorrectable = 1'b1;
    end
    if (parity && !hit_data && (check != '0) && ((check & (check - 1'b1)) != '0)) begin
      uncorrectable = 1'b1;
    end
  end

  assign corrected = parity && !uncorrectable;

endmodule
