// ============================================================================
// lpm_pkg.sv : shared widths and key functions
// ============================================================================

package lpm_pkg;

  localparam int KEY_W    = 36;
  localparam int SLOT_W   = 10;
  localparam int DEG_W    = 4;
  localparam int LEAF_W   = 13;
  localparam int GROUPS   = 12;
  localparam int PARTS    = 4;
  localparam int PART_GRP = 3;

  // table operations on the broadcast bus
  localparam logic [2:0] OP_NOP       = 3'd0;
  localparam logic [2:0] OP_IDX_READ  = 3'd1;
  localparam logic [2:0] OP_IDX_WRITE = 3'd2;
  localparam logic [2:0] OP_FLT_READ  = 3'd3;
  localparam logic [2:0] OP_FLT_WRITE = 3'd4;
  localparam logic [2:0] OP_CFG_WRITE = 3'd5;

  // compare mask: VRF and the first base address bits
  function automatic logic [KEY_W-1:0] key_mask(input logic [5:0] base);
    logic [KEY_W-1:0] mask;
    mask = '0;
    mask[35:32] = 4'hF;
    for (int i = 0; i < 32; i++) begin
      if (i >= 32 - int'(base)) begin
        mask[i] = 1'b1;
      end
    end
    return mask;
  endfunction

  // leaf position: the s-1 address bits below the base
  function automatic logic [2:0] leaf_position(input logic [KEY_W-1:0] key,
                                               input logic [5:0] base,
                                               input logic [1:0] stride_m1);
    logic [34:0] shifted;
    logic [2:0]  pos;
    shifted = {key[31:0], 3'b000} >> (6'd32 - base);
    pos = shifted[2:0];
    case (stride_m1)
      2'd0:    pos = 3'd0;
      2'd1:    pos = {2'b00, shifted[2]};
      2'd2:    pos = {1'b0, shifted[2:1]};
      default: pos = shifted[2:0];
    endcase
    return pos;
  endfunction

  // single-leaf flag: key bit 31-base
  function automatic logic single_flag(input logic [KEY_W-1:0] key,
                                       input logic [5:0] base);
    logic [32:0] shifted;
    shifted = {key[31:0], 1'b0} >> (6'd32 - base);
    return shifted[0];
  endfunction

  function automatic logic [KEY_W-1:0] rotl(input logic [KEY_W-1:0] v,
                                            input int n);
    return (v << n) | (v >> (KEY_W - n));
  endfunction

endpackage
