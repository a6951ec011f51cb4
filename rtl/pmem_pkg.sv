package pmem_pkg;

  // Pairing-buffer depth, accepted range 16 to 26
  localparam int PAIR_DEPTH = 26;

  // Command opcodes
  localparam logic [3:0] OP_FORWARD = 4'd1;
  localparam logic [3:0] OP_INVERSE = 4'd2;
  localparam logic [3:0] OP_AUTO    = 4'd3;
  localparam logic [3:0] OP_FILL    = 4'd4;
  localparam logic [3:0] OP_DRAIN   = 4'd5;

  // Compute pass kinds on the bank broadcast
  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_INVERSE = 2'd1;
  localparam logic [1:0] KIND_AUTO    = 2'd2;

  // Register offsets
  localparam logic [11:0] ADDR_MOD0   = 12'h000;
  localparam logic [11:0] ADDR_MOD1   = 12'h004;
  localparam logic [11:0] ADDR_LAYOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR  = 12'h010;
  localparam logic [11:0] ADDR_ERROR_CMD = 12'h014;

  // Error bits
  localparam int ERR_BAD_COMMAND     = 0;
  localparam int ERR_STRAY_WRITEBACK = 1;
  localparam int ERR_LAYOUT_REFUSED  = 2;
  localparam int ERR_PAIR_OVERFLOW   = 3;
  localparam int ERR_ACCESS_ERROR    = 4;

  // Bank of a word: the upper half of the polynomial is rotated by four banks
  function automatic logic [2:0] word_bank(input logic [10:0] word);
    return word[2:0] ^ {word[10], 2'b00};
  endfunction

endpackage
