// ============================================================================
// lpm_top_operation.sv : table read tracking and leaf write delay
// ============================================================================

module lpm_top_operation
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // table operation from the setup unit, taken at E2
  input  logic                    op_valid,
  input  logic                    op_leaf,
  input  logic [1:0]              op_part,
  input  logic [2:0]              op_code,
  input  logic [LEAF_W-1:0]       op_leaf_addr,
  input  logic [38:0]             op_leaf_code,

  // raw read data of every partition (E8 flops)
  input  logic [PARTS-1:0][191:0] gr_rdata,

  // read data of the operation's partition (E9)
  output logic                    rd_valid,
  output logic [191:0]            rd_data,
  output logic [1:0]              rd_part,

  // leaf write in its slot's E9 stage, written at E10
  output logic                    leaf_write,
  output logic [LEAF_W-1:0]       leaf_addr,
  output logic [38:0]             leaf_code
);

  logic                      read_op;
  logic [8:2]                read_line;
  logic [8:2][1:0]           part_line;
  logic                      read_clock;

  logic                      leaf_op;
  logic [9:2]                leaf_line;
  logic [LEAF_W-1:0]         leaf_addr_e2;
  logic [38:0]               leaf_code_e2;
  logic [9:3][LEAF_W-1:0]    leaf_addr_line;
  logic [9:3][38:0]          leaf_code_line;
  logic                      leaf_clock;

  // ==========================================================================
  // Table reads
  // ==========================================================================

  // partition of each read from E2 to E8
  assign read_op = op_valid && !op_leaf &&
                   ((op_code == OP_IDX_READ) || (op_code == OP_FLT_READ));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
    end else begin
      read_line <= {read_line[7:2], read_op};
    end
  end

  always_ff @(posedge clk) begin
    part_line <= {part_line[7:2], op_part};
  end

  // E9 read data of the tracked partition
  lpm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_line[8]),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rd_data <= gr_rdata[part_line[8]];
    rd_part <= part_line[8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_line[8];
    end
  end

  // ==========================================================================
  // Leaf writes
  // ==========================================================================

  // A leaf write is carried to E9 and written at E10, the stage that its
  // idle slot leaves free.
  assign leaf_op = op_valid && op_leaf;

  lpm_clock_gate u_leaf_gate (
    .clk     (clk),
    .enable  (leaf_op),
    .scan_en (scan_en),
    .gclk    (leaf_clock)
  );

  always_ff @(posedge leaf_clock) begin
    leaf_addr_e2 <= op_leaf_addr;
    leaf_code_e2 <= op_leaf_code;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_line <= '0;
    end else begin
      leaf_line <= {leaf_line[8:2], leaf_op};
    end
  end

  // address and code are read only under the leaf write flag
  always_ff @(posedge clk) begin
    leaf_addr_line <= {leaf_addr_line[8:3], leaf_addr_e2};
    leaf_code_line <= {leaf_code_line[8:3], leaf_code_e2};
  end

  assign leaf_write = leaf_line[9];
  assign leaf_addr  = leaf_addr_line[9];
  assign leaf_code  = leaf_code_line[9];

endmodule
