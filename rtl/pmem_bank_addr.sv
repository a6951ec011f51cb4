// Read row of a compute beat, and automorphism destinations three cycles later.
// The row follows the pass pattern from the broadcast beat (forward, inverse) or pair index
// (automorphism). For an automorphism the source word W is multiplied by g: the low half goes
// to word t = W*g mod 4096 and the high half to word u/2 with u = 2t + g mod 8192, each negated
// when it wraps past the half ring (t[11], u[12]). Because g is odd, u/2 is t + (g-1)/2, which
// is what we add. The product and the sum take one stage each.
module pmem_bank_addr (
  input  logic        clk,
  input  logic [2:0]  bank_id,
  input  logic [1:0]  kind,
  input  logic [7:0]  beat,
  input  logic [9:0]  pair,
  input  logic [12:0] galois,
  output logic [7:0]  row,
  output logic [10:0] lo_dest,
  output logic        lo_negate,
  output logic [10:0] hi_dest,
  output logic        hi_negate
);

  import pmem_pkg::*;

  // Source word of an automorphism beat
  logic        upper;
  logic [10:0] word;

  assign upper = pair[2:0] != bank_id;
  assign word = {upper, pair};

  // Read row
  always_comb begin
    case (kind)
      KIND_FORWARD: row = {bank_id[2] != beat[0], beat[7:1]};
      KIND_INVERSE: row = beat;
      default: row = word[10:3];
    endcase
  end

  // Destination pipeline
  logic [10:0] word_q;
  logic [11:0] product;
  logic [11:0] low_q;
  logic [11:0] low_qq;
  logic [11:0] sum;
  logic [11:0] high_q;

  assign product = {1'b0, word_q} * galois[11:0];
  assign sum = low_q + galois[12:1];

  always_ff @(posedge clk) begin
    word_q <= word;
    low_q <= product;
    low_qq <= low_q;
    high_q <= sum;
  end

  assign lo_dest = low_qq[10:0];
  assign lo_negate = low_qq[11];
  assign hi_dest = high_q[10:0];
  assign hi_negate = high_q[11];

endmodule
