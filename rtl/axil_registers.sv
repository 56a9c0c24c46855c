// AXI4-Lite slave with the cfg registers and the path to the core registers.
module axil_registers #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        reply,
  input  logic        reply_error,
  input  logic [31:0] reply_data,

  output logic        enable,
  output logic        continuous,
  output logic [15:0] step,
  output logic [5:0]  band_edge,
  output logic [5:0]  band_width,
  output logic [11:0] trigger_offset,
  output logic [4:0]  grad_shift,
  output logic [8:0]  record_word,
  output logic [1:0]  record_stream,
  output logic [1:0]  output_mute
);

  localparam logic [7:0] VERSION        = 8'd7;
  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;

  // ADDRESS MAP
  localparam logic [2:0] INFO           = 3'd0;
  localparam logic [2:0] CTRL           = 3'd1;
  localparam logic [2:0] STEP           = 3'd2;
  localparam logic [2:0] BAND_EDGE      = 3'd3;
  localparam logic [2:0] TRIGGER_OFFSET = 3'd4;
  localparam logic [2:0] GRAD_SHIFT     = 3'd5;
  localparam logic [2:0] RECORD_ADDR    = 3'd6;
  localparam logic [9:0] OUTPUT_MUTE    = 10'h010;   // word address of 0x040

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        awready_held;
  logic        wready_held;
  logic        arready_held;
  logic        bvalid_held;
  logic        rvalid_held;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        register_write;    // opens the register file gate for one edge
  logic        register_clk;
  logic        access_clk;
  logic        access_start;      // AW and W, or AR, accepted in IDLE
  logic        access_load;
  logic [4:0]  grad_shift_field;
  logic [31:0] register_value;

  // A page is 32 bytes (address bits 11:5).
  function automatic logic is_register(input logic [6:0] page);
    return page == 7'd0;
  endfunction

  function automatic logic is_core(input logic [6:0] page);
    return page == 7'd1 || page[6:3] == 4'd1;
  endfunction

  // TRANSACTION
  // Ready is registered because the AXI budget leaves no room for a path from
  // valid to ready. A write therefore waits until AW and W are both valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      awready_held   <= 1'b0;
      wready_held    <= 1'b0;
      arready_held   <= 1'b0;
      bvalid_held    <= 1'b0;
      rvalid_held    <= 1'b0;
      request        <= 1'b0;
      register_write <= 1'b0;
    end else begin
      request        <= 1'b0;
      register_write <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            state          <= ACCEPT;
            awready_held   <= 1'b1;
            wready_held    <= 1'b1;
            register_write <= is_register(s_axil_awaddr[11:5]);
          end else if (s_axil_arvalid) begin
            state          <= ACCEPT;
            arready_held   <= 1'b1;
          end
        end

        ACCEPT: begin
          awready_held <= 1'b0;
          wready_held  <= 1'b0;
          arready_held <= 1'b0;
          if (is_core(access_address[11:5])) begin
            state   <= WAIT_CORE;
            request <= 1'b1;
          end else if (access_write) begin
            state       <= WRITE_RESPONSE;
            bvalid_held <= 1'b1;
          end else begin
            state       <= READ_RESPONSE;
            rvalid_held <= 1'b1;
          end
        end

        WAIT_CORE: begin
          if (reply) begin
            if (access_write) begin
              state       <= WRITE_RESPONSE;
              bvalid_held <= 1'b1;
            end else begin
              state       <= READ_RESPONSE;
              rvalid_held <= 1'b1;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state       <= IDLE;
            bvalid_held <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state       <= IDLE;
            rvalid_held <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACCESS AND RESPONSE REGISTERS
  // These change only at the handshake in IDLE, in ACCEPT and at the reply in
  // WAIT_CORE, so they sit behind a gate of their own.
  assign access_start = state == IDLE && ((s_axil_awvalid && s_axil_wvalid) || s_axil_arvalid);
  assign access_load  = rst || access_start || state == ACCEPT || (state == WAIT_CORE && reply);

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      s_axil_bresp   <= OKAY;
      s_axil_rresp   <= OKAY;
      s_axil_rdata   <= '0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            access_write   <= 1'b1;
            access_address <= s_axil_awaddr;
            access_data    <= s_axil_wdata;
          end else if (s_axil_arvalid) begin
            access_write   <= 1'b0;
            access_address <= s_axil_araddr;
          end
        end

        ACCEPT: begin
          if (!is_core(access_address[11:5])) begin
            if (access_write) begin
              s_axil_bresp <= OKAY;
            end else begin
              s_axil_rresp <= OKAY;
              s_axil_rdata <= register_value;
            end
          end
        end

        WAIT_CORE: begin
          if (reply) begin
            if (access_write) begin
              s_axil_bresp <= reply_error ? SLVERR : OKAY;
            end else begin
              s_axil_rresp <= reply_error ? SLVERR : OKAY;
              s_axil_rdata <= reply_error ? 32'd0 : reply_data;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // The reset asserts asynchronously, so the handshake outputs drop with it
  // and not at the next edge.
  assign s_axil_awready = awready_held && !rst;
  assign s_axil_wready  = wready_held && !rst;
  assign s_axil_arready = arready_held && !rst;
  assign s_axil_bvalid  = bvalid_held && !rst;
  assign s_axil_rvalid  = rvalid_held && !rst;

  assign request_write   = access_write;
  assign request_address = access_address;
  assign request_data    = access_data;

  // REGISTER FILE
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write || rst),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      enable           <= 1'b0;
      continuous       <= 1'b0;
      step             <= '0;
      band_edge        <= 6'd16;
      band_width       <= 6'd2;
      trigger_offset   <= '0;
      grad_shift_field <= '0;
      record_word      <= '0;
      record_stream    <= '0;
    end else if (register_write) begin
      case (access_address[4:2])
        CTRL: begin
          enable     <= access_data[0];
          continuous <= access_data[1];
        end
        STEP: begin
          step <= access_data[15:0];
        end
        BAND_EDGE: begin
          band_edge  <= access_data[5:0];
          band_width <= access_data[13:8];
        end
        TRIGGER_OFFSET: begin
          trigger_offset <= access_data[11:0];
        end
        GRAD_SHIFT: begin
          grad_shift_field <= access_data[4:0];
        end
        RECORD_ADDR: begin
          record_word   <= access_data[8:0];
          record_stream <= access_data[10:9];
        end
        default: begin
        end
      endcase
    end
  end

  // OUTPUT MUTE
  // The mute loads at the edge of the AW and W handshake, as the register file
  // does, but on the ungated clock with a load enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      output_mute <= '0;
    end else if (state == ACCEPT && access_write && access_address[11:2] == OUTPUT_MUTE) begin
      output_mute <= access_data[1:0];
    end
  end

  // METAL REVISION
  logic [7:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal_revision
    metal_revision_bit #(
      .VALUE (guanabana_pkg::METAL_REVISION[bit_index])
    ) u_bit (
      .value (metal_revision[bit_index])
    );
  end

  // GRAD_SHIFT reads back as written and acts as 16 above 16.
  assign grad_shift = grad_shift_field > 5'd16 ? 5'd16 : grad_shift_field;

  // READ MUX
  always_comb begin
    register_value = '0;
    case (access_address[4:2])
      INFO: begin
        register_value[7:0]  = 8'(TAPS);
        register_value[15:8] = VERSION;
        register_value[23:16] = metal_revision;
      end
      CTRL: begin
        register_value[0] = enable;
        register_value[1] = continuous;
      end
      STEP: begin
        register_value[15:0] = step;
      end
      BAND_EDGE: begin
        register_value[5:0]  = band_edge;
        register_value[13:8] = band_width;
      end
      TRIGGER_OFFSET: begin
        register_value[11:0] = trigger_offset;
      end
      GRAD_SHIFT: begin
        register_value[4:0] = grad_shift_field;
      end
      RECORD_ADDR: begin
        register_value[8:0]  = record_word;
        register_value[10:9] = record_stream;
      end
      default: begin
      end
    endcase
    if (!is_register(access_address[11:5])) begin
      register_value = '0;
    end
    if (access_address[11:2] == OUTPUT_MUTE) begin
      register_value[1:0] = output_mute;
    end
  end

  // CHECKS
  access_gate_covers_load: assert property (@(posedge clk) rst || state == IDLE && (s_axil_awvalid && s_axil_wvalid || s_axil_arvalid) || state == ACCEPT && !is_core(access_address[11:5]) || state == WAIT_CORE && reply |-> u_access_gate.enable);
  register_gate_covers_load: assert property (@(posedge clk) rst || register_write |-> u_register_gate.enable);

  // Any other grade would read the 1.41 GHz grade's revision.
  known_speed_grade: assert property (@(posedge clk) guanabana_pkg::SPEED_GRADE == 1410 || guanabana_pkg::SPEED_GRADE == 1600);

endmodule
