// ============================================================================
// lpm_secded_enc.sv : extended Hamming encoder
// ============================================================================

module lpm_secded_enc #(
  parameter int K = 57,
  parameter int R = 6
) (
  input  logic [K-1:0]   data,
  output logic [K+R:0]   code
);

  // codeword position of each data bit: the non-powers of two from 3 upwards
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

  logic [R-1:0] hamming;
  logic         overall;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < K; i++) begin
      for (int j = 0; j < R; j++) begin
        if (((data_position(i) >> j) & 1) != 0) begin
          hamming[j] = hamming[j] ^ data[i];
        end
      end
    end
    overall = ^{hamming, data};
  end

  assign code = {overall, hamming, data};

endmodule
