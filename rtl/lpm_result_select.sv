// ============================================================================
// lpm_result_select.sv : longest-hit select over the twelve groups
// ============================================================================

module lpm_result_select
  import lpm_pkg::*;
(
  input  logic                           clk,

  // configuration
  input  logic [GROUPS-1:0][5:0]         base,
  input  logic                           clear_done,

  // group results (E9 flops)
  input  logic [GROUPS-1:0]              hit_e9,
  input  logic [GROUPS-1:0]              err_e9,
  input  logic [GROUPS-1:0][LEAF_W-1:0]  leaf_e9,

  // winner, to the leaf SRAMs at E10
  output logic                           read,
  output logic [LEAF_W-1:0]              read_addr,

  // E10 flops
  output logic                           hit_e10,
  output logic                           err_e10,
  output logic [5:0]                     base_e10,
  output logic [LEAF_W-1:0]              leaf_e10
);

  logic [GROUPS-1:0][GROUPS-1:0] beats;
  logic [GROUPS-1:0]             winner;
  logic [5:0]                    winner_base;

  // priority matrix, group i beats group j
  // Only the pairs below the diagonal are stored, each recomputed in every
  // cycle from the base registers, so the order follows a configuration
  // write one cycle later. Ties go to the higher group.
  for (genvar i = 1; i < GROUPS; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_column
      logic at_least;

      always_ff @(posedge clk) begin
        at_least <= (base[i] >= base[j]);
      end

      assign beats[i][j] = at_least;
      assign beats[j][i] = !at_least;
    end
  end

  for (genvar i = 0; i < GROUPS; i++) begin : g_diagonal
    assign beats[i][i] = 1'b0;
  end

  // one-hot winner, a hit beaten by no other
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      winner[i] = hit_e9[i];
      for (int j = 0; j < GROUPS; j++) begin
        if ((j != i) && hit_e9[j] && beats[j][i]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_addr   = '0;
    winner_base = '0;
    for (int i = 0; i < GROUPS; i++) begin
      read_addr   = read_addr   | (leaf_e9[i] & {LEAF_W{winner[i]}});
      winner_base = winner_base | (base[i] & {6{winner[i]}});
    end
  end

  // no leaf read while the leaf SRAMs are being cleared
  assign read = (|hit_e9) && clear_done;

  // the result port reads these only under its lookup valid
  always_ff @(posedge clk) begin
    hit_e10  <= read;
    err_e10  <= (|err_e9) && clear_done;
    base_e10 <= winner_base;
    leaf_e10 <= read_addr;
  end

endmodule
