// Core-side register file and the clk end of the APB handshake. A rising request performs
// one access, which loads the response registers and raises the acknowledge, and the
// acknowledge falls again with the request. Layout writes are passed on to the command unit,
// which owns the copy pointers and decides whether each change is allowed.
module pmem_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        presetn,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic [31:0] modulus0,
  output logic [31:0] modulus1,
  output logic        layout_write,
  output logic [1:0]  layout_data,
  input  logic [1:0]  layout,
  input  logic [3:0]  status,
  input  logic        bad_command,
  input  logic [31:0] peek_word,
  input  logic        stray_writeback,
  input  logic        layout_refused,
  input  logic [7:0]  pair_overflow
);

  import pmem_pkg::*;

  // Request from pclk
  // The request counts only while the presetn pin is high. The bridge's registers take presetn
  // at the third pclk edge with it low, and until then run from the state they held, which after
  // power-up is any state, so a request that they raise then is no access of a master. The pin
  // masks it from the instant it falls, and the bridge has taken its reset before the pin can
  // rise. Only a request that rises after the core leaves reset is served. A request already high
  // then was raised before the reset, and the bridge answers it once it sees the core reset. The
  // synchronizer has no reset, so that it shows such a request from the first cycle after the
  // reset.
  logic request_sync;
  logic request_armed;
  logic access;
  logic write_access;

  pmem_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request && presetn),
    .data_out (request_sync)
  );

  assign access = request_sync && request_armed && !acknowledge;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      request_armed <= request_armed || !request_sync;
      acknowledge <= request_sync && (acknowledge || access);
    end
  end

  // Address decode
  logic select_modulus0;
  logic select_modulus1;
  logic select_layout;
  logic select_status;
  logic select_error;
  logic select_error_cmd;
  logic mapped;

  assign select_modulus0 = request_address == ADDR_MOD0;
  assign select_modulus1 = request_address == ADDR_MOD1;
  assign select_layout = request_address == ADDR_LAYOUT;
  assign select_status = request_address == ADDR_STATUS;
  assign select_error = request_address == ADDR_ERROR;
  assign select_error_cmd = request_address == ADDR_ERROR_CMD;
  assign mapped = select_modulus0 || select_modulus1 || select_layout || select_status || select_error || select_error_cmd;

  // Moduli
  logic modulus0_clk;
  logic modulus1_clk;

  pmem_clock_gate u_modulus0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_access && select_modulus0),
    .test_mode (test_mode),
    .gclk      (modulus0_clk)
  );

  pmem_clock_gate u_modulus1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_access && select_modulus1),
    .test_mode (test_mode),
    .gclk      (modulus1_clk)
  );

  always_ff @(posedge modulus0_clk) begin
    if (!rst_n) begin
      modulus0 <= '0;
    end
    else begin
      modulus0 <= request_data;
    end
  end

  always_ff @(posedge modulus1_clk) begin
    if (!rst_n) begin
      modulus1 <= '0;
    end
    else begin
      modulus1 <= request_data;
    end
  end

  // Layout change request
  assign layout_write = write_access && select_layout;
  assign layout_data = request_data[1:0];

  // Sticky errors, write one to clear. A flag raised in the cycle of its clear stays set.
  logic [7:0] overflow_seen;
  logic       overflow_rise;
  logic [4:0] error_q;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  assign overflow_rise = |(pair_overflow & ~overflow_seen);
  assign error_set[ERR_BAD_COMMAND] = bad_command;
  assign error_set[ERR_STRAY_WRITEBACK] = stray_writeback;
  assign error_set[ERR_LAYOUT_REFUSED] = layout_refused;
  assign error_set[ERR_PAIR_OVERFLOW] = overflow_rise;
  assign error_set[ERR_ACCESS_ERROR] = access && !mapped;
  assign error_clear = (write_access && select_error) ? request_data[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= '0;
      error_q <= '0;
    end
    else begin
      overflow_seen <= pair_overflow;
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // First bad command since the last clear
  // A command accepted at edge T is still the peek sample in the next cycle, in which bad_command
  // is high, so the register loads it at the same edge that sets the sticky bit.
  logic        error_cmd_load;
  logic        error_cmd_clk;
  logic [31:0] error_cmd;

  assign error_cmd_load = bad_command && (!error_q[ERR_BAD_COMMAND] || error_clear[ERR_BAD_COMMAND]);

  pmem_clock_gate u_error_cmd_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (error_cmd_load),
    .test_mode (test_mode),
    .gclk      (error_cmd_clk)
  );

  always_ff @(posedge error_cmd_clk) begin
    if (!rst_n) begin
      error_cmd <= '0;
    end
    else begin
      error_cmd <= peek_word;
    end
  end

  // Response
  logic [31:0] read_value;
  logic        response_clk;

  always_comb begin
    read_value = '0;
    if (!request_write) begin
      if (select_modulus0) begin
        read_value = modulus0;
      end
      if (select_modulus1) begin
        read_value = modulus1;
      end
      if (select_layout) begin
        read_value[1:0] = layout;
      end
      if (select_status) begin
        read_value[3:0] = status;
      end
      if (select_error) begin
        read_value[4:0] = error_q;
      end
      if (select_error_cmd) begin
        read_value = error_cmd;
      end
    end
  end

  // The response has no reset and is written by accesses alone. The bridge sees a core reset
  // a few pclk cycles late and may still take the response of an access whose acknowledge
  // left before the reset, so the reset must not clear it under the bridge.
  pmem_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (1'b1),
    .enable    (access),
    .test_mode (test_mode),
    .gclk      (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
    response_error <= !mapped;
  end

endmodule
