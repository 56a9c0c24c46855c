// Single-path delay-feedback pipeline for the 64-point transform of the trainer.
module transform_engine (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic               run,
  input  logic               in_valid,
  input  logic [2:0]         in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic [2:0]         out_tag,
  output logic [5:0]         out_position,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // PIPELINE OFFSETS
  // Cycles from the input ports to the input of stage s. Stages 1 to 4 add their delay, the output register and the two
  // multiplier stages, and stage 5 its delay, the output register and the rotation register.
  function automatic int stage_offset(input int stage);
    int offset;
    offset = 1;
    for (int s = 1; s < stage; s++) begin
      offset += (64 >> s) + ((s < 5) ? 3 : 2);
    end
    return offset;
  endfunction

  localparam int LATENCY = stage_offset(6) + 2;

  // CLOCK GATE
  logic engine_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_enable),
    .gated_clk   (engine_clk)
  );

  // POSITION AND FRAME SLOTS
  // These registers are on the ungated clock, so that they clear while run is low. The latency lies between 64 and
  // 128 cycles, so a frame leaves during the next input slot and takes its valid and tag from the older slot register.
  logic [5:0] position;
  logic [1:0] slot_valid;
  logic [2:0] slot_tag [2];

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      position <= '0;
      slot_valid <= '0;
      slot_tag[0] <= '0;
      slot_tag[1] <= '0;
    end else begin
      position <= position + 6'd1;
      if (position == 6'd0) begin
        slot_valid <= {slot_valid[0], in_valid};
        slot_tag[0] <= in_tag;
        slot_tag[1] <= slot_tag[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_position <= '0;
    end else begin
      out_position <= position - 6'((LATENCY - 1) % 64);
      if (position == 6'((LATENCY - 1) % 64)) begin
        out_valid <= slot_valid[1];
        out_tag <= slot_tag[1];
      end
    end
  end

  // INPUT REGISTER
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  always_ff @(posedge engine_clk) begin
    input_re <= in_valid ? in_re : '0;
    input_im <= in_valid ? in_im : '0;
  end

  // STAGES 1 TO 4
  logic signed [15:0] multiplied_re [2:5];
  logic signed [15:0] multiplied_im [2:5];

  for (genvar s = 1; s <= 4; s++) begin : g_stage
    logic [5:0]         stage_position;
    logic               combine;
    logic [4:0]         angle;
    logic signed [15:0] stage_re;
    logic signed [15:0] stage_im;
    logic signed [15:0] butterfly_re;
    logic signed [15:0] butterfly_im;

    assign stage_position = position - 6'(stage_offset(s) % 64);
    assign combine = stage_position[6 - s];
    assign angle = combine ? 5'd0 : 5'(stage_position << (s - 1));

    if (s == 1) begin : g_first
      assign stage_re = input_re;
      assign stage_im = input_im;
    end else begin : g_later
      assign stage_re = multiplied_re[s];
      assign stage_im = multiplied_im[s];
    end

    butterfly_stage #(
      .HALF (64 >> s)
    ) u_butterfly (
      .clk     (engine_clk),
      .combine (combine),
      .in_re   (stage_re),
      .in_im   (stage_im),
      .out_re  (butterfly_re),
      .out_im  (butterfly_im)
    );

    twiddle_multiplier u_multiplier (
      .clk    (engine_clk),
      .angle  (angle),
      .in_re  (butterfly_re),
      .in_im  (butterfly_im),
      .out_re (multiplied_re[s + 1]),
      .out_im (multiplied_im[s + 1])
    );
  end

  // STAGE 5
  logic [1:0]         fifth_position;
  logic               rotate;
  logic signed [15:0] fifth_re;
  logic signed [15:0] fifth_im;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;

  // The output register holds the point three behind the stage input, and points at 3 mod 4 turn by -j.
  assign fifth_position = position[1:0] - 2'(stage_offset(5) % 4);
  assign rotate = fifth_position == 2'd2;

  butterfly_stage #(
    .HALF (2)
  ) u_fifth (
    .clk     (engine_clk),
    .combine (fifth_position[1]),
    .in_re   (multiplied_re[5]),
    .in_im   (multiplied_im[5]),
    .out_re  (fifth_re),
    .out_im  (fifth_im)
  );

  // The rotation by -j needs no clipping, because a halved difference is never below -32767.
  always_ff @(posedge engine_clk) begin
    rotated_re <= rotate ? fifth_im : fifth_re;
    rotated_im <= rotate ? -fifth_re : fifth_im;
  end

  // STAGE 6
  logic sixth_combine;

  assign sixth_combine = position[0] ^ 1'(stage_offset(6) % 2);

  butterfly_stage #(
    .HALF (1)
  ) u_sixth (
    .clk     (engine_clk),
    .combine (sixth_combine),
    .in_re   (rotated_re),
    .in_im   (rotated_im),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  // CHECKS
  clock_gate_covers_load: assert property (@(posedge clk) rst || in_valid |-> u_clock_gate.enable);

endmodule
