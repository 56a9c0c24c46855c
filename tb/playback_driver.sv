module playback_driver
  import guanabana_dpd_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_edge,

  output logic        lo_valid,
  output logic [23:0] lo_data,
  output logic        hi_valid,
  output logic [23:0] hi_data
);

  localparam int MODE_IDLE   = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_VECTOR = 2;

  localparam int VECTOR_SIZE = 8192;

  int mode = MODE_IDLE;

  // Random mode
  logic [31:0] state = 32'h1234_5678;
  int valid_percent [2] = '{100, 100};
  int amplitude = 2047;               // largest sample magnitude
  bit hold_low [2] = '{0, 0};         // force one band's valid low

  // Vector mode
  logic [49:0] vector_words [VECTOR_SIZE];
  int vector_lines = 0;
  int vector_line = 0;
  int vector_first_edge = 0;          // edge at which line 0 is registered

  initial begin
    for (int i = 0; i < VECTOR_SIZE; i++) vector_words[i] = '0;
    lo_valid = 1'b0;
    lo_data = '0;
    hi_valid = 1'b0;
    hi_data = '0;
  end

  function automatic int random_sample();
    int span;
    int value;
    state = next_random(state);
    span = 2 * amplitude + 1;
    value = int'(state % span) - amplitude;
    return value;
  endfunction

  function automatic logic [23:0] random_word();
    int early;
    int late;
    early = random_sample();
    late = random_sample();
    return pack_pair(early, late);
  endfunction

  function automatic bit random_valid(input int band);
    state = next_random(state);
    if (hold_low[band]) return 1'b0;
    return int'(state % 100) < valid_percent[band];
  endfunction

  task automatic play_vector(input int lines);
    vector_lines = lines;
    vector_line = 0;
    mode = MODE_VECTOR;
    @(negedge core_clk);
    while (mode == MODE_VECTOR) @(negedge core_clk);
  endtask

  // The word driven here is registered at the next rising edge.
  always @(negedge core_clk) begin
    case (mode)
      MODE_RANDOM: begin
        lo_valid = random_valid(0);
        lo_data = random_word();
        hi_valid = random_valid(1);
        hi_data = random_word();
      end
      MODE_VECTOR: begin
        if (vector_line < vector_lines) begin
          if (vector_line == 0) vector_first_edge = core_edge + 1;
          {lo_valid, lo_data, hi_valid, hi_data} = vector_words[vector_line];
          vector_line++;
        end else begin
          {lo_valid, lo_data, hi_valid, hi_data} = '0;
          mode = MODE_IDLE;
        end
      end
      default: begin
        {lo_valid, lo_data, hi_valid, hi_data} = '0;
      end
    endcase
  end

endmodule
