// Toggle handshake that carries core register accesses between cfg_clk and core_clk.
module cfg_core_bridge (
  input  logic        scan_enable,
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
  input  logic [31:0] response_data,
  output logic        cfg_reset_seen     // cfg reset on core_clk, from the synchronizer
);

  // The two clocks are divided from one source with aligned rising edges, so
  // the toggles and the payload are timed at one core period. Only the resets
  // cross through synchronizers, because each asserts asynchronously.

  logic        core_reset_seen;   // core reset on cfg_clk
  logic        request_toggle;
  logic        reply_toggle_seen;
  logic        pending;
  logic        request_toggle_seen;
  logic        response_toggle;
  logic        response_error_held;
  logic [31:0] response_data_held;
  logic        busy;
  logic        discard;           // the outstanding response belongs to an abandoned request
  logic        reset_unseen;      // core reset not yet seen by the cfg side
  logic        new_command;
  logic        answer;
  logic        response_clk;

  // RESET CROSSINGS
  // Each side acts on its own copy of the other side's reset, so every flop of
  // one side takes the same decision in the same cycle. The copies have no
  // reset, so each side sees the other's reset while it is itself in reset.
  sync_cell #(.WIDTH(1)) u_sync_core_reset (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .data_in  (rst),
    .data_out (core_reset_seen)
  );

  sync_cell #(.WIDTH(1)) u_sync_cfg_reset (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (cfg_rst),
    .data_out (cfg_reset_seen)
  );

  // CFG SIDE
  // While the core is in reset every request is answered at once with an
  // error, and so is one that was waiting when the reset began.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      pending     <= 1'b0;
      reply       <= 1'b0;
      reply_error <= 1'b0;
    end else if (core_reset_seen) begin
      pending     <= 1'b0;
      reply       <= request || pending;
      reply_error <= 1'b1;
    end else begin
      reply <= 1'b0;
      if (request) begin
        pending <= 1'b1;
      end else if (pending && response_toggle != reply_toggle_seen) begin
        pending     <= 1'b0;
        reply       <= 1'b1;
        reply_error <= response_error_held;
      end
    end
  end

  // A cfg reset clears the toggle only once pending is low, because the core
  // compares the toggle while pending is high and the reset can reach the two
  // flops in different cycles.
  always_ff @(posedge cfg_clk) begin
    if (core_reset_seen || (cfg_rst && !pending)) begin
      request_toggle <= 1'b0;
    end else if (request && !cfg_rst) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    reply_toggle_seen <= response_toggle;
  end

  assign reply_data = response_data_held;

  // CORE SIDE
  // After a core reset no command is issued until the cfg side has seen the
  // reset, because the cfg side will answer any waiting request with an error.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_unseen <= 1'b1;
    end else if (core_reset_seen) begin
      reset_unseen <= 1'b0;
    end
  end

  assign new_command = pending
                    && request_toggle != request_toggle_seen
                    && !busy
                    && !reset_unseen
                    && !cfg_reset_seen;

  // The core end follows the cfg end whenever no request is open, so a toggle
  // moved by a reset is absorbed rather than taken for a request.
  always_ff @(posedge clk) begin
    if (rst || reset_unseen || !pending || new_command) begin
      request_toggle_seen <= request_toggle;
    end
  end

  // A command that the core already holds when its request is abandoned still
  // runs. Its late response is swallowed, and no new command is issued before
  // it, so it is never taken for the answer to a later request.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      discard       <= 1'b0;
      command_valid <= 1'b0;
    end else if (cfg_reset_seen) begin
      busy          <= busy && !response_valid;
      discard       <= busy && !response_valid;
      command_valid <= 1'b0;
    end else begin
      command_valid <= new_command;
      if (new_command) begin
        busy <= 1'b1;
      end else if (busy && response_valid) begin
        busy    <= 1'b0;
        discard <= 1'b0;
      end else if (busy && !pending) begin
        discard <= 1'b1;
      end
    end
  end

  assign answer = busy && response_valid && !discard && pending;

  // The cfg side takes any move of the response toggle while pending as the
  // reply, so a core reset clears the toggle only while no request is open.
  always_ff @(posedge clk) begin
    if (cfg_reset_seen || (rst && !pending && !request)) begin
      response_toggle <= 1'b0;
    end else if (answer && !rst) begin
      response_toggle <= !response_toggle;
    end
  end

  // The held response has no reset and is taken with every response, so the
  // data is in place whenever the toggle moves, whatever the resets do.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (busy && response_valid),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (busy && response_valid) begin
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

  // CHECKS
  response_gate_covers_load: assert property (@(posedge clk) busy && response_valid |-> u_response_gate.enable);

endmodule
