// Two-clock FIFO that carries the loopback ADC stream from cap_clk to core_clk.
module capture_fifo (
  input  logic        scan_enable,
  input  logic        cap_clk,
  input  logic        cap_rst,
  input  logic        cap_in_valid,
  input  logic [23:0] cap_in_data,

  input  logic        clk,
  input  logic        rst,
  output logic        adc_valid,
  output logic        adc_missing,
  output logic [21:0] adc_count,
  output logic [23:0] adc_data,
  output logic        streaming,          // the stream runs (phase STREAMING)
  output logic        count_bit           // bit 11 of the expected count, the trainer's prescaler
);

  localparam int START_WORDS = 16;
  localparam int PROBE_WORDS = START_WORDS - 2;
  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [2:0] {
    FILLING,
    PROBING,
    LOADING,
    ALIGNING,
    STREAMING
  } phase_t;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // CAP SIDE
  logic [21:0] word_count;        // count of the word in the input register
  logic [7:0]  count_low;
  logic [6:0]  count_mid;
  logic [6:0]  count_high;
  logic        carry_low;         // count_low is all ones
  logic        carry_mid;         // count_low and count_mid are all ones
  logic        input_valid;
  logic [23:0] input_data;
  logic [5:0]  write_pointer;
  logic [5:0]  write_gray;
  logic        cap_flush;         // cap reset not yet seen by the core side
  logic        cap_cleared;
  logic        cap_acknowledge;   // write pointer held at zero for a core flush
  logic [1:0]  core_status_seen;
  logic [5:0]  read_gray_seen;
  logic        core_flush_seen;
  logic        core_acknowledge_seen;
  logic [5:0]  free_read_pointer;
  logic        full;
  logic        write_enable;

  // CORE SIDE
  logic        core_flush;        // core reset not yet seen by the cap side
  logic        core_cleared;
  logic        core_acknowledge;  // read side held empty for a cap flush
  logic [1:0]  cap_status_seen;
  logic [5:0]  write_gray_seen;
  logic        cap_flush_seen;
  logic        cap_acknowledge_seen;
  logic        hold;
  logic [5:0]  read_pointer;
  logic [5:0]  read_gray;
  logic [5:0]  fetch_pointer;
  logic [5:0]  fetch_gray;
  logic        fetch;
  logic        fetch_pending;
  logic [45:0] read_data;
  logic [1:0]  queue_count;
  logic [45:0] queue [QUEUE_DEPTH];
  logic        head_valid;
  logic [21:0] head_count;
  logic [23:0] head_data;
  logic [21:0] probe_count;
  logic [21:0] expected_count;
  logic [21:0] head_distance;     // head count minus expected count
  logic        head_matches;
  logic        head_behind;
  logic        filled;
  logic        probe;             // reads the word that sets the expected count
  logic        start;
  logic        pop;
  phase_t      phase;
  logic        queue_clk;
  logic        probe_clk;
  logic        stream_clk;

  // STORAGE
  fifo_ram u_storage (
    .scan_enable   (scan_enable),
    .write_clk     (cap_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    ({word_count, input_data}),
    .read_clk      (clk),
    .read_enable   (fetch || probe),
    .read_address  (probe ? 5'(PROBE_WORDS - 1) : fetch_pointer[4:0]),
    .read_data     (read_data)
  );

  // CROSSINGS
  sync_cell #(.WIDTH(2)) u_sync_core_status (
    .clk      (cap_clk),
    .rst      (cap_rst),
    .data_in  ({core_acknowledge, core_flush}),
    .data_out (core_status_seen)
  );

  sync_cell #(.WIDTH(6)) u_sync_read_pointer (
    .clk      (cap_clk),
    .rst      (cap_rst),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  sync_cell #(.WIDTH(2)) u_sync_cap_status (
    .clk      (clk),
    .rst      (rst),
    .data_in  ({cap_acknowledge, cap_flush}),
    .data_out (cap_status_seen)
  );

  sync_cell #(.WIDTH(6)) u_sync_write_pointer (
    .clk      (clk),
    .rst      (rst),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign core_flush_seen       = core_status_seen[0];
  assign core_acknowledge_seen = core_status_seen[1];
  assign cap_flush_seen        = cap_status_seen[0];
  assign cap_acknowledge_seen  = cap_status_seen[1];

  // CAP INPUT REGISTER
  // The count runs in three parts with registered carries, so no cap cycle
  // holds a 22-bit increment. It starts at all ones, so the first word after
  // reset counts as zero.
  always_ff @(posedge cap_clk) begin
    if (cap_rst) begin
      count_low   <= '1;
      count_mid   <= '1;
      count_high  <= '1;
      carry_low   <= 1'b1;
      carry_mid   <= 1'b1;
      input_valid <= 1'b0;
    end else begin
      count_low <= count_low + 8'd1;
      carry_low <= count_low == 8'hFE;
      carry_mid <= count_low == 8'hFE && count_mid == 7'h7F;
      if (carry_low) begin
        count_mid <= count_mid + 7'd1;
      end
      if (carry_mid) begin
        count_high <= count_high + 7'd1;
      end
      input_valid <= cap_in_valid;
    end
  end

  assign word_count = {count_high, count_mid, count_low};

  always_ff @(posedge cap_clk) begin
    input_data <= cap_in_data;
  end

  // CAP RESET HANDSHAKE
  // A reset of one side stays flagged until the other side has answered, so a
  // reset pulse shorter than a synchronizer delay still flushes both sides.
  always_ff @(posedge cap_clk) begin
    if (cap_rst) begin
      cap_flush <= 1'b1;
    end else if (core_acknowledge_seen) begin
      cap_flush <= 1'b0;
    end
  end

  // A cap reset clears the write pointer, so it answers a core flush as well.
  // The acknowledge trails the cleared pointer by a cycle, so the core side
  // never sees it first.
  always_ff @(posedge cap_clk) begin
    cap_cleared     <= cap_rst || core_flush_seen;
    cap_acknowledge <= cap_cleared;
  end

  // CAP WRITE
  // Writing resumes in the first cycle after a cap reset, before the core side
  // has cleared its read pointer. Until then the read pointer is taken as zero.
  assign free_read_pointer = cap_flush ? 6'd0 : from_gray(read_gray_seen);
  assign full              = (write_pointer ^ free_read_pointer) == 6'b100000;
  assign write_enable      = input_valid && !full && !core_flush_seen;

  always_ff @(posedge cap_clk) begin
    if (cap_rst || core_flush_seen) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 6'd1;
      write_gray    <= to_gray(write_pointer + 6'd1);
    end
  end

  // CORE RESET HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      core_flush <= 1'b1;
    end else if (cap_acknowledge_seen) begin
      core_flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_cleared     <= rst || cap_flush_seen;
    core_acknowledge <= core_cleared;
  end

  assign hold = core_flush || cap_flush_seen;

  // CORE FETCH
  // Words are read ahead into a three-word queue, so the decision on the head
  // word never waits on the macro's read delay.
  assign fetch = !hold
              && !probe
              && fetch_gray != write_gray_seen
              && {1'b0, queue_count} + {2'b00, fetch_pending} < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      fetch_pointer <= '0;
      fetch_gray    <= '0;
      fetch_pending <= 1'b0;
      queue_count   <= '0;
    end else begin
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 6'd1;
        fetch_gray    <= to_gray(fetch_pointer + 6'd1);
      end
      fetch_pending <= fetch;
      queue_count   <= queue_count + {1'b0, fetch_pending} - {1'b0, pop};
    end
  end

  // The gate takes a pop without its head compare, so that the count
  // difference stays off the enable.
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (fetch_pending || (head_valid && (phase == ALIGNING || phase == STREAMING))),
    .test_enable (scan_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fetch_pending && 2'(i) == queue_count - {1'b0, pop}) begin
        queue[i] <= read_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  // ELASTIC START
  // The start is set by count, so gaps before it leave the lag from cap count to
  // core cycle unchanged. The fourteenth word is read once visible, and its count
  // less 13 is loaded two cycles later, when a gapless stream shows sixteen words.
  // It is taken by position, because two words can arrive in one cycle and the
  // newest would leave the word before it due too early to be popped.
  assign filled = from_gray(write_gray_seen) >= 6'(PROBE_WORDS);
  assign probe  = !hold && phase == FILLING && filled;

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      phase <= FILLING;
    end else begin
      case (phase)
        FILLING: begin
          if (probe) begin
            phase <= PROBING;
          end
        end
        PROBING: begin
          phase <= LOADING;
        end
        LOADING: begin
          phase <= ALIGNING;
        end
        ALIGNING: begin
          if (start) begin
            phase <= STREAMING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (phase == PROBING),
    .test_enable (scan_enable),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (phase == PROBING) begin
      probe_count <= read_data[45:24];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOADING) begin
      expected_count <= probe_count - 22'(PROBE_WORDS - 1);
    end else begin
      expected_count <= expected_count + 22'd1;
    end
  end

  // HEAD DECISION
  // Ahead and behind follow the sign of the count difference, so the decision
  // holds across the wrap of the 22-bit count. Words behind the expected count
  // are popped and dropped, also while the stream is still aligning.
  assign head_valid    = queue_count != 2'd0;
  assign head_count    = queue[0][45:24];
  assign head_data     = queue[0][23:0];
  assign head_distance = head_count - expected_count;
  assign head_matches  = head_distance == '0;
  assign head_behind   = head_distance[21];
  assign start         = phase == ALIGNING && head_valid && head_matches;
  assign pop           = !hold
                      && head_valid
                      && (phase == ALIGNING || phase == STREAMING)
                      && (head_matches || head_behind);

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 6'd1;
      read_gray    <= to_gray(read_pointer + 6'd1);
    end
  end

  // STREAM OUTPUT
  // The gate opens through the whole of ALIGNING, where start can fall in any
  // cycle, so that the head compare stays off its enable.
  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (rst || hold || phase == ALIGNING || phase == STREAMING),
    .test_enable (scan_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (rst || hold) begin
      adc_valid   <= 1'b0;
      adc_missing <= 1'b0;
      adc_count   <= '0;
      adc_data    <= '0;
    end else if (phase == STREAMING || start) begin
      adc_valid   <= 1'b1;
      adc_missing <= !(head_valid && head_matches);
      adc_count   <= expected_count;
      adc_data    <= head_valid && head_matches ? head_data : 24'd0;
    end
  end

  // TRAINER HOLD-OFF
  // The expected count rises by one every core cycle and is loaded only in the
  // start's LOADING phase, so its bit 11 serves the trainer's hold-off as a
  // prescaler with a period of 4,096 cycles while the stream runs. STREAMING
  // is the only phase with bit 2 set.
  assign streaming = phase[2];
  assign count_bit = expected_count[11];

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fetch_pending && !pop && queue_count == 2'(QUEUE_DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

  // CHECKS
  queue_gate_covers_load: assert property (@(posedge clk) fetch_pending || pop |-> u_queue_gate.enable);
  probe_gate_covers_load: assert property (@(posedge clk) phase == PROBING |-> u_probe_gate.enable);
  stream_gate_covers_load: assert property (@(posedge clk) rst || hold || phase == STREAMING || start |-> u_stream_gate.enable);

endmodule
