// Negation of one coefficient modulo q, with zero kept
module pmem_bank_negate (
  input  logic [31:0] value,
  input  logic [31:0] modulus,
  input  logic        negate,
  output logic [31:0] result
);

  logic [31:0] difference;
  logic        nonzero;

  assign difference = modulus - value;
  assign nonzero = |value;
  assign result = (negate && nonzero) ? difference : value;

endmodule
