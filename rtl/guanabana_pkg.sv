// Shared constants of guanabana_dpd.
package guanabana_pkg;

  // FRAME TAGS
  localparam logic [2:0] TAG_X_LO        = 3'd0;
  localparam logic [2:0] TAG_X_HI        = 3'd1;
  localparam logic [2:0] TAG_ERROR       = 3'd2;
  localparam logic [2:0] TAG_ERROR_FIRST = 3'd3;
  localparam logic [2:0] TAG_GRADIENT_LO = 3'd4;
  localparam logic [2:0] TAG_GRADIENT_HI = 3'd5;
  localparam logic [2:0] TAG_FLUSH       = 3'd7;

  // UNIT LATENCIES
  localparam int GRADIENT_LATENCY = 2;  // gradient read to engine input

endpackage
