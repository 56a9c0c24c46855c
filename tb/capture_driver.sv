module capture_driver
  import guanabana_dpd_tb_pkg::*;
(
  output logic        cap_clk,
  input  logic        scan_clk,
  input  logic        cap_rst_n,
  input  int          core_edge,
  input  logic [23:0] plant_data,
  input  int          plant_source,

  output logic        cap_in_valid,
  output logic [23:0] cap_in_data
);

  localparam int MASK = HISTORY_SIZE - 1;

  localparam int MODE_IDLE   = 0;
  localparam int MODE_VECTOR = 1;
  localparam int MODE_PLANT  = 2;
  localparam int MODE_RANDOM = 3;

  localparam int VECTOR_SIZE = 8192;

  int failures = 0;
  int mode = MODE_IDLE;

  // Clock, changed at run time for the FIFO runs
  int period_ps = 709;
  int phase_ps = 230;
  int shift_left_ps = 0;              // still to move the edges, positive for earlier
  int shift_step_ps = 10;             // frequency offset while moving them

  // In scan mode cap_clk stands still and the driver follows scan_clk, which the design then samples on.
  bit scan_clocking = 1'b0;
  logic clock;

  assign clock = scan_clocking ? scan_clk : cap_clk;

  // Cycle numbering: cap_edge counts every rising edge, cap_index counts from the
  // first rising edge after cap_rst_n is released.
  int cap_edge = 0;
  int cap_index = -1;
  int releases = 0;

  // Vector mode: line n is sampled at cap_index vector_start + n
  logic [24:0] vector_words [VECTOR_SIZE];
  int vector_lines = 0;
  int vector_start = 2;

  // Random mode data
  logic [31:0] state = 32'h0BAD_CAFE;
  int driven_source = -1;             // plant word on cap_in_data now

  // Valid gaps, in cap_edge numbers
  int gap_from = -1;
  int gap_count = 0;

  // History of what each rising edge sampled
  logic        hist_valid [HISTORY_SIZE];
  logic [23:0] hist_data [HISTORY_SIZE];
  int          hist_index [HISTORY_SIZE];
  int          hist_core_edge [HISTORY_SIZE];
  int          hist_source [HISTORY_SIZE];

  initial begin
    cap_clk = 1'b0;
    cap_in_valid = 1'b0;
    cap_in_data = '0;
    for (int i = 0; i < VECTOR_SIZE; i++) vector_words[i] = '0;
    for (int e = 0; e < HISTORY_SIZE; e++) begin
      hist_valid[e] = 1'b0;
      hist_data[e] = '0;
      hist_index[e] = -1;
      hist_core_edge[e] = -1;
      hist_source[e] = -1;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0t capture_driver: %s", $time, message);
    $error("capture_driver: %s", message);
  endtask

  // CLOCK
  initial begin
    int high_ps;
    int cycle_ps;
    int step;
    #(real'(phase_ps) / 1000.0);
    forever begin
      wait (!scan_clocking);
      step = shift_left_ps > shift_step_ps ? shift_step_ps : shift_left_ps < -shift_step_ps ? -shift_step_ps : shift_left_ps;
      shift_left_ps -= step;
      cycle_ps = period_ps - step;
      high_ps = cycle_ps / 2;
      cap_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      cap_clk = 1'b0;
      #(real'(cycle_ps - high_ps) / 1000.0);
    end
  end

  // SAMPLING
  always @(negedge cap_rst_n) cap_index = -1;

  always @(posedge clock) begin
    int entry;
    cap_edge++;
    if (cap_rst_n === 1'b1) begin
      if (cap_index < 0) releases++;
      cap_index++;
    end else begin
      cap_index = -1;
    end
    entry = cap_edge & MASK;
    hist_valid[entry] = cap_in_valid;
    hist_data[entry] = cap_in_data;
    hist_index[entry] = cap_index;
    hist_core_edge[entry] = core_edge;
    hist_source[entry] = driven_source;
  end

  // DRIVING
  always @(negedge clock) begin
    int next_index;
    int line;
    bit in_gap;
    next_index = (cap_rst_n === 1'b1) ? cap_index + 1 : -1;
    in_gap = gap_from >= 0 && cap_edge + 1 >= gap_from && cap_edge + 1 < gap_from + gap_count;
    driven_source = -1;
    case (mode)
      MODE_VECTOR: begin
        line = next_index - vector_start;
        if (next_index >= 0 && line >= 0 && line < vector_lines)
          {cap_in_valid, cap_in_data} = vector_words[line];
        else
          {cap_in_valid, cap_in_data} = '0;
      end
      MODE_PLANT: begin
        cap_in_valid = !in_gap;
        cap_in_data = plant_data;
        driven_source = plant_source;
      end
      MODE_RANDOM: begin
        state = next_random(state);
        cap_in_valid = !in_gap;
        cap_in_data = state[23:0];
      end
      default: begin
        cap_in_valid = 1'b0;
        cap_in_data = '0;
      end
    endcase
  end

  // Leave out the next count cap_clk cycles.
  task automatic make_gap(input int count);
    gap_from = cap_edge + 2;
    gap_count = count;
  endtask

  // Move the cap_clk edges by exactly ps against core_clk, earlier for a positive ps, with
  // a frequency offset of shift_step_ps per cycle while they move.
  task automatic shift(input int ps);
    shift_left_ps = ps;
    wait (shift_left_ps == 0);
  endtask

  // SEARCH
  // Find the rising edge, not older than a full history, whose sampled word
  // gives record word 'word'. With odd set, the record word pairs the later
  // sample of one edge with the earlier sample of the next.
  function automatic int find_word(input logic [23:0] word, input bit odd, input int since_edge);
    int entry;
    int following;
    for (int e = cap_edge - 1; e >= since_edge && e > cap_edge - HISTORY_SIZE + 2; e--) begin
      entry = e & MASK;
      following = (e + 1) & MASK;
      if (hist_valid[entry] !== 1'b1) continue;
      if (!odd) begin
        if (hist_data[entry] === word) return e;
      end else begin
        if (hist_valid[following] === 1'b1 && hist_data[entry][23:12] === word[11:0] &&
            hist_data[following][11:0] === word[23:12])
          return e;
      end
    end
    return -1;
  endfunction

  function automatic int index_of(input int edge_number);
    return hist_index[edge_number & MASK];
  endfunction

  function automatic int core_edge_of(input int edge_number);
    return hist_core_edge[edge_number & MASK];
  endfunction

  function automatic int source_of(input int edge_number);
    return hist_source[edge_number & MASK];
  endfunction

endmodule
