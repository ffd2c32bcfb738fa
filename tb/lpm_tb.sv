// ============================================================================
// lpm_tb.sv : self-checking top-level testbench of the engine
// ============================================================================

module lpm_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import lpm_tb_pkg::*;
  import lpm_tb_bench::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  lpm_tb_clocks clocks ();

  wire         clk        = clocks.clk;
  wire         pclk       = clocks.pclk;
  logic        rst_n      = 1'b0;
  logic        presetn    = 1'b0;

  logic        lk_valid   = 1'b0;
  logic [35:0] lk_key     = '0;
  logic [9:0]  lk_tag     = '0;
  wire         rs_valid;
  wire  [9:0]  rs_tag;
  wire         rs_hit;
  wire  [5:0]  rs_length;
  wire  [15:0] rs_nexthop;
  wire         rs_error;

  logic        upd_valid  = 1'b0;
  logic [63:0] upd_data   = '0;
  wire         upd_ready;

  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;

  // scan held off
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [19:0] scan_in    = '0;
  wire  [19:0] scan_out;

  lpm_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .lk_valid   (lk_valid),
    .lk_key     (lk_key),
    .lk_tag     (lk_tag),
    .rs_valid   (rs_valid),
    .rs_tag     (rs_tag),
    .rs_hit     (rs_hit),
    .rs_length  (rs_length),
    .rs_nexthop (rs_nexthop),
    .rs_error   (rs_error),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_ready  (upd_ready),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================
  lpm_bench bench;

  initial begin : main
    bench = new(clocks);
    outputs_to_bench();
    fork
      core_engine();
      apb_engine();
    join_none
    bench.run();
  end

  function automatic void outputs_to_bench();
    if (bench == null) begin
      return;
    end
    bench.rs_valid   = rs_valid;
    bench.rs_tag     = rs_tag;
    bench.rs_hit     = rs_hit;
    bench.rs_length  = rs_length;
    bench.rs_nexthop = rs_nexthop;
    bench.rs_error   = rs_error;
    bench.upd_ready  = upd_ready;
    bench.apb_rdata  = apb_rdata;
    bench.apb_ready  = apb_ready;
    bench.apb_slverr = apb_slverr;
    bench.apb_irq    = apb_irq;
  endfunction

  always @(rs_valid or rs_tag or rs_hit or rs_length or rs_nexthop or rs_error or upd_ready or apb_rdata or apb_ready
           or apb_slverr or apb_irq) begin
    outputs_to_bench();
  end

  // core side: inputs 1 ps after the falling edge of clk, checks a quarter period later
  task automatic core_engine();
    forever begin
      @(negedge clk);
      #0.001;
      rst_n   = bench.rst_n;
      presetn = bench.presetn;
      bench.drive_ports();
      lk_valid  = bench.lk_valid;
      lk_key    = bench.lk_key;
      lk_tag    = bench.lk_tag;
      upd_valid = bench.upd_valid;
      upd_data  = bench.upd_data;
      #(bench.clk_period / 4.0 - 0.001);
      outputs_to_bench();
      bench.sample_ports();
    end
  endtask

  // APB side: inputs 1 ps after the falling edge of pclk
  task automatic apb_engine();
    forever begin
      @(negedge pclk);
      #0.001;
      presetn    = bench.presetn;
      apb_sel    = bench.apb_sel & bench.presetn;
      apb_enable = bench.apb_enable & bench.presetn;
      apb_write  = bench.apb_write;
      apb_addr   = bench.apb_addr;
      apb_wdata  = bench.apb_wdata;
    end
  endtask

endmodule
