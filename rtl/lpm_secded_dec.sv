// ============================================================================
// lpm_secded_dec.sv : extended Hamming check and correction
// ============================================================================

module lpm_secded_dec #(
  parameter int K = 57,
  parameter int R = 6
) (
  input  logic [K+R:0] code,
  output logic [K-1:0] data,
  output logic [R:0]   syndrome,
  output logic         corrected,
  output logic         uncorrectable
);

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

  // syndrome over the stored codeword
  always_comb begin
    check = code[K+R-1:K];
    for (int i = 0; i < K; i++) begin
      for (int j = 0; j < R; j++) begin
        if (((data_position(i) >> j) & 1) != 0) begin
          check[j] = check[j] ^ code[i];
        end
      end
    end
    parity = ^code;
  end

  // single error: flip the data bit at the syndrome's position
  always_comb begin
    for (int i = 0; i < K; i++) begin
      flip[i] = parity && (check == R'(data_position(i)));
    end
  end

  assign hit_data = |flip;
  assign data = code[K-1:0] ^ flip;
  assign syndrome = {parity, check};
  assign corrected = parity && !uncorrectable;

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

endmodule
