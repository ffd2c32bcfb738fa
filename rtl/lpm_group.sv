// ============================================================================
// lpm_group.sv : one length group, index to leaf address
// ============================================================================

module lpm_group
  import lpm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // E3 stage
  input  logic               lookup_e3,
  input  logic [KEY_W-1:0]   key_e3,
  input  logic               config_write_e3,
  input  logic [116:0]       config_data_e3,
  input  logic               index_read_e3,
  input  logic [2:0]         index_write_e3,
  input  logic [20:0]        index_address_e3,
  input  logic [191:0]       index_wdata_e3,

  // E5 stage
  input  logic               shadow_use_e5,
  input  logic [SLOT_W-1:0]  shadow_slot_e5,
  input  logic               shadow_error_e5,
  input  logic [1:0]         filter_read_e5,
  input  logic [1:0]         filter_write_e5,
  input  logic [7:0]         filter_address_e5,
  input  logic [127:0]       filter_wdata_e5,

  // E7 stage
  input  logic [KEY_W-1:0]   key_e7,

  // raw read data
  output logic [191:0]       index_rdata,
  output logic [127:0]       filter_rdata0,
  output logic [127:0]       filter_rdata1,

  // results for the E8 flops
  output logic               hit,
  output logic [LEAF_W-1:0]  leaf,
  output logic               error,
  output logic               index_event,
  output logic               index_event_uncorr,
  output logic [1:0]         index_event_table,
  output logic [6:0]         index_event_word,
  output logic [6:0]         index_event_syndrome,
  output logic               filter_event,
  output logic               filter_event_uncorr,
  output logic [8:0]         filter_event_word,
  output logic [6:0]         filter_event_syndrome
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic              clk_config;
  logic              enable;
  logic [1:0]        stride_minus_one;
  logic [5:0]        base;
  logic [KEY_W-1:0]  seed [3];

  // The gate also opens during reset, so that a two-state simulator, which
  // sees the asynchronous reset only as an edge, clears these flops too.
  lpm_clock_gate u_gate_config (
    .clk     (clk),
    .enable  (config_write_e3 || !rst_n),
    .scan_en (scan_en),
    .gclk    (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      enable           <= 1'b0;
      stride_minus_one <= '0;
      base             <= '0;
      seed[0]          <= '0;
      seed[1]          <= '0;
      seed[2]          <= '0;
    end else begin
      enable           <= config_data_e3[0];
      stride_minus_one <= config_data_e3[2:1];
      base             <= config_data_e3[8:3];
      seed[0]          <= config_data_e3[44:9];
      seed[1]          <= config_data_e3[80:45];
      seed[2]          <= config_data_e3[116:81];
    end
  end

  // ==========================================================================
  // E4: hashes and index address
  // ==========================================================================

  logic              look_e3;
  logic [KEY_W-1:0]  masked_key;
  logic [8:0]        hash [3];
  logic [2:0]        index_ce;
  logic [6:0]        index_address [3];
  logic [2:0]        position;

  assign look_e3    = lookup_e3 && enable;
  assign masked_key = key_e3 & key_mask(base);
  assign position   = leaf_position(key_e3, base, stride_minus_one);

  for (genvar t = 0; t < 3; t++) begin : g_index

    lpm_hash u_hash (
      .key  (masked_key),
      .seed (seed[t]),
      .hash (hash[t])
    );

    assign index_ce[t]      = look_e3 || index_read_e3 || index_write_e3[t];
    assign index_address[t] = look_e3 ? hash[t][6:0] : index_address_e3[7*t +: 7];

    lpm_sram_index u_index (
      .clk   (clk),
      .ce    (index_ce[t]),
      .we    (index_write_e3[t]),
      .addr  (index_address[t]),
      .wdata (index_wdata_e3[64*t +: 64]),
      .rdata (index_rdata[64*t +: 64])
    );

  end

  // lookup flags
  logic              look_e4;
  logic              look_e5;
  logic              look_e6;
  logic              look_e7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_e4 <= 1'b0;
      look_e5 <= 1'b0;
      look_e6 <= 1'b0;
      look_e7 <= 1'b0;
    end else begin
      look_e4 <= look_e3;
      look_e5 <= look_e4;
      look_e6 <= look_e5;
      look_e7 <= look_e6;
    end
  end

  // E4 flops
  logic              clk_e4;
  logic [1:0]        lane_e4;
  logic [6:0]        word_e4 [3];
  logic [5:0]        base_e4;
  logic [2:0]        position_e4;

  lpm_clock_gate u_gate_e4 (
    .clk     (clk),
    .enable  (look_e3),
    .scan_en (scan_en),
    .gclk    (clk_e4)
  );

  always_ff @(posedge clk_e4) begin
    lane_e4     <= hash[0][8:7];
    word_e4[0]  <= hash[0][6:0];
    word_e4[1]  <= hash[1][6:0];
    word_e4[2]  <= hash[2][6:0];
    base_e4     <= base;
    position_e4 <= position;
  end

  // ==========================================================================
  // E5: index words corrected
  // ==========================================================================

  logic [56:0]       index_data [3];
  logic [6:0]        index_syndrome [3];
  logic [2:0]        index_corrected;
  logic [2:0]        index_uncorr;

  for (genvar t = 0; t < 3; t++) begin : g_index_check
    lpm_secded_dec #(
      .K (57),
      .R (6)
    ) u_check (
      .code          (index_rdata[64*t +: 64]),
      .data          (index_data[t]),
      .syndrome      (index_syndrome[t]),
      .corrected     (index_corrected[t]),
      .uncorrectable (index_uncorr[t])
    );
  end

  // E5 flops: slot fields of the four cells of each word
  logic              clk_e5;
  logic [39:0]       slots_e5 [3];
  logic [6:0]        syndrome_e5 [3];
  logic [2:0]        corrected_e5;
  logic [2:0]        uncorr_e5;
  logic [1:0]        lane_e5;
  logic [6:0]        word_e5 [3];
  logic [5:0]        base_e5;
  logic [2:0]        position_e5;

  lpm_clock_gate u_gate_e5 (
    .clk     (clk),
    .enable  (look_e4),
    .scan_en (scan_en),
    .gclk    (clk_e5)
  );

  always_ff @(posedge clk_e5) begin
    for (int t = 0; t < 3; t++) begin
      for (int lane = 0; lane < 4; lane++) begin
        slots_e5[t][10*lane +: 10] <= index_data[t][14*lane+4 +: 10];
      end
      syndrome_e5[t] <= index_syndrome[t];
      word_e5[t]     <= word_e4[t];
    end
    corrected_e5 <= index_corrected;
    uncorr_e5    <= index_uncorr;
    lane_e5      <= lane_e4;
    base_e5      <= base_e4;
    position_e5  <= position_e4;
  end

  // ==========================================================================
  // E6: filter slot and filter address
  // ==========================================================================

  logic [SLOT_W-1:0] index_slot;
  logic [SLOT_W-1:0] slot;
  logic [1:0]        filter_ce;
  logic [7:0]        filter_address;
  logic [3:0]        half_select;

  assign index_slot = slots_e5[0][10*lane_e5 +: 10]
                    ^ slots_e5[1][10*lane_e5 +: 10]
                    ^ slots_e5[2][10*lane_e5 +: 10];

  assign slot           = shadow_use_e5 ? shadow_slot_e5 : index_slot;
  assign filter_address = look_e5 ? slot[8:1] : filter_address_e5;

  // one-hot {memory, half} for the E7 select
  always_comb begin
    half_select = '0;
    half_select[{slot[9], slot[0]}] = 1'b1;
  end

  for (genvar m = 0; m < 2; m++) begin : g_filter

    assign filter_ce[m] = (look_e5 && (slot[9] == 1'(m)))
                       || filter_read_e5[m]
                       || filter_write_e5[m];

  end

  lpm_sram_filter u_filter0 (
    .clk   (clk),
    .ce    (filter_ce[0]),
    .we    (filter_write_e5[0]),
    .addr  (filter_address),
    .wdata (filter_wdata_e5),
    .rdata (filter_rdata0)
  );

  lpm_sram_filter u_filter1 (
    .clk   (clk),
    .ce    (filter_ce[1]),
    .we    (filter_write_e5[1]),
    .addr  (filter_address),
    .wdata (filter_wdata_e5),
    .rdata (filter_rdata1)
  );

  // index event: first uncorrectable word, else first corrected word
  logic              pick_uncorr;
  logic [2:0]        pick_candidates;
  logic [2:0]        pick;
  logic [1:0]        pick_table;
  logic [6:0]        pick_word;
  logic [6:0]        pick_syndrome;

  assign pick_uncorr     = |uncorr_e5;
  assign pick_candidates = pick_uncorr ? uncorr_e5 : corrected_e5;
  assign pick            = pick_candidates & ~(pick_candidates - 3'd1);
  assign pick_table      = {pick[2], pick[1]};

  always_comb begin
    pick_word     = '0;
    pick_syndrome = '0;
    for (int t = 0; t < 3; t++) begin
      pick_word     = pick_word     | ({7{pick[t]}} & word_e5[t]);
      pick_syndrome = pick_syndrome | ({7{pick[t]}} & syndrome_e5[t]);
    end
  end

  // E6 flops
  logic              clk_e6;
  logic [8:0]        filter_word_e6;
  logic [3:0]        half_select_e6;
  logic              error_e6;
  logic              event_e6;
  logic              event_uncorr_e6;
  logic [1:0]        event_table_e6;
  logic [6:0]        event_word_e6;
  logic [6:0]        event_syndrome_e6;
  logic [5:0]        base_e6;
  logic [2:0]        position_e6;

  lpm_clock_gate u_gate_e6 (
    .clk     (clk),
    .enable  (look_e5),
    .scan_en (scan_en),
    .gclk    (clk_e6)
  );

  always_ff @(posedge clk_e6) begin
    filter_word_e6    <= slot[9:1];
    half_select_e6    <= half_select;
    error_e6          <= pick_uncorr || (shadow_use_e5 && shadow_error_e5);
    event_e6          <= |pick_candidates;
    event_uncorr_e6   <= pick_uncorr;
    event_table_e6    <= pick_table;
    event_word_e6     <= pick_word;
    event_syndrome_e6 <= pick_syndrome;
    base_e6           <= base_e5;
    position_e6       <= position_e5;
  end

  // ==========================================================================
  // E7: filter entry selected and corrected
  // ==========================================================================

  logic [63:0]       entry_code;
  logic [56:0]       entry_data;
  logic [6:0]        entry_syndrome;
  logic              entry_corrected;
  logic              entry_uncorr;

  assign entry_code = ({64{half_select_e6[0]}} & filter_rdata0[63:0])
                    | ({64{half_select_e6[1]}} & filter_rdata0[127:64])
                    | ({64{half_select_e6[2]}} & filter_rdata1[63:0])
                    | ({64{half_select_e6[3]}} & filter_rdata1[127:64]);

  lpm_secded_dec #(
    .K (57),
    .R (6)
  ) u_entry_check (
    .code          (entry_code),
    .data          (entry_data),
    .syndrome      (entry_syndrome),
    .corrected     (entry_corrected),
    .uncorrectable (entry_uncorr)
  );

  // E7 flops
  logic              clk_e7;
  logic [56:0]       entry_e7;
  logic [6:0]        entry_syndrome_e7;
  logic              entry_corrected_e7;
  logic              entry_uncorr_e7;
  logic [8:0]        entry_word_e7;
  logic              error_e7;
  logic              event_e7;
  logic              event_uncorr_e7;
  logic [1:0]        event_table_e7;
  logic [6:0]        event_word_e7;
  logic [6:0]        event_syndrome_e7;
  logic [5:0]        base_e7;
  logic [2:0]        position_e7;

  lpm_clock_gate u_gate_e7 (
    .clk     (clk),
    .enable  (look_e6),
    .scan_en (scan_en),
    .gclk    (clk_e7)
  );

  always_ff @(posedge clk_e7) begin
    entry_e7           <= entry_data;
    entry_syndrome_e7  <= entry_syndrome;
    entry_corrected_e7 <= entry_corrected;
    entry_uncorr_e7    <= entry_uncorr;
    entry_word_e7      <= filter_word_e6;
    error_e7           <= error_e6;
    event_e7           <= event_e6;
    event_uncorr_e7    <= event_uncorr_e6;
    event_table_e7     <= event_table_e6;
    event_word_e7      <= event_word_e6;
    event_syndrome_e7  <= event_syndrome_e6;
    base_e7            <= base_e6;
    position_e7        <= position_e6;
  end

  // ==========================================================================
  // E8: compare, bitmap test and leaf address
  // ==========================================================================

  logic [KEY_W-1:0]  entry_key;
  logic [7:0]        bitmap;
  logic [LEAF_W-1:0] pointer;
  logic              key_match;
  logic              present;
  logic              single_leaf;
  logic [6:0]        below;
  logic [2:0]        below_count;
  logic [LEAF_W-1:0] counted_leaf;

  assign entry_key = entry_e7[56:21];
  assign bitmap    = entry_e7[20:13];
  assign pointer   = entry_e7[12:0];

  // the single-leaf flag lies outside the mask, so it is never compared
  assign key_match   = ((entry_key ^ key_e7) & key_mask(base_e7)) == '0;
  assign present     = bitmap[position_e7];
  assign single_leaf = single_flag(entry_key, base_e7);
  assign below       = bitmap[6:0] & ((7'd1 << position_e7) - 7'd1);

  // popcount below the position; with stride 1 the position is 0, so the
  // single-leaf flag needs no stride qualifier
  always_comb begin
    below_count = '0;
    for (int i = 0; i < 7; i++) begin
      below_count = below_count + {2'b00, below[i]};
    end
  end

  // the flag select runs beside the popcount and the add
  assign counted_leaf = pointer + {10'd0, below_count};
  assign hit          = look_e7 && key_match && present;
  assign leaf         = !hit ? '0 : single_leaf ? pointer : counted_leaf;
  assign error        = look_e7 && (error_e7 || entry_uncorr_e7);

  // ECC events of this lookup
  assign index_event           = look_e7 && event_e7;
  assign index_event_uncorr    = event_uncorr_e7;
  assign index_event_table     = event_table_e7;
  assign index_event_word      = event_word_e7;
  assign index_event_syndrome  = event_syndrome_e7;
  assign filter_event          = look_e7 && (entry_corrected_e7 || entry_uncorr_e7);
  assign filter_event_uncorr   = entry_uncorr_e7;
  assign filter_event_word     = entry_word_e7;
  assign filter_event_syndrome = entry_syndrome_e7;

endmodule
