diff -ru a/rtl/amo_pkg.sv b/rtl/amo_pkg.sv
--- a/rtl/amo_pkg.sv
+++ b/rtl/amo_pkg.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] REG_COMMAND = 12'h010;
   localparam logic [11:0] REG_STATUS = 12'h014;
   localparam logic [11:0] REG_ID = 12'h018;
-  localparam logic [31:0] BLOCK_ID = 32'h414D_4F01;
+  localparam logic [31:0] BLOCK_ID = 32'h414D_4F02;
 
   localparam int PORTS = 4;
   localparam int SLICES = 8;
diff -ru a/rtl/rtr_ingress.sv b/rtl/rtr_ingress.sv
--- a/rtl/rtr_ingress.sv
+++ b/rtl/rtr_ingress.sv
@@ -40,6 +40,7 @@
   request_t         head_data;
   request_t         spare_data;
   logic [2:0]       spare_bank;
+  logic [2:0]       request_bank;
   logic [2:0]       next_bank;
   logic             head_valid;
   logic             spare_valid;
@@ -79,7 +80,10 @@
 
   // The slice select is decoded before the head register, so arbitration starts from a
   // register.
-  assign next_bank = spare_valid ? spare_bank : req_offset[5:3];
+  // Bank k serves the offsets whose bits 5:3 XOR 8:6 equal k, so one field of
+  // consecutive 64-byte records rotates through the banks.
+  assign request_bank = req_offset[5:3] ^ req_offset[8:6];
+  assign next_bank = spare_valid ? spare_bank : request_bank;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -122,7 +126,7 @@
 
   always_ff @(posedge spare_clk) begin
     spare_data <= request_in;
-    spare_bank <= req_offset[5:3];
+    spare_bank <= request_bank;
   end
 
   // Only a compare-swap reads its swap value, so each entry takes that value
