// APB3 slave in pclk. Each access is handed to the core clock domain through a four-phase
// request and acknowledge handshake, and pready is raised once the acknowledge has come back
// through the synchronizer. The master holds address, direction and write data until pready,
// so the input registers double as the request data for the whole handshake. While the core
// is held in reset an access completes at once with pslverr and no effect.
module pmem_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RESPOND,
    STATE_RETURN
  } state_t;

  // Input registers
  // An access starts from its access phase (psel with penable), so a setup phase alone never
  // starts a request.
  logic select_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end
    else begin
      select_q <= apb_psel & apb_penable;
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_data <= apb_pwdata;
    end
  end

  // Acknowledge from the core
  logic acknowledge_sync;

  pmem_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Handshake and response
  state_t state;
  logic   ready_q;

  // The state after a response lasts at least one cycle, so that the sample of psel taken in
  // the completing cycle is never seen as a new access.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (select_q && !core_rst_n) begin
            ready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= STATE_RESPOND;
          end
          else if (select_q && !acknowledge_sync) begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!core_rst_n) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= STATE_RESPOND;
          end
          else if (acknowledge_sync) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          ready_q <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
          state <= STATE_RETURN;
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready = ready_q & rst_n;

endmodule
