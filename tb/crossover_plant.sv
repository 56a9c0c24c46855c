module crossover_plant
  import guanabana_dpd_tb_pkg::*;
(
  input  logic        core_clk,
  input  int          core_edge,

  input  logic        west_lo_valid,
  input  logic [23:0] west_lo_data,
  input  logic        west_hi_valid,
  input  logic [23:0] west_hi_data,
  input  logic        east_lo_valid,
  input  logic [23:0] east_lo_data,
  input  logic        east_hi_valid,
  input  logic [23:0] east_hi_data,

  output logic [23:0] adc_data,
  output int          adc_source       // east edge whose samples adc_data carries
);

  localparam int MASK = 2 * HISTORY_SIZE - 1;   // sample history
  localparam int LOOKAHEAD = 4;                 // east words needed beyond the one computed

  int delay = 12;              // core cycles from the east register to cap_in_data, at least LOOKAHEAD
  bit sample_shift = 1'b1;     // the ADC lags one more sample, so the record needs an odd TRIGGER_OFFSET
  int leak_gain [2] = '{0, 0}; // Q1.15 gain of the high band (index 0) and the low band (index 1) into the sum
  int leak_lag [2] = '{0, 0};  // in samples, positive for later samples

  int east_sample [2][2 * HISTORY_SIZE];
  int west_sample [2][2 * HISTORY_SIZE];
  int adc_sample [2 * HISTORY_SIZE];
  longint residue [HISTORY_SIZE];

  initial begin
    adc_data = '0;
    adc_source = -1;
    for (int m = 0; m < 2 * HISTORY_SIZE; m++) begin
      adc_sample[m] = 0;
      for (int b = 0; b < 2; b++) begin
        east_sample[b][m] = 0;
        west_sample[b][m] = 0;
      end
    end
    for (int e = 0; e < HISTORY_SIZE; e++) residue[e] = 0;
  end

  function automatic int leaked(input int gain, input int value);
    longint product;
    product = longint'(gain) * longint'(value);
    return int'((product + (longint'(1) <<< 14)) >>> 15);
  endfunction

  always @(posedge core_clk) begin
    int m;
    m = 2 * core_edge;
    west_sample[0][m & MASK] = west_lo_valid === 1'b1 ? sign12(west_lo_data[11:0]) : 0;
    west_sample[0][(m + 1) & MASK] = west_lo_valid === 1'b1 ? sign12(west_lo_data[23:12]) : 0;
    west_sample[1][m & MASK] = west_hi_valid === 1'b1 ? sign12(west_hi_data[11:0]) : 0;
    west_sample[1][(m + 1) & MASK] = west_hi_valid === 1'b1 ? sign12(west_hi_data[23:12]) : 0;
  end

  always @(negedge core_clk) begin
    int m;
    int target;
    int sum;
    longint error_power;
    int error;
    int source;

    // DAC outputs
    m = 2 * core_edge;
    east_sample[0][m & MASK] = east_lo_valid === 1'b1 ? sign12(east_lo_data[11:0]) : 0;
    east_sample[0][(m + 1) & MASK] = east_lo_valid === 1'b1 ? sign12(east_lo_data[23:12]) : 0;
    east_sample[1][m & MASK] = east_hi_valid === 1'b1 ? sign12(east_hi_data[11:0]) : 0;
    east_sample[1][(m + 1) & MASK] = east_hi_valid === 1'b1 ? sign12(east_hi_data[23:12]) : 0;

    // Crossover sum with leak, and its error against the ideal band sum
    target = core_edge - LOOKAHEAD;
    error_power = 0;
    for (int s = 0; s < 2; s++) begin
      int n;
      n = 2 * target + s;
      sum = east_sample[0][n & MASK] + east_sample[1][n & MASK]
          + leaked(leak_gain[0], east_sample[1][(n + leak_lag[0]) & MASK])
          + leaked(leak_gain[1], east_sample[0][(n + leak_lag[1]) & MASK]);
      adc_sample[n & MASK] = saturate(sum, 12);
      error = adc_sample[n & MASK] - west_sample[0][(n - 2 * LATENCY) & MASK] - west_sample[1][(n - 2 * LATENCY) & MASK];
      error_power += longint'(error) * longint'(error);
    end
    residue[target & (HISTORY_SIZE - 1)] = error_power;

    // Loop delay to the ADC
    source = core_edge - delay;
    adc_source = source;
    if (sample_shift)
      adc_data = pack_pair(adc_sample[(2 * source - 1) & MASK], adc_sample[(2 * source) & MASK]);
    else
      adc_data = pack_pair(adc_sample[(2 * source) & MASK], adc_sample[(2 * source + 1) & MASK]);
  end

  // Sum of squared errors of the east words from first to last.
  function automatic longint residue_sum(input int first, input int last);
    longint total;
    total = 0;
    for (int e = first; e <= last; e++) total += residue[e & (HISTORY_SIZE - 1)];
    return total;
  endfunction

endmodule
