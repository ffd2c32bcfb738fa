// ============================================================================
// scan_shift_tb.sv : random pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // SCAN_TOP selects the top, whose chains 0 to 15 run through the
  // partitions, four each; otherwise the partition stands alone.
`ifdef SCAN_TOP
  localparam int CHAINS      = 20;
`else
  localparam int CHAINS      = 4;
`endif
  localparam int PART_CHAINS = 4;
  localparam int MARGIN      = 64;
  localparam int PERIOD_NS   = 10;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Scan enable and test mode are held high and both resets released. The
  // data inputs stay open, so they read as unknown.
`ifdef SCAN_TOP
  lpm_top dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .pclk      (clock),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lpm_partition dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];

  // Rows of a chain file read "chain clock length first / last"; the
  // heading and anything else fail the scan and are passed by. A file read
  // with copies > 1 describes one partition, and its chain k is chain
  // k + PART_CHAINS * n in copy n.
  function automatic void read_chains(string file, int copies);
    int    handle;
    int    chain;
    int    count;
    string clock_name;
    string line;

    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open the chain file %s", file);
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %s %d", chain, clock_name, count) != 3) begin
        continue;
      end
      for (int copy = 0; copy < copies; copy++) begin
        if (chain + PART_CHAINS * copy >= CHAINS) begin
          $fatal(1, "scan_shift: %s names chain %0d, beyond %0d chains", file, chain, CHAINS);
        end
        length[chain + PART_CHAINS * copy] = count;
      end
    end
    $fclose(handle);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // stimulus[t] is on scan_in at clock edge t; response[t] is scan_out just
  // before it. A chain of n elements hands bit t to scan_out at edge t + n,
  // inverted when n is odd, since every element passes its QN on.
  logic [CHAINS-1:0] stimulus [$];
  logic [CHAINS-1:0] response [$];

  // The shift count at which the chain's last MARGIN bits match, or -1;
  // flipped looks for the pattern inverted against the count's parity.
  function automatic int arrival(int chain, int total, bit flipped);
    for (int shifts = 1; shifts <= total - MARGIN; shifts++) begin
      bit matched = 1'b1;
      for (int t = total - MARGIN; t < total; t++) begin
        if (response[t][chain] !== (stimulus[t - shifts][chain] ^ shifts[0] ^ flipped)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return shifts;
      end
    end
    return -1;
  endfunction

  initial begin
    string file;
    int    longest;
    int    total;
    int    failures;
    int    unknown;
    int    wrong;
    int    found;
    int    inverted;

    foreach (length[chain]) begin
      length[chain] = 0;
    end
    if ($value$plusargs("partition_chains=%s", file)) begin
      read_chains(file, CHAINS / PART_CHAINS);
    end
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    read_chains(file, 1);

    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $fatal(1, "scan_shift: chain %0d has no length in the chain files", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    total = longest + MARGIN;

    // Scan in is set and scan out read in the middle of the low phase.
    for (int t = 0; t < total; t++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = $urandom_range(1, 0);
      end
      #(PERIOD_NS / 4.0);
      response.push_back(scan_out);
      stimulus.push_back(bits);
      scan_in = bits;
      #(PERIOD_NS / 4.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
    end
    #(PERIOD_NS / 4.0);
    response.push_back(scan_out);

    // ========================================================================
    // Check
    // ========================================================================

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong   = 0;
      for (int t = length[chain]; t <= total; t++) begin
        if ($isunknown(response[t][chain])) begin
          unknown++;
        end else if (response[t][chain] !== (stimulus[t - length[chain]][chain] ^ length[chain][0])) begin
          wrong++;
        end
      end

      if (unknown == 0 && wrong == 0) begin
        $display("chain %2d  %5d elements  PASS", chain, length[chain]);
        continue;
      end

      failures++;
      found    = arrival(chain, total + 1, 1'b0);
      inverted = arrival(chain, total + 1, 1'b1);
      if (found >= 0) begin
        $display("FAIL chain %0d: the pattern arrives after %0d shifts, not %0d as the chain file gives",
                 chain, found, length[chain]);
      end else if (inverted >= 0) begin
        $display("FAIL chain %0d: the pattern arrives after %0d shifts, inverted against that count's parity",
                 chain, inverted);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits unknown, %0d wrong; no shift count brings the pattern out",
                 chain, unknown, total + 1 - length[chain], wrong);
      end
    end

    if (failures > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains, %0d shifts", CHAINS, total);
    end
    $finish;
  end

endmodule
