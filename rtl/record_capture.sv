// Record banks of the trainer and the capture of the two bands and the ADC stream.
module record_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,

  input  logic        start,
  input  logic        start_bank,
  input  logic [11:0] start_offset,
  input  logic        cancel,

  input  logic        west_lo_valid,
  input  logic [23:0] west_lo_data,
  input  logic        west_hi_valid,
  input  logic [23:0] west_hi_data,

  input  logic        adc_valid,
  input  logic        adc_missing,
  input  logic [21:0] adc_count,
  input  logic [23:0] adc_data,

  output logic        capturing,
  output logic        done,
  output logic        rejected,
  output logic        lo_invalid,
  output logic        hi_invalid,
  output logic [21:0] stamp,

  input  logic        train_read,
  input  logic        train_bank,
  input  logic [8:0]  train_address,
  output logic [23:0] train_lo,
  output logic [23:0] train_hi,
  output logic [23:0] train_adc,

  input  logic        window_read,
  input  logic        window_bank,
  input  logic [1:0]  window_stream,
  input  logic [8:0]  window_address,
  output logic [23:0] window_data
);

  localparam int MACROS = 12;  // stream, bank, half

  // CLOCK GATE
  logic capture_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | start | cancel | capturing | done),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  // BAND CAPTURE
  logic        bank;
  logic        band_active;
  logic [8:0]  band_address;
  logic        band_write;
  logic [8:0]  band_write_address;
  logic [23:0] band_write_lo;
  logic [23:0] band_write_hi;

  always_ff @(posedge capture_clk) begin
    if (rst || cancel) begin
      band_active <= 1'b0;
      band_write <= 1'b0;
    end else if (start) begin
      band_active <= 1'b1;
      band_write <= 1'b0;
    end else begin
      band_write <= band_active;
      if (band_address == 9'd511) begin
        band_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (start) begin
      bank <= start_bank;
      band_address <= '0;
    end else if (band_active) begin
      band_address <= band_address + 9'd1;
    end
    band_write_address <= band_address;
    band_write_lo <= west_lo_data;
    band_write_hi <= west_hi_data;
  end

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      lo_invalid <= 1'b0;
      hi_invalid <= 1'b0;
    end else if (start) begin
      lo_invalid <= 1'b0;
      hi_invalid <= 1'b0;
    end else if (band_active) begin
      lo_invalid <= lo_invalid | !west_lo_valid;
      hi_invalid <= hi_invalid | !west_hi_valid;
    end
  end

  // ADC CAPTURE
  // The stream word of capture cycle offset / 2 + word is live while adc_wait is zero.
  // An odd offset takes one word more and writes each record word one cycle later.
  logic        adc_active;
  logic [10:0] adc_wait;
  logic [9:0]  adc_word;
  logic        adc_odd;
  logic [11:0] adc_previous;
  logic        adc_write;
  logic [8:0]  adc_write_address;
  logic [23:0] adc_write_data;
  logic        adc_live;
  logic        adc_last;

  assign adc_live = adc_active && adc_wait == '0;
  assign adc_last = adc_word == {adc_odd, {9{!adc_odd}}};

  always_ff @(posedge capture_clk) begin
    if (rst || cancel) begin
      adc_active <= 1'b0;
      adc_write <= 1'b0;
    end else if (start) begin
      adc_active <= 1'b1;
      adc_write <= 1'b0;
    end else begin
      adc_write <= adc_live && (!adc_odd || adc_word != '0);
      if (adc_live && adc_last) begin
        adc_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (start) begin
      adc_wait <= start_offset[11:1];
      adc_odd <= start_offset[0];
      adc_word <= '0;
    end else if (adc_active && !adc_live) begin
      adc_wait <= adc_wait - 11'd1;
    end else if (adc_live) begin
      adc_word <= adc_word + 10'd1;
    end
    adc_previous <= adc_data[23:12];
    adc_write_address <= adc_word[8:0] - {8'd0, adc_odd};
    adc_write_data <= adc_odd ? {adc_data[11:0], adc_previous} : adc_data;
  end

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      rejected <= 1'b0;
    end else if (start) begin
      rejected <= 1'b0;
    end else if (adc_live) begin
      rejected <= rejected | adc_missing | !adc_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      stamp <= '0;
    end else if (adc_live && adc_word == '0) begin
      stamp <= adc_count;
    end
  end

  // RECORD END
  always_ff @(posedge capture_clk) begin
    if (rst || cancel) begin
      capturing <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      capturing <= 1'b1;
      done <= 1'b0;
    end else begin
      done <= adc_write && adc_write_address == 9'd511;
      if (adc_write && adc_write_address == 9'd511) begin
        capturing <= 1'b0;
      end
    end
  end

  // MACRO PORTS
  // Macro index is 4 stream + 2 bank + half, streams in the order lo, hi, ADC.
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [7:0]        macro_address [MACROS];
  logic [31:0]       macro_write_data [MACROS];
  logic [31:0]       macro_read_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_port
    localparam int STREAM = macro / 4;
    localparam logic BANK = 1'((macro / 2) % 2);
    localparam logic HALF = 1'(macro % 2);
    logic write;
    logic train;
    logic window;

    if (STREAM == 2) begin : g_adc
      assign write = adc_write && adc_write_address[8] == HALF && bank == BANK;
      assign macro_write_data[macro] = {8'd0, adc_write_data};
    end else begin : g_band
      assign write = band_write && band_write_address[8] == HALF && bank == BANK;
      assign macro_write_data[macro] = {8'd0, STREAM == 0 ? band_write_lo : band_write_hi};
    end

    assign train = train_read && train_bank == BANK && train_address[8] == HALF;
    assign window = window_read && window_bank == BANK && window_address[8] == HALF && window_stream == 2'(STREAM);
    assign macro_enable[macro] = write || train || window;
    assign macro_write[macro] = write;
    assign macro_address[macro] = write ? (STREAM == 2 ? adc_write_address[7:0] : band_write_address[7:0]) : train ? train_address[7:0] : window_address[7:0];
  end

  // RECORD MACROS
  record_ram u_record_lo_0_0 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[0]), .write_enable(macro_write[0]), .address(macro_address[0]), .write_data(macro_write_data[0]), .read_data(macro_read_data[0]));
  record_ram u_record_lo_0_1 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[1]), .write_enable(macro_write[1]), .address(macro_address[1]), .write_data(macro_write_data[1]), .read_data(macro_read_data[1]));
  record_ram u_record_lo_1_0 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[2]), .write_enable(macro_write[2]), .address(macro_address[2]), .write_data(macro_write_data[2]), .read_data(macro_read_data[2]));
  record_ram u_record_lo_1_1 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[3]), .write_enable(macro_write[3]), .address(macro_address[3]), .write_data(macro_write_data[3]), .read_data(macro_read_data[3]));
  record_ram u_record_hi_0_0 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[4]), .write_enable(macro_write[4]), .address(macro_address[4]), .write_data(macro_write_data[4]), .read_data(macro_read_data[4]));
  record_ram u_record_hi_0_1 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[5]), .write_enable(macro_write[5]), .address(macro_address[5]), .write_data(macro_write_data[5]), .read_data(macro_read_data[5]));
  record_ram u_record_hi_1_0 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[6]), .write_enable(macro_write[6]), .address(macro_address[6]), .write_data(macro_write_data[6]), .read_data(macro_read_data[6]));
  record_ram u_record_hi_1_1 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[7]), .write_enable(macro_write[7]), .address(macro_address[7]), .write_data(macro_write_data[7]), .read_data(macro_read_data[7]));
  record_ram u_record_adc_0_0 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[8]), .write_enable(macro_write[8]), .address(macro_address[8]), .write_data(macro_write_data[8]), .read_data(macro_read_data[8]));
  record_ram u_record_adc_0_1 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[9]), .write_enable(macro_write[9]), .address(macro_address[9]), .write_data(macro_write_data[9]), .read_data(macro_read_data[9]));
  record_ram u_record_adc_1_0 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[10]), .write_enable(macro_write[10]), .address(macro_address[10]), .write_data(macro_write_data[10]), .read_data(macro_read_data[10]));
  record_ram u_record_adc_1_1 (.clk(clk), .scan_enable(scan_enable), .enable(macro_enable[11]), .write_enable(macro_write[11]), .address(macro_address[11]), .write_data(macro_write_data[11]), .read_data(macro_read_data[11]));

  // READ SELECT
  logic [1:0] train_select;
  logic [1:0] window_select;
  logic [1:0] window_select_stream;

  always_ff @(posedge clk) begin
    train_select <= {train_bank, train_address[8]};
    window_select <= {window_bank, window_address[8]};
    window_select_stream <= window_stream;
  end

  assign train_lo = macro_read_data[{2'd0, train_select}][23:0];
  assign train_hi = macro_read_data[{2'd1, train_select}][23:0];
  assign train_adc = macro_read_data[{2'd2, train_select}][23:0];

  always_comb begin
    case (window_select_stream)
      2'd0:    window_data = macro_read_data[{2'd0, window_select}][23:0];
      2'd1:    window_data = macro_read_data[{2'd1, window_select}][23:0];
      2'd2:    window_data = macro_read_data[{2'd2, window_select}][23:0];
      default: window_data = '0;
    endcase
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) start |-> !capturing);
  assert property (@(posedge clk) disable iff (rst) !(train_read && window_read && train_bank == window_bank));
  assert property (@(posedge clk) disable iff (rst) capturing |-> !(train_read && train_bank == bank));
  assert property (@(posedge clk) disable iff (rst) capturing |-> !(window_read && window_bank == bank));

  // Clock gate enable
  clock_gate_covers_load: assert property (@(posedge clk) rst || start || cancel || band_active || band_write || adc_active || adc_write || capturing || done |-> u_clock_gate.enable);

endmodule
