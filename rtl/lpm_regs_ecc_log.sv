// ============================================================================
// lpm_regs_ecc_log.sv : error counts and last error of one class
// ============================================================================

module lpm_regs_ecc_log #(
  parameter int SOURCES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // events of this class, any number per cycle
  input  logic [SOURCES-1:0]        event_valid,
  input  logic [SOURCES-1:0]        event_uncorr,
  input  logic [SOURCES-1:0][13:0]  event_addr,
  input  logic [SOURCES-1:0][6:0]   event_syn,

  output logic [31:0]               corr_count,
  output logic [31:0]               uncorr_count,
  output logic [13:0]               last_addr,
  output logic [6:0]                last_syn
);

  localparam int COUNT_W = $clog2(SOURCES + 1);

  logic               log_clock;
  logic [COUNT_W-1:0] corr_events;
  logic [COUNT_W-1:0] uncorr_events;
  logic [32:0]        corr_sum;
  logic [32:0]        uncorr_sum;
  logic [13:0]        pick_addr;
  logic [6:0]         pick_syn;

  // The gate opens during reset, so that its reset flops clear in a simulator
  // that needs a clock edge to see a reset held from time zero.
  lpm_clock_gate u_gate (
    .clk     (clk),
    .enable  (|event_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (log_clock)
  );

  // events this cycle
  always_comb begin
    corr_events   = '0;
    uncorr_events = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (event_valid[i] && event_uncorr[i]) begin
        uncorr_events = uncorr_events + 1'b1;
      end
      if (event_valid[i] && !event_uncorr[i]) begin
        corr_events = corr_events + 1'b1;
      end
    end
  end

  assign corr_sum   = {1'b0, corr_count} + 33'(corr_events);
  assign uncorr_sum = {1'b0, uncorr_count} + 33'(uncorr_events);

  // last error, uncorrectable first, then the lowest source
  always_comb begin
    pick_addr = '0;
    pick_syn  = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (event_valid[i]) begin
        pick_addr = event_addr[i];
        pick_syn  = event_syn[i];
      end
    end
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (event_valid[i] && event_uncorr[i]) begin
        pick_addr = event_addr[i];
        pick_syn  = event_syn[i];
      end
    end
  end

  // counts saturate at all ones
  always_ff @(posedge log_clock or negedge rst_n) begin
    if (!rst_n) begin
      corr_count   <= '0;
      uncorr_count <= '0;
      last_addr    <= '0;
      last_syn     <= '0;
    end else if (|event_valid) begin
      corr_count   <= corr_sum[32] ? '1 : corr_sum[31:0];
      uncorr_count <= uncorr_sum[32] ? '1 : uncorr_sum[31:0];
      last_addr    <= pick_addr;
      last_syn     <= pick_syn;
    end
  end

endmodule
