module axil_master
  import guanabana_dpd_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  int failures = 0;
  int timeout_cycles = 2000;
  int response_delay = 0;      // cfg cycles that bready and rready stay low once a response is offered
  int accept_edge;             // cfg_clk rising edge that accepted the last access
  int cfg_edge = 0;            // cfg_clk rising edges so far
  int total_cycles;            // cfg cycles from presenting the last access to its last response
  bit cancel = 1'b0;           // set while cfg_rst_n is asserted, because pending responses are lost

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge cfg_clk) cfg_edge++;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0t axil_master: %s", $time, message);
    $error("axil_master: %s", message);
  endtask

  // Inputs change half a core period after a cfg_clk rising edge, and
  // outputs are sampled half a core period before the next one.
  task automatic to_pre_edge();
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic to_post_edge();
    @(negedge core_clk);
    while (cfg_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) to_post_edge();
  endtask

  // TRANSACTIONS
  // One engine serves writes, reads and both presented in the same cycle.
  task automatic transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                          input bit do_read, input logic [11:0] read_address,
                          output logic [1:0] write_response, output logic [1:0] read_response,
                          output logic [31:0] read_data);
    bit write_accepted;
    bit read_accepted;
    bit write_done;
    bit read_done;
    bit take_write;
    bit take_read;
    bit write_ready_seen;
    bit read_ready_seen;
    int write_wait;
    int read_wait;
    int cycles;

    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    write_accepted = !do_write;
    read_accepted = !do_read;
    write_done = !do_write;
    read_done = !do_read;
    write_wait = 0;
    read_wait = 0;
    cycles = 0;

    to_post_edge();
    if (do_write) begin
      awaddr = write_address;
      awvalid = 1'b1;
      wdata = write_data;
      wstrb = 4'hF;
      wvalid = 1'b1;
    end
    if (do_read) begin
      araddr = read_address;
      arvalid = 1'b1;
    end

    while (!(write_done && read_done)) begin
      to_pre_edge();
      cycles++;
      if (cancel) begin
        abandon();
        break;
      end
      if (cycles > timeout_cycles) begin
        fail($sformatf("no response within %0d cfg cycles (write %0b 0x%03h, read %0b 0x%03h)",
                       timeout_cycles, do_write, write_address, do_read, read_address));
        break;
      end

      take_write = !write_done && write_accepted && bready && (bvalid === 1'b1);
      take_read = !read_done && read_accepted && rready && (rvalid === 1'b1);
      write_ready_seen = !write_accepted && (awready === 1'b1) && (wready === 1'b1);
      read_ready_seen = !read_accepted && (arready === 1'b1);
      if (take_write) write_response = bresp;
      if (take_read) begin
        read_response = rresp;
        read_data = rdata;
      end
      if (!write_accepted && ((awready === 1'b1) != (wready === 1'b1)))
        fail($sformatf("write 0x%03h: awready %b and wready %b differ", write_address, awready, wready));

      to_post_edge();
      if (write_ready_seen) begin
        write_accepted = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        awaddr = '0;
        wdata = '0;
        accept_edge = cfg_edge;
      end
      if (read_ready_seen) begin
        read_accepted = 1'b1;
        arvalid = 1'b0;
        araddr = '0;
        accept_edge = cfg_edge;
      end
      if (take_write) begin
        write_done = 1'b1;
        bready = 1'b0;
      end
      if (take_read) begin
        read_done = 1'b1;
        rready = 1'b0;
      end

      // Hold the response ready low for a while to check that the slave keeps its response.
      if (write_accepted && !write_done && !bready) begin
        if (bvalid === 1'b1) write_wait++;
        if (bvalid === 1'b1 && write_wait > response_delay) bready = 1'b1;
        if (response_delay == 0) bready = 1'b1;
      end
      if (read_accepted && !read_done && !rready) begin
        if (rvalid === 1'b1) read_wait++;
        if (rvalid === 1'b1 && read_wait > response_delay) rready = 1'b1;
        if (response_delay == 0) rready = 1'b1;
      end
    end
    total_cycles = cycles;
  endtask

  // REQUESTS
  // Tests hand their accesses to one serving process, which keeps the
  // simulator from copying the transfer into every call.
  bit          request = 1'b0;
  bit          request_write;
  bit          request_read;
  logic [11:0] request_write_address;
  logic [31:0] request_write_data;
  logic [11:0] request_read_address;
  logic [1:0]  result_write_response;
  logic [1:0]  result_read_response;
  logic [31:0] result_read_data;

  initial begin
    forever begin
      wait (request === 1'b1);
      transfer(request_write, request_write_address, request_write_data, request_read, request_read_address,
               result_write_response, result_read_response, result_read_data);
      request = 1'b0;
    end
  end

  task automatic access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                        input bit do_read, input logic [11:0] read_address);
    request_write = do_write;
    request_write_address = write_address;
    request_write_data = write_data;
    request_read = do_read;
    request_read_address = read_address;
    request = 1'b1;
    wait (request === 1'b0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    access(1'b1, address, data, 1'b0, '0);
    response = result_write_response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    access(1'b0, '0, '0, 1'b1, address);
    response = result_read_response;
    data = result_read_data;
  endtask

  task automatic write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [11:0] read_address, output logic [1:0] write_response,
                            output logic [31:0] read_data, output logic [1:0] read_response);
    access(1'b1, write_address, write_data, 1'b1, read_address);
    write_response = result_write_response;
    read_response = result_read_response;
    read_data = result_read_data;
  endtask

  // Drop every request at once, as a master does when its reset is asserted.
  task automatic abandon();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

endmodule
