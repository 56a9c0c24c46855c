// Toggle handshake that carries core register accesses between cfg_clk and core_clk.
module cfg_core_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        request,           // one cfg cycle
  input  logic        request_write,     // held until the reply
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        reply,             // one cfg cycle
  output logic        reply_error,
  output logic [31:0] reply_data,

  input  logic        clk,
  input  logic        rst,
  output logic        command_valid,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // The two clocks are divided from one source with aligned rising edges, so
  // every path between the halves is timed at one core period and nothing here
  // is a synchronizer.

  logic        request_toggle;
  logic        reply_toggle_seen;
  logic        pending;
  logic        request_toggle_seen;
  logic        response_toggle;
  logic        response_error_held;
  logic [31:0] response_data_held;
  logic        busy;
  logic        discard;           // the outstanding response belongs to a cfg reset
  logic        new_command;

  // CFG SIDE
  // While the core is in reset every request is answered at once with an
  // error, and so is one that was waiting when the reset began.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_toggle    <= 1'b0;
      reply_toggle_seen <= 1'b0;
      pending           <= 1'b0;
      reply             <= 1'b0;
      reply_error       <= 1'b0;
    end else if (rst) begin
      request_toggle    <= 1'b0;
      reply_toggle_seen <= 1'b0;
      pending           <= 1'b0;
      reply             <= request || pending;
      reply_error       <= 1'b1;
    end else begin
      reply <= 1'b0;
      if (request) begin
        request_toggle <= !request_toggle;
        pending        <= 1'b1;
      end else if (pending && response_toggle != reply_toggle_seen) begin
        reply_toggle_seen <= response_toggle;
        pending           <= 1'b0;
        reply             <= 1'b1;
        reply_error       <= response_error_held;
      end
    end
  end

  assign reply_data = response_data_held;

  // CORE SIDE
  // A cfg reset drops the toggles but not a command that the core already
  // holds. Its late response is swallowed, and no new command is issued before
  // it, so it is never taken for the answer to a later request.
  assign new_command = request_toggle != request_toggle_seen && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle_seen <= 1'b0;
      response_toggle     <= 1'b0;
      busy                <= 1'b0;
      discard             <= 1'b0;
      command_valid       <= 1'b0;
    end else if (cfg_rst) begin
      request_toggle_seen <= 1'b0;
      response_toggle     <= 1'b0;
      command_valid       <= 1'b0;
      busy                <= busy && !response_valid;
      discard             <= busy && !response_valid;
    end else begin
      command_valid <= new_command;
      if (new_command) begin
        request_toggle_seen <= request_toggle;
        busy                <= 1'b1;
      end else if (busy && response_valid) begin
        busy    <= 1'b0;
        discard <= 1'b0;
        if (!discard) begin
          response_toggle <= !response_toggle;
        end
      end
    end
  end

  // The held response has no reset, because a core reset that follows the
  // toggle must not clear the data before the cfg side has taken it.
  always_ff @(posedge clk) begin
    if (!rst && !cfg_rst && busy && response_valid && !discard) begin
      response_error_held <= response_error;
      response_data_held  <= response_data;
    end
  end

  assign command_write   = request_write;
  assign command_address = request_address;
  assign command_data    = request_data;

  // INVARIANTS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst) begin
      assert (!(request && pending));
    end
  end

endmodule
