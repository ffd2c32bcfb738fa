// ============================================================================
// lpm_setup_ecc_queue.sv : ECC events of one read, one per cycle
// ============================================================================

module lpm_setup_ecc_queue (
  input  logic             clk,
  input  logic             rst_n,

  // events of one read, loaded while the queue is empty
  input  logic             load,
  input  logic [5:0]       load_valid,
  input  logic [5:0]       load_uncorr,
  input  logic [5:0][1:0]  load_class,
  input  logic [5:0][11:0] load_addr,
  input  logic [5:0][6:0]  load_syn,
  output logic             empty,

  // event out
  output logic             ecc_valid,
  output logic             ecc_uncorr,
  output logic [1:0]       ecc_class,
  output logic [11:0]      ecc_addr,
  output logic [6:0]       ecc_syn
);

  logic [5:0]       pending;
  logic [5:0]       uncorr;
  logic [5:0][1:0]  class_code;
  logic [5:0][11:0] addr;
  logic [5:0][6:0]  syn;
  logic [2:0]       first;

  assign empty = (pending == '0);

  always_comb begin
    first = '0;
    for (int i = 5; i >= 0; i--) begin
      if (pending[i]) begin
        first = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= '0;
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= 1'b0;
      if (load) begin
        pending <= load_valid;
      end else if (!empty) begin
        pending[first] <= 1'b0;
        ecc_valid      <= 1'b1;
      end
    end
  end

  // the event fields are read only with ecc_valid
  always_ff @(posedge clk) begin
    if (load) begin
      uncorr     <= load_uncorr;
      class_code <= load_class;
      addr       <= load_addr;
      syn        <= load_syn;
    end
    if (!load && !empty) begin
      ecc_uncorr <= uncorr[first];
      ecc_class  <= class_code[first];
      ecc_addr   <= addr[first];
      ecc_syn    <= syn[first];
    end
  end

`ifndef SYNTHESIS
  // the checks start once a reset has been seen, since state is unknown before
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (checking) begin
      if (load && !empty) begin
        $error("lpm_setup_ecc_queue: events loaded over pending ones");
      end
    end
  end
`endif

endmodule
