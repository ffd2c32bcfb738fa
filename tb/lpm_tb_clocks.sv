// ============================================================================
// lpm_tb_clocks.sv : core and APB clocks of the testbench
// ============================================================================

interface lpm_tb_clocks;

  timeunit      1ns;
  timeprecision 1ps;

  real  clk_period  = 0.943;
  real  pclk_period = 10.0;
  logic clk         = 1'b0;
  logic pclk        = 1'b0;

  initial begin : core_clock
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period = value;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts out of phase with clk, and its period is no multiple of clk's
  initial begin : apb_clock
    #(3.1713);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

endinterface
