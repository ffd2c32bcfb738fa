// ============================================================================
// tb_pkg.sv : state shared by the top testbench and its models
// ============================================================================

package tb_pkg;

  // clk falling edges
  int unsigned cycle;

  // partition model: entries per group, with an ECC event of 0 none,
  // 1 corrected or 2 uncorrectable
  localparam int ENTRIES = 8;
  bit          entry_valid [12][ENTRIES];
  bit [35:0]   entry_key   [12][ENTRIES];
  bit [12:0]   entry_leaf  [12][ENTRIES];
  bit          entry_err   [12][ENTRIES];
  bit [1:0]    entry_ecc   [12][ENTRIES];
  bit [5:0]    model_base  [12];

  // enable of each group as its partition holds it, written by the setup
  // model's acknowledge of a GROUP_CTRL push
  bit          part_enable [12];

  // partition model logs
  int          part_ops    [4];
  int          part_ops_in_lookup;

  // setup model: table operations to issue
  typedef struct {
    bit        leaf;
    bit [1:0]  part;
    bit [2:0]  code;
    bit [1:0]  grp;
    bit [35:0] key;
    bit [20:0] addr;
    bit [191:0] wdata;
  } op_t;
  op_t         op_queue[$];
  typedef struct {
    int unsigned slot;
    bit [12:0]   addr;
    bit [38:0]   code;
  } leaf_write_t;
  leaf_write_t leaf_log[$];
  typedef struct {
    int unsigned issue;
    bit [1:0]    part;
    bit [20:0]   addr;
    bit [2:0]    code;
  } read_t;
  read_t       read_issued[$];
  int          read_errors;
  int          reads_done;

  // setup model: configuration handshake
  int          cfg_delay = 3;
  int          cfg_requests;
  int          cfg_acks;
  int          cfg_nacks;
  bit [3:0]    cfg_last_grp;
  bit [2:0]    cfg_last_word;
  bit [31:0]   cfg_last_data;

  // setup model: status and event requests
  bit          status_busy;
  bit          status_rebuilding;
  bit [3:0]    status_rebuild_grp;
  bit [1:0]    status_last_result;
  bit [10:0]   status_entries [12];
  int          req_fence;
  int          req_insert;
  int          req_reject;
  int          req_rebuild_start;
  int          req_rebuild_abandon;
  bit          req_rebuild_done;
  bit [31:0]   req_rebuild_cycles;
  bit          req_seed_we;
  bit [3:0]    req_seed_grp;
  bit [2:0][35:0] req_seed_new;
  bit          req_ecc;
  bit          req_ecc_uncorr;
  bit [1:0]    req_ecc_class;
  bit [11:0]   req_ecc_addr;
  bit [6:0]    req_ecc_syn;
  bit          req_inject_done;
  bit          seen_inject_armed;
  bit [1:0]    seen_inject_class;
  bit          seen_inject_double;

  // ==========================================================================
  // Reference encoder and mask
  // ==========================================================================
  function automatic bit [38:0] leaf_encode(input bit [31:0] data);
    bit [5:0] check;
    int       pos;
    int       i;
    check = '0;
    i = 0;
    for (pos = 1; i < 32; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        for (int j = 0; j < 6; j++) begin
          if (pos[j]) check[j] ^= data[i];
        end
        i++;
      end
    end
    return {^{check, data}, check, data};
  endfunction

  function automatic bit [35:0] mask_of(input bit [5:0] base);
    bit [35:0] m;
    m = '0;
    m[35:32] = 4'hF;
    for (int b = 0; b < 32; b++) begin
      if (b >= 32 - int'(base)) m[b] = 1'b1;
    end
    return m;
  endfunction

endpackage
