// ============================================================================
// fakeram7_128x64.v : behavioural model of the 128x64 SRAM macro
// ============================================================================

// Back-door access for a testbench, which cannot name the instances. The
// bench sets the fields and counts up asked; on the next clock edge the one
// instance whose name holds all three parts returns the stored word in
// word, inverts the bits of mask in it and counts up taken.
package fakeram7_128x64_backdoor;

  string       name_parts [3];
  int          address = 0;
  logic [63:0] mask    = '0;
  int          asked   = 0;
  int          taken   = 0;
  logic [63:0] word    = '0;

  function automatic bit name_holds(string name, string part);
    for (int start = 0; start + part.len() <= name.len(); start++) begin
      if (name.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0] addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

  // read returns the old word; the output is unknown after a cycle without ce
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

  // back-door flip
  int    seen = 0;
  string name;

  always @(posedge clk) begin
    if (fakeram7_128x64_backdoor::asked != seen) begin
      seen = fakeram7_128x64_backdoor::asked;
      name = $sformatf("%m");
      if (fakeram7_128x64_backdoor::name_holds(name, fakeram7_128x64_backdoor::name_parts[0])
          && fakeram7_128x64_backdoor::name_holds(name, fakeram7_128x64_backdoor::name_parts[1])
          && fakeram7_128x64_backdoor::name_holds(name, fakeram7_128x64_backdoor::name_parts[2])) begin
        fakeram7_128x64_backdoor::word = mem[fakeram7_128x64_backdoor::address];
        mem[fakeram7_128x64_backdoor::address] <= mem[fakeram7_128x64_backdoor::address]
                                                ^ fakeram7_128x64_backdoor::mask;
        fakeram7_128x64_backdoor::taken++;
      end
    end
  end

endmodule
