module axil_checker
  import guanabana_dpd_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready
);

  int failures = 0;
  bit armed = 1'b0;            // set once the first cfg reset has been released
  int writes_open = 0;
  int reads_open = 0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  int responses = 0;
  int reset_samples = 0;
  logic       last_bvalid = 1'b0;
  logic       last_bready = 1'b0;
  logic [1:0] last_bresp;
  logic       last_rvalid = 1'b0;
  logic       last_rready = 1'b0;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  bit          rdata_known = 1'b0;   // last_rdata was sampled out of cfg reset

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0t axil_checker: %s", $time, message);
    $error("axil_checker: %s", message);
  endtask

  function automatic bit known(input logic value);
    return (value === 1'b0) || (value === 1'b1);
  endfunction

  // Sample half a core period before every cfg_clk rising edge, where the
  // bench inputs and the slave outputs are both settled.
  always @(negedge core_clk) begin
    if (cfg_clk === 1'b0) begin
      if (cfg_rst_n !== 1'b1) begin
        // The outputs are synchronous, so the first edge after assertion may still show them.
        reset_samples++;
        if (armed && reset_samples > 1) begin
          if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
            fail($sformatf("ready or valid high during cfg reset (aw %b w %b ar %b b %b r %b)",
                           awready, wready, arready, bvalid, rvalid));
        end
        writes_open = 0;
        reads_open = 0;
        last_bvalid = 1'b0;
        last_rvalid = 1'b0;
        rdata_known = 1'b0;
      end else begin
        reset_samples = 0;
        armed = 1'b1;
        check_cycle();
      end
    end
  end

  task automatic check_cycle();
    bit write_handshake;
    bit read_handshake;

    if (!known(awready) || !known(wready) || !known(arready) || !known(bvalid) || !known(rvalid))
      fail($sformatf("unknown handshake output (aw %b w %b ar %b b %b r %b)", awready, wready, arready, bvalid, rvalid));
    if (bvalid === 1'b1 && (^bresp === 1'bx || bresp == 2'b01 || bresp == 2'b11))
      fail($sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
    if (rvalid === 1'b1 && (^rresp === 1'bx || rresp == 2'b01 || rresp == 2'b11))
      fail($sformatf("rresp %b is neither OKAY nor SLVERR", rresp));
    if (rvalid === 1'b1 && ^rdata === 1'bx)
      fail($sformatf("rdata %h has unknown bits", rdata));

    // Held responses
    if (last_bvalid && !last_bready) begin
      if (bvalid !== 1'b1) fail("bvalid dropped before bready");
      else if (bresp !== last_bresp) fail("bresp changed while waiting for bready");
    end
    if (last_rvalid && !last_rready) begin
      if (rvalid !== 1'b1) fail("rvalid dropped before rready");
      else if (rresp !== last_rresp || rdata !== last_rdata) fail("read response changed while waiting for rready");
    end

    // Read data holds from one read response to the next.
    if (rdata_known && rvalid !== 1'b1 && rdata !== last_rdata)
      fail($sformatf("rdata changed from %h to %h with no read response", last_rdata, rdata));

    // Responses retire the open access
    if (bvalid === 1'b1 && !(last_bvalid && !last_bready) && writes_open == 0)
      fail("write response without an accepted write");
    if (rvalid === 1'b1 && !(last_rvalid && !last_rready) && reads_open == 0)
      fail("read response without an accepted read");
    if (bvalid === 1'b1 && bready === 1'b1) begin
      writes_open--;
      responses++;
    end
    if (rvalid === 1'b1 && rready === 1'b1) begin
      reads_open--;
      responses++;
    end

    // New accesses
    write_handshake = (awvalid === 1'b1 && awready === 1'b1);
    if ((awvalid === 1'b1 && awready === 1'b1) != (wvalid === 1'b1 && wready === 1'b1))
      fail("AW and W were not accepted together");
    read_handshake = (arvalid === 1'b1 && arready === 1'b1);
    if (write_handshake) begin
      writes_open++;
      writes_accepted++;
    end
    if (read_handshake) begin
      reads_open++;
      reads_accepted++;
    end
    if (writes_open + reads_open > 1)
      fail($sformatf("%0d writes and %0d reads open at once", writes_open, reads_open));

    last_bvalid = (bvalid === 1'b1);
    last_bready = (bready === 1'b1);
    last_bresp = bresp;
    last_rvalid = (rvalid === 1'b1);
    last_rready = (rready === 1'b1);
    last_rresp = rresp;
    last_rdata = rdata;
    rdata_known = 1'b1;
  endtask

  task automatic check_quiet();
    if (writes_open != 0 || reads_open != 0)
      fail($sformatf("%0d writes and %0d reads still open at the end", writes_open, reads_open));
  endtask

endmodule
