// ============================================================================
// lpm_top_broadcast.sv : broadcast flops under one partition
// ============================================================================

module lpm_top_broadcast
  import lpm_pkg::*;
#(
  parameter logic [1:0] PART = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slot in the port flops (E1)
  input  logic             valid_e1,
  input  logic [KEY_W-1:0] key_e1,

  // table operation from the setup unit
  input  logic             op_valid,
  input  logic             op_leaf,
  input  logic [1:0]       op_part,
  input  logic [2:0]       op_code,
  input  logic [1:0]       op_grp,
  input  logic [KEY_W-1:0] op_key,
  input  logic [20:0]      op_addr,
  input  logic [2:0]       op_wmask,
  input  logic [191:0]     op_wdata,

  // E2 flops to the partition
  output logic             bc_valid,
  output logic [KEY_W-1:0] bc_key,
  output logic             bc_sel,
  output logic [2:0]       bc_op,
  output logic [1:0]       bc_grp,
  output logic [20:0]      bc_addr,
  output logic [2:0]       bc_wmask,
  output logic [191:0]     bc_wdata
);

  logic select;
  logic operation_clock;

  // leaf operations stay in the top
  assign select = op_valid && !op_leaf && (op_part == PART);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_sel   <= 1'b0;
    end else begin
      bc_valid <= valid_e1;
      bc_sel   <= select;
    end
  end

  // The partition reads the key only under its lookup valid, so the key has
  // no reset.
  always_ff @(posedge clk) begin
    bc_key <= op_valid ? op_key : key_e1;
  end

  // operation fields, loaded only for this partition's operations
  // They have no reset, since the partition reads them only under bc_sel.
  lpm_clock_gate u_operation_gate (
    .clk     (clk),
    .enable  (select),
    .scan_en (scan_en),
    .gclk    (operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    bc_op    <= op_code;
    bc_grp   <= op_grp;
    bc_addr  <= op_addr;
    bc_wmask <= op_wmask;
    bc_wdata <= op_wdata;
  end

endmodule
