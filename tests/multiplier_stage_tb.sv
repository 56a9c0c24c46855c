// Every operand times every coefficient byte through the filter lane's first multiplier stage.
module multiplier_stage_tb;

  localparam int TAPS = 12;
  localparam int PAIRS = 4096 * 256;
  localparam int SHOWN = 4;

  logic                   clk = 1'b0;
  logic [12*(TAPS+1)-1:0] window;
  logic [16*TAPS-1:0]     coefficients;
  logic [23:0]            result;
  logic [11:0]            operands [TAPS+1];
  logic [7:0]             low_bytes [TAPS];
  logic [7:0]             high_bytes [TAPS];
  int                     low_errors = 0;
  int                     high_errors = 0;
  int                     checked = 0;

  cross_band_fir #(
    .TAPS(TAPS)
  ) u_lane (
    .clk          (clk),
    .window       (window),
    .coefficients (coefficients),
    .own          (24'd0),
    .result       (result)
  );

  always #2 clk = !clk;

  // REFERENCE
  function automatic logic [19:0] low_product(input logic [11:0] operand, input logic [7:0] value);
    return 20'($signed(operand) * $signed({1'b0, value}));
  endfunction

  function automatic logic [19:0] high_product(input logic [11:0] operand, input logic [7:0] value);
    return 20'($signed(operand) * $signed(value));
  endfunction

  // CHECK ONE CYCLE
  // Multiplier (tap, half) reads window sample tap + half and coefficient tap.
  task automatic check_cycle();
    logic [19:0] expected;
    logic [19:0] seen;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int half = 0; half < 2; half++) begin
        expected = low_product(operands[tap+half], low_bytes[tap]);
        seen = (half == 0) ? u_lane.g_sample[0].partial_low[tap] : u_lane.g_sample[1].partial_low[tap];
        if (seen !== expected) begin
          if (low_errors < SHOWN) begin
            $display("partial_low tap %0d half %0d: %0d * %0d gave %h, expected %h",
                     tap, half, $signed(operands[tap+half]), low_bytes[tap], seen, expected);
          end
          low_errors++;
        end
        expected = high_product(operands[tap+half], high_bytes[tap]);
        seen = (half == 0) ? u_lane.g_sample[0].partial_high[tap] : u_lane.g_sample[1].partial_high[tap];
        if (seen !== expected) begin
          if (high_errors < SHOWN) begin
            $display("partial_high tap %0d half %0d: %0d * %0d gave %h, expected %h",
                     tap, half, $signed(operands[tap+half]), $signed(high_bytes[tap]), seen, expected);
          end
          high_errors++;
        end
      end
    end
    checked++;
  endtask

  // SWEEP
  // Each multiplier gets its own fixed offsets on the operand and on both
  // bytes, so that every multiplier meets every pair once in the sweep.
  initial begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int sample = 0; sample <= TAPS; sample++) begin
        operands[sample] = 12'(pair / 256 + 317 * sample);
        window[12*sample +: 12] = operands[sample];
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        low_bytes[tap] = 8'(pair + 37 * tap);
        high_bytes[tap] = 8'(pair + 37 * tap + 101);
        coefficients[16*tap +: 16] = {high_bytes[tap], low_bytes[tap]};
      end
      @(posedge clk);
      #1;
      check_cycle();
    end

    if (low_errors == 0 && checked == PAIRS) begin
      $display("PASS partial_low %0d products of each of %0d multipliers", checked, 2 * TAPS);
    end else begin
      $display("FAIL partial_low %0d of %0d products differ", low_errors, 2 * TAPS * checked);
    end
    if (high_errors == 0 && checked == PAIRS) begin
      $display("PASS partial_high %0d products of each of %0d multipliers", checked, 2 * TAPS);
    end else begin
      $display("FAIL partial_high %0d of %0d products differ", high_errors, 2 * TAPS * checked);
    end
    if (low_errors != 0 || high_errors != 0 || checked != PAIRS) begin
      $error("multiplier stage differs from the plain product");
    end
    $finish;
  end

endmodule
