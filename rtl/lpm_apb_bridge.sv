// ============================================================================
// lpm_apb_bridge.sv : APB slave handing accesses to the core clock
// ============================================================================

module lpm_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // request, held while req is high
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,

  // answer, held by the core while ack is high
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  // core state
  input  logic        core_ready,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    WAIT   = 2'd1,
    ANSWER = 2'd2
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        ready_sync;
  logic        start;
  logic        refuse;
  logic        abort;
  logic        answer;
  logic        finish;
  logic        request_clock;
  logic [31:0] rdata;
  logic        slverr;
  logic [1:0]  unused_addr;

  // synchronizers
  // The acknowledge synchronizer resets high, so after presetn no request
  // starts until a real low acknowledge has been sampled.
  lpm_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  lpm_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready),
    .q     (ready_sync)
  );

  lpm_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_irq),
    .q     (apb_irq)
  );

  // access control
  assign start  = (state == IDLE) && apb_sel && !ack_sync && ready_sync;
  assign refuse = (state == IDLE) && apb_sel && !ack_sync && !ready_sync;
  assign abort  = (state == WAIT) && !ready_sync;
  assign answer = (state == WAIT) && ready_sync && ack_sync;
  assign finish = (state == ANSWER) && apb_sel && apb_enable;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      if (start) begin
        state <= WAIT;
        req   <= 1'b1;
      end else if (refuse || abort || answer) begin
        state <= ANSWER;
        req   <= 1'b0;
      end else if (finish) begin
        state <= IDLE;
      end
    end
  end

  // request held for the core
  // These flops have no reset, because a presetn in mid-transfer must not
  // change what the core may be sampling at that moment.
  lpm_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  assign unused_addr = apb_addr[1:0];

  always_ff @(posedge request_clock) begin
    req_write <= apb_write;
    req_addr  <= apb_addr[11:2];
    req_wdata <= apb_wdata;
  end

  // answer to the master
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      rdata  <= '0;
      slverr <= 1'b0;
    end else begin
      if (answer) begin
        rdata  <= ack_rdata;
        slverr <= ack_error;
      end else if (refuse || abort) begin
        rdata  <= '0;
        slverr <= 1'b1;
      end else if (finish) begin
        rdata  <= '0;
        slverr <= 1'b0;
      end
    end
  end

  assign apb_ready  = (state == ANSWER);
  assign apb_rdata  = rdata;
  assign apb_slverr = slverr;

endmodule
