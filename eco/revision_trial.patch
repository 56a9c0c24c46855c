diff --git a/rtl/axil_registers.sv b/rtl/axil_registers.sv
--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -44,7 +44,7 @@
 );
 
   localparam logic [7:0] VERSION        = 8'd3;
-  localparam logic [7:0] METAL_REVISION = 8'd0;   // raised by every metal-only change
+  localparam logic [7:0] METAL_REVISION = 8'd1;   // raised by every metal-only change
   localparam logic [1:0] OKAY    = 2'b00;
   localparam logic [1:0] SLVERR  = 2'b10;
 
diff --git a/tb/guanabana_dpd_tb_pkg.sv b/tb/guanabana_dpd_tb_pkg.sv
--- a/tb/guanabana_dpd_tb_pkg.sv
+++ b/tb/guanabana_dpd_tb_pkg.sv
@@ -35,7 +35,7 @@
 
   // INFO fields other than TAPS
   localparam logic [7:0] INFO_VERSION        = 8'd3;
-  localparam logic [7:0] INFO_METAL_REVISION = 8'd0;
+  localparam logic [7:0] INFO_METAL_REVISION = 8'd1;
 
   localparam int PHASE_IDLE      = 0;
   localparam int PHASE_CAPTURE   = 1;
