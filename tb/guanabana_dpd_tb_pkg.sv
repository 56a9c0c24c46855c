package guanabana_dpd_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] INFO_ADDR            = 12'h000;
  localparam logic [11:0] CTRL_ADDR            = 12'h004;
  localparam logic [11:0] STEP_ADDR            = 12'h008;
  localparam logic [11:0] BAND_EDGE_ADDR       = 12'h00C;
  localparam logic [11:0] TRIGGER_OFFSET_ADDR  = 12'h010;
  localparam logic [11:0] GRAD_SHIFT_ADDR      = 12'h014;
  localparam logic [11:0] RECORD_ADDR_ADDR     = 12'h018;
  localparam logic [11:0] TRIGGER_ADDR         = 12'h020;
  localparam logic [11:0] COEF_SWAP_ADDR       = 12'h024;
  localparam logic [11:0] STATUS_ADDR          = 12'h028;
  localparam logic [11:0] TRIGGER_IGNORED_ADDR = 12'h02C;
  localparam logic [11:0] RECORD_COUNT_ADDR    = 12'h030;
  localparam logic [11:0] ADC_STAMP_ADDR       = 12'h034;
  localparam logic [11:0] TRAIN_CYCLES_ADDR    = 12'h038;
  localparam logic [11:0] RECORD_DATA_ADDR     = 12'h03C;
  localparam logic [11:0] OUTPUT_MUTE_ADDR     = 12'h040;
  localparam logic [11:0] SHADOW_LO_ADDR       = 12'h100;
  localparam logic [11:0] SHADOW_HI_ADDR       = 12'h140;
  localparam logic [11:0] ACTIVE_LO_ADDR       = 12'h180;
  localparam logic [11:0] ACTIVE_HI_ADDR       = 12'h1C0;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_CONTINUOUS = 32'h2;

  localparam logic [31:0] STATUS_FIFO_ERROR = 32'h10;
  localparam logic [31:0] STATUS_LO_SKIPPED = 32'h20;
  localparam logic [31:0] STATUS_HI_SKIPPED = 32'h40;
  localparam logic [31:0] STATUS_ABORTED    = 32'h80;

  // INFO fields other than TAPS
  localparam logic [7:0] INFO_VERSION        = 8'd7;
  // Each grade's metal revision, as its masks give it. The build defines SPEED_GRADE for the bench as for the RTL.
  localparam logic [7:0] INFO_METAL_REVISION_1410 = 8'd0;
  localparam logic [7:0] INFO_METAL_REVISION_1600 = 8'd0;
  localparam logic [7:0] INFO_METAL_REVISION = (`SPEED_GRADE == 1600) ? INFO_METAL_REVISION_1600 : INFO_METAL_REVISION_1410;

  localparam int PHASE_IDLE      = 0;
  localparam int PHASE_CAPTURE   = 1;
  localparam int PHASE_TRANSFORM = 2;
  localparam int PHASE_UPDATE    = 3;

  localparam int STREAM_LO  = 0;
  localparam int STREAM_HI  = 1;
  localparam int STREAM_ADC = 2;

  // SIZES
  localparam int MAX_TAPS      = 12;
  localparam int LATENCY       = 10;    // west register to east register
  localparam int SWAP_LATENCY  = 6;     // swap edge to the first east word with the new set
  localparam int RECORD_WORDS  = 512;
  localparam int HISTORY_BITS  = 16;
  localparam int HISTORY_SIZE  = 1 << HISTORY_BITS;
  localparam int SCAN_PERIOD_PS = 5000;

  // Lead and lag of cap_clk, in whole core periods, that the capture FIFO takes from its elastic
  // start without losing a word, at the bench's cap_clk phase
  localparam int FIFO_LEAD_WORDS = 11;
  localparam int FIFO_LAG_WORDS  = 14;

  // Hold-off after an unmute. The hold-off ends at an edge HOLDOFF_MIN to HOLDOFF_MAX core cycles after the handshake
  // edge of the write that clears the mute, and a waiting TRIGGER is armed HOLDOFF_ARM_DELAY cycles after that edge.
  // Once the ADC stream runs again after a core or cap reset, a running hold-off counts in full and ends at most
  // HOLDOFF_FULL cycles after the FIFO's start.
  localparam int HOLDOFF_MIN       = 2050;
  localparam int HOLDOFF_MAX       = 6145;
  localparam int HOLDOFF_ARM_DELAY = 1;
  localparam int HOLDOFF_FULL      = 6145;
  localparam int HOLDOFF_STAMP     = 2050;  // ADC_STAMP modulo COUNT_BLOCK of a waiting record at TRIGGER_OFFSET 0
  localparam int COUNT_BLOCK       = 4096;  // period of bit 11 of the FIFO's expected count
  localparam int FIFO_START_CYCLES = 64;    // bench allowance from a reset release to the FIFO's start

  // Coefficient i of band b is bits 16 (b MAX_TAPS + i) +: 16.
  typedef logic [2 * MAX_TAPS * 16 - 1:0] coefficient_set_t;

  function automatic int sign12(input logic [11:0] sample);
    return int'(signed'(sample));
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  // Filter output rounding: to nearest, ties away from zero, then 12-bit saturation.
  function automatic int filter_round(input longint acc);
    longint biased;
    biased = acc + (longint'(1) <<< 14) - ((acc < 0) ? 1 : 0);
    return saturate(biased >>> 15, 12);
  endfunction

  function automatic logic [23:0] pack_pair(input int early, input int late);
    logic [11:0] early_bits;
    logic [11:0] late_bits;
    early_bits = early[11:0];
    late_bits = late[11:0];
    return {late_bits, early_bits};
  endfunction

  function automatic logic signed [15:0] coefficient(input coefficient_set_t set, input int band, input int index);
    return set[16 * (band * MAX_TAPS + index) +: 16];
  endfunction

  function automatic coefficient_set_t with_coefficient(input coefficient_set_t set, input int band, input int index,
                                                        input logic [15:0] value);
    coefficient_set_t result;
    result = set;
    result[16 * (band * MAX_TAPS + index) +: 16] = value;
    return result;
  endfunction

  function automatic bit sets_equal(input coefficient_set_t a, input coefficient_set_t b, input int taps);
    coefficient_set_t used;
    used = '0;
    for (int i = 0; i < taps; i++) begin
      used[16 * i +: 16] = 16'hFFFF;
      used[16 * (MAX_TAPS + i) +: 16] = 16'hFFFF;
    end
    return ((a ^ b) & used) == '0;
  endfunction

  function automatic string set_text(input coefficient_set_t set, input int taps);
    string text;
    text = "lo";
    for (int b = 0; b < 2; b++) begin
      if (b == 1) text = {text, " | hi"};
      for (int i = 0; i < taps; i++) text = {text, $sformatf(" %0d", coefficient(set, b, i))};
    end
    return text;
  endfunction

  // Small generator so that runs repeat exactly in every simulator.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
