// ============================================================================
// lpm_partition.sv : three length groups with their tables
// ============================================================================

module lpm_partition
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // broadcast
  input  logic                       bc_valid,
  input  logic [KEY_W-1:0]           bc_key,
  input  logic                       bc_sel,
  input  logic [2:0]                 bc_op,
  input  logic [1:0]                 bc_grp,
  input  logic [20:0]                bc_addr,
  input  logic [2:0]                 bc_wmask,
  input  logic [191:0]               bc_wdata,
  input  logic                       bc_sh_valid,
  input  logic [1:0]                 bc_sh_grp,
  input  logic [SLOT_W-1:0]          bc_sh_slot,
  input  logic                       bc_sh_err,

  // group results
  output logic [PART_GRP-1:0]        gr_hit,
  output logic [PART_GRP-1:0]        gr_err,
  output logic [PART_GRP*LEAF_W-1:0] gr_leaf,
  output logic [191:0]               gr_rdata,
  output logic                       gr_ecc_valid,
  output logic                       gr_ecc_uncorr,
  output logic                       gr_ecc_class,
  output logic [11:0]                gr_ecc_addr,
  output logic [6:0]                 gr_ecc_syn,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Reset and memory clear
  // ==========================================================================

  logic              reset_n;
  logic              clearing;
  logic [7:0]        clear_count;

  lpm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // index words take the first 128 cycles, filter words all 256
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // E3: port flops
  // ==========================================================================

  logic              valid_e3;
  logic              select_e3;
  logic [KEY_W-1:0]  key_e3;
  logic [2:0]        op_e3;
  logic [1:0]        group_e3;
  logic [20:0]       address_e3;
  logic [2:0]        write_mask_e3;
  logic              clk_wdata;
  logic [191:0]      wdata_e3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_e3  <= 1'b0;
      select_e3 <= 1'b0;
    end else begin
      valid_e3  <= bc_valid;
      select_e3 <= bc_sel;
    end
  end

  always_ff @(posedge clk) begin
    key_e3        <= bc_key;
    op_e3         <= bc_op;
    group_e3      <= bc_grp;
    address_e3    <= bc_addr;
    write_mask_e3 <= bc_wmask;
  end

  lpm_clock_gate u_gate_wdata (
    .clk     (clk),
    .enable  (bc_sel),
    .scan_en (scan_en),
    .gclk    (clk_wdata)
  );

  always_ff @(posedge clk_wdata) begin
    wdata_e3 <= bc_wdata;
  end

  // ==========================================================================
  // E4: table operations decoded
  // ==========================================================================

  // an operation in a lookup slot, or during the clear, is dropped
  logic                operation;
  logic                config_write;
  logic                index_read;
  logic                index_write;
  logic                filter_read;
  logic                filter_write;
  logic [PART_GRP-1:0] group_hot;
  logic [20:0]         index_address;
  logic [191:0]        index_wdata;

  assign operation    = select_e3 && !valid_e3 && !clearing;
  assign config_write = operation && (op_e3 == OP_CFG_WRITE);
  assign index_read   = operation && (op_e3 == OP_IDX_READ);
  assign index_write  = operation && (op_e3 == OP_IDX_WRITE);
  assign filter_read  = operation && (op_e3 == OP_FLT_READ);
  assign filter_write = operation && (op_e3 == OP_FLT_WRITE);

  always_comb begin
    group_hot = '0;
    for (int g = 0; g < PART_GRP; g++) begin
      group_hot[g] = group_e3 == 2'(g);
    end
  end

  assign index_address = clearing ? {3{clear_count[6:0]}} : address_e3;
  assign index_wdata   = clearing ? '0 : wdata_e3;

  // operation flags
  logic [PART_GRP-1:0]   index_pick_e4;
  logic                  index_read_e4;
  logic                  filter_read_e4;
  logic                  filter_write_e4;
  logic                  index_read_e5;
  logic                  filter_read_e5;
  logic                  filter_write_e5;
  logic                  index_read_e6;
  logic [2*PART_GRP-1:0] filter_pick_e6;
  logic                  filter_read_e6;
  logic                  read_e7;

  assign index_read_e4  = |index_pick_e4;
  assign filter_read_e6 = |filter_pick_e6;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      index_pick_e4   <= '0;
      filter_read_e4  <= 1'b0;
      filter_write_e4 <= 1'b0;
      index_read_e5   <= 1'b0;
      filter_read_e5  <= 1'b0;
      filter_write_e5 <= 1'b0;
      index_read_e6   <= 1'b0;
      read_e7         <= 1'b0;
    end else begin
      index_pick_e4   <= {PART_GRP{index_read}} & group_hot;
      filter_read_e4  <= filter_read;
      filter_write_e4 <= filter_write;
      index_read_e5   <= index_read_e4;
      filter_read_e5  <= filter_read_e4;
      filter_write_e5 <= filter_write_e4;
      index_read_e6   <= index_read_e5;
      read_e7         <= index_read_e6 || filter_read_e6;
    end
  end

  // filter operation address
  logic [1:0]        filter_group_e4;
  logic [8:0]        filter_address_e4;
  logic [1:0]        filter_group_e5;
  logic [8:0]        filter_address_e5;

  always_ff @(posedge clk) begin
    filter_group_e4   <= group_e3;
    filter_address_e4 <= address_e3[8:0];
    filter_group_e5   <= filter_group_e4;
    filter_address_e5 <= filter_address_e4;
  end

  // ==========================================================================
  // Operation data
  // ==========================================================================

  // filter write data travels to E6, and raw read data to E8
  logic              clk_data_e4;
  logic              clk_data_e5;
  logic              clk_data_e6;
  logic              clk_data_e7;
  logic              clk_rdata;
  logic [127:0]      write_data_e4;
  logic [191:0]      data_e5;
  logic [191:0]      data_e6;
  logic [191:0]      data_e7;
  logic [191:0]      index_raw;
  logic [127:0]      filter_raw;
  logic [127:0]      filter_wdata;

  lpm_clock_gate u_gate_data_e4 (
    .clk     (clk),
    .enable  (filter_write),
    .scan_en (scan_en),
    .gclk    (clk_data_e4)
  );

  lpm_clock_gate u_gate_data_e5 (
    .clk     (clk),
    .enable  (index_read_e4 || filter_write_e4),
    .scan_en (scan_en),
    .gclk    (clk_data_e5)
  );

  lpm_clock_gate u_gate_data_e6 (
    .clk     (clk),
    .enable  (index_read_e5),
    .scan_en (scan_en),
    .gclk    (clk_data_e6)
  );

  lpm_clock_gate u_gate_data_e7 (
    .clk     (clk),
    .enable  (index_read_e6 || filter_read_e6),
    .scan_en (scan_en),
    .gclk    (clk_data_e7)
  );

  lpm_clock_gate u_gate_rdata (
    .clk     (clk),
    .enable  (read_e7),
    .scan_en (scan_en),
    .gclk    (clk_rdata)
  );

  always_ff @(posedge clk_data_e4) begin
    write_data_e4 <= wdata_e3[127:0];
  end

  always_ff @(posedge clk_data_e5) begin
    data_e5[191:128] <= index_raw[191:128];
    data_e5[127:0]   <= index_read_e4 ? index_raw[127:0] : write_data_e4;
  end

  always_ff @(posedge clk_data_e6) begin
    data_e6 <= data_e5;
  end

  always_ff @(posedge clk_data_e7) begin
    data_e7[191:128] <= index_read_e6 ? data_e6[191:128] : '0;
    data_e7[127:0]   <= index_read_e6 ? data_e6[127:0] : filter_raw;
  end

  always_ff @(posedge clk_rdata) begin
    gr_rdata <= data_e7;
  end

  assign filter_wdata = clearing ? '0 : data_e5[127:0];

  // ==========================================================================
  // Shadow slot and key pipeline
  // ==========================================================================

  logic              shadow_valid_e5;
  logic [1:0]        shadow_group_e5;
  logic [SLOT_W-1:0] shadow_slot_e5;
  logic              shadow_error_e5;
  logic [KEY_W-1:0]  key_e4;
  logic [KEY_W-1:0]  key_e5;
  logic [KEY_W-1:0]  key_e6;
  logic [KEY_W-1:0]  key_e7;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_valid_e5 <= 1'b0;
    end else begin
      shadow_valid_e5 <= bc_sh_valid;
    end
  end

  always_ff @(posedge clk) begin
    shadow_group_e5 <= bc_sh_grp;
    shadow_slot_e5  <= bc_sh_slot;
    shadow_error_e5 <= bc_sh_err;
    key_e4          <= key_e3;
    key_e5          <= key_e4;
    key_e6          <= key_e5;
    key_e7          <= key_e6;
  end

  // ==========================================================================
  // Groups
  // ==========================================================================

  logic [191:0]               index_rdata [PART_GRP];
  logic [127:0]               filter_rdata [2*PART_GRP];
  logic [2*PART_GRP-1:0]      filter_pick;
  logic [2*PART_GRP-1:0]      event_uncorr;
  logic [2*PART_GRP-1:0]      event_corrected;
  logic [11:0]                event_address [2*PART_GRP];
  logic [6:0]                 event_syndrome [2*PART_GRP];
  logic [PART_GRP-1:0]        hit;
  logic [PART_GRP-1:0]        error;
  logic [PART_GRP*LEAF_W-1:0] leaf;

  for (genvar g = 0; g < PART_GRP; g++) begin : g_group

    logic [2:0]        index_write_group;
    logic [1:0]        filter_read_group;
    logic [1:0]        filter_write_group;
    logic              index_event;
    logic              index_event_uncorr;
    logic [1:0]        index_event_table;
    logic [6:0]        index_event_word;
    logic              filter_event;
    logic              filter_event_uncorr;
    logic [8:0]        filter_event_word;

    assign index_write_group = {3{clearing && !clear_count[7]}}
                             | ({3{index_write && group_hot[g]}} & write_mask_e3);

    for (genvar m = 0; m < 2; m++) begin : g_memory

      logic filter_target;

      assign filter_target         = (filter_group_e5 == 2'(g)) && (filter_address_e5[8] == 1'(m));
      assign filter_pick[2*g+m]    = filter_read_e5 && filter_target;
      assign filter_read_group[m]  = filter_pick[2*g+m];
      assign filter_write_group[m] = clearing || (filter_write_e5 && filter_target);

    end

    lpm_group u_group (
      .clk                   (clk),
      .rst_n                 (reset_n),
      .scan_en               (scan_en),
      .lookup_e3             (valid_e3),
      .key_e3                (key_e3),
      .config_write_e3       (config_write && group_hot[g]),
      .config_data_e3        (wdata_e3[116:0]),
      .index_read_e3         (index_read && group_hot[g]),
      .index_write_e3        (index_write_group),
      .index_address_e3      (index_address),
      .index_wdata_e3        (index_wdata),
      .shadow_use_e5         (shadow_valid_e5 && (shadow_group_e5 == 2'(g))),
      .shadow_slot_e5        (shadow_slot_e5),
      .shadow_error_e5       (shadow_error_e5),
      .filter_read_e5        (filter_read_group),
      .filter_write_e5       (filter_write_group),
      .filter_address_e5     (clearing ? clear_count : filter_address_e5[7:0]),
      .filter_wdata_e5       (filter_wdata),
      .key_e7                (key_e7),
      .index_rdata           (index_rdata[g]),
      .filter_rdata0         (filter_rdata[2*g]),
      .filter_rdata1         (filter_rdata[2*g+1]),
      .hit                   (hit[g]),
      .leaf                  (leaf[LEAF_W*g +: LEAF_W]),
      .error                 (error[g]),
      .index_event           (index_event),
      .index_event_uncorr    (index_event_uncorr),
      .index_event_table     (index_event_table),
      .index_event_word      (index_event_word),
      .index_event_syndrome  (event_syndrome[2*g]),
      .filter_event          (filter_event),
      .filter_event_uncorr   (filter_event_uncorr),
      .filter_event_word     (filter_event_word),
      .filter_event_syndrome (event_syndrome[2*g+1])
    );

    // candidates in priority order: index words, then the filter entry
    assign event_uncorr[2*g]      = index_event && index_event_uncorr;
    assign event_corrected[2*g]   = index_event && !index_event_uncorr;
    assign event_address[2*g]     = {2'(g), index_event_table, 1'b0, index_event_word};
    assign event_uncorr[2*g+1]    = filter_event && filter_event_uncorr;
    assign event_corrected[2*g+1] = filter_event && !filter_event_uncorr;
    assign event_address[2*g+1]   = {2'(g), 1'b0, filter_event_word};

  end

  // raw data of the operation's group
  always_comb begin
    index_raw  = '0;
    filter_raw = '0;
    for (int g = 0; g < PART_GRP; g++) begin
      index_raw = index_raw | ({192{index_pick_e4[g]}} & index_rdata[g]);
    end
    for (int k = 0; k < 2*PART_GRP; k++) begin
      filter_raw = filter_raw | ({128{filter_pick_e6[k]}} & filter_rdata[k]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      filter_pick_e6 <= '0;
    end else begin
      filter_pick_e6 <= filter_pick;
    end
  end

  // ==========================================================================
  // E8: ECC event select and result flops
  // ==========================================================================

  // first uncorrectable event, else first corrected event
  logic                  event_any_uncorr;
  logic [2*PART_GRP-1:0] event_candidates;
  logic [2*PART_GRP-1:0] event_grant;
  logic [11:0]           selected_address;
  logic [6:0]            selected_syndrome;
  logic                  selected_filter;

  assign event_any_uncorr = |event_uncorr;
  assign event_candidates = event_any_uncorr ? event_uncorr : event_corrected;
  assign event_grant      = event_candidates & ~(event_candidates - 1'b1);

  always_comb begin
    selected_address  = '0;
    selected_syndrome = '0;
    selected_filter   = 1'b0;
    for (int k = 0; k < 2*PART_GRP; k++) begin
      selected_address  = selected_address  | ({12{event_grant[k]}} & event_address[k]);
      selected_syndrome = selected_syndrome | ({7{event_grant[k]}} & event_syndrome[k]);
      selected_filter   = selected_filter   | (event_grant[k] && (k % 2 == 1));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gr_hit        <= '0;
      gr_err        <= '0;
      gr_ecc_valid  <= 1'b0;
      gr_ecc_uncorr <= 1'b0;
      gr_ecc_class  <= 1'b0;
    end else begin
      gr_hit        <= hit;
      gr_err        <= error;
      gr_ecc_valid  <= |event_candidates;
      gr_ecc_uncorr <= event_any_uncorr;
      gr_ecc_class  <= selected_filter;
    end
  end

  always_ff @(posedge clk) begin
    gr_leaf     <= leaf;
    gr_ecc_addr <= selected_address;
    gr_ecc_syn  <= selected_syndrome;
  end

endmodule
