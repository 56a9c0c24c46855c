// Shared constants of guanabana_dpd.
package guanabana_pkg;

  // SPEED GRADE
  // Every build defines SPEED_GRADE as the grade in MHz (1410 or 1600). A build without the define stops here rather
  // than take a grade by default.
  localparam int SPEED_GRADE = `SPEED_GRADE;

  // METAL REVISIONS
  // Each grade has masks of its own, so a metal-only change raises the revision of its own grade alone.
  localparam logic [7:0] METAL_REVISION_1410 = 8'd0;
  localparam logic [7:0] METAL_REVISION_1600 = 8'd0;
  localparam logic [7:0] METAL_REVISION      = (SPEED_GRADE == 1600) ? METAL_REVISION_1600 : METAL_REVISION_1410;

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
