// ============================================================================
// lpm_hash.sv : seeded two-round key hash
// ============================================================================

module lpm_hash
  import lpm_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  input  logic [KEY_W-1:0] seed,
  output logic [8:0]       hash
);

  logic [KEY_W-1:0] x;
  logic [KEY_W-1:0] a;
  logic [KEY_W-1:0] b;
  logic [KEY_W-1:0] c;
  logic [KEY_W-1:0] d;
  logic [KEY_W-1:0] e;

  // first round
  assign x = key ^ seed;
  assign a = x ^ (~rotl(x, 1) & rotl(x, 2));
  assign b = a ^ rotl(a, 7) ^ rotl(a, 17);

  // second round, seed mixed in again
  assign c = b ^ rotl(seed, 13);
  assign d = c ^ (~rotl(c, 1) & rotl(c, 2));
  assign e = d ^ rotl(d, 5) ^ rotl(d, 23);

  // fold to nine bits; offsets of ten keep the fold from commuting with the rotations
  assign hash = e[8:0] ^ e[18:10] ^ e[28:20] ^ {3'b000, e[35:30]};

endmodule
