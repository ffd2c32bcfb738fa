// ============================================================================
// reset_x_tb.sv : no unknown control output after the shortest resets
// ============================================================================

module reset_x_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // Shortest resets, Hornblende-LPM interface, section 7
  localparam int  CORE_RESET_CLK  = 64;
  localparam int  CORE_RESET_PCLK = 4;
  localparam int  APB_RESET_PCLK  = 4;
  localparam int  RUN_CLK         = 256;
  localparam real CLK_PERIOD      = 0.943;
  localparam real PCLK_PERIOD     = 10.0;

  logic        clk      = 1'b0;
  logic        pclk     = 1'b0;
  logic        rst_n    = 1'bx;
  logic        presetn  = 1'bx;
  logic        core_out = 1'b0;
  logic        apb_out  = 1'b0;

  logic        rs_valid;
  logic [9:0]  rs_tag;
  logic        rs_hit;
  logic [5:0]  rs_length;
  logic [15:0] rs_nexthop;
  logic        rs_error;
  logic        upd_ready;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic [19:0] scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk starts out of phase with clk, and its period is no multiple of clk's.
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.1713);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Every data input is unknown throughout. The valid, select and enable
  // inputs are idle, and scan and test mode are off.
  lpm_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .lk_valid   (1'b0),
    .lk_key     ('x),
    .lk_tag     ('x),
    .rs_valid   (rs_valid),
    .rs_tag     (rs_tag),
    .rs_hit     (rs_hit),
    .rs_length  (rs_length),
    .rs_nexthop (rs_nexthop),
    .rs_error   (rs_error),
    .upd_valid  (1'b0),
    .upd_data   ('x),
    .upd_ready  (upd_ready),
    .apb_addr   ('x),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'bx),
    .apb_wdata  ('x),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  // Each output is reported once, at its first unknown sample.
  bit reported [string];

  task automatic expect_known(string name, logic value, string clock_name);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $display("FAIL %s is unknown at %0.3f ns (%s)", name, $realtime, clock_name);
    end
  endtask

  // Outputs are sampled on the falling edge of their own clock, from the
  // release of their own reset on.
  always @(negedge clk) begin
    if (core_out) begin
      expect_known("rs_valid", rs_valid, "clk");
      expect_known("upd_ready", upd_ready, "clk");
      if (rs_valid !== 1'b1) begin
        expect_known("rs_hit", rs_hit, "clk, rs_valid low");
        expect_known("rs_error", rs_error, "clk, rs_valid low");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_out) begin
      expect_known("apb_ready", apb_ready, "pclk");
      expect_known("apb_slverr", apb_slverr, "pclk");
      expect_known("apb_irq", apb_irq, "pclk");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The resets start unknown, fall together between clock edges and are
  // each held for their shortest length: rst_n for 64 clk and at least 4
  // pclk cycles, presetn for 4 pclk cycles.
  initial begin
    int clk_cycles;
    int pclk_cycles;

    #(7.3);
    rst_n   = 1'b0;
    presetn = 1'b0;

    fork
      begin
        repeat (APB_RESET_PCLK) @(posedge pclk);
        #(0.2);
        presetn = 1'b1;
        apb_out = 1'b1;
      end
      begin
        clk_cycles  = 0;
        pclk_cycles = 0;
        fork
          begin
            while (clk_cycles < CORE_RESET_CLK || pclk_cycles < CORE_RESET_PCLK) begin
              @(posedge clk);
              clk_cycles++;
            end
          end
          begin
            forever begin
              @(posedge pclk);
              pclk_cycles++;
            end
          end
        join_any
        disable fork;
        #(0.2);
        rst_n    = 1'b1;
        core_out = 1'b1;
      end
    join

    $display("reset_x: rst_n low for %0d clk and %0d pclk cycles, presetn for %0d pclk cycles",
             clk_cycles, pclk_cycles, APB_RESET_PCLK);
    repeat (RUN_CLK) @(posedge clk);

    if (failures > 0) begin
      $error("reset_x: FAIL, %0d control outputs unknown after reset", failures);
    end else begin
      $display("reset_x: PASS, control outputs known for %0d clk cycles after reset", RUN_CLK);
    end
    $finish;
  end

endmodule
