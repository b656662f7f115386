diff -ru a/tb/amo_ref_pkg.sv b/tb/amo_ref_pkg.sv
--- a/tb/amo_ref_pkg.sv
+++ b/tb/amo_ref_pkg.sv
@@ -31,7 +31,13 @@
   localparam logic [11:0] ADDR_COMMAND = 12'h010;
   localparam logic [11:0] ADDR_STATUS = 12'h014;
   localparam logic [11:0] ADDR_ID = 12'h018;
+`ifdef BANK_MAP_RELEASE_1_1
   localparam logic [31:0] ID_VALUE = 32'h414D_4F01;
+  localparam bit HASHED_BANKS = 1'b0;
+`else
+  localparam logic [31:0] ID_VALUE = 32'h414D_4F02;
+  localparam bit HASHED_BANKS = 1'b1;
+`endif
   localparam int COMMAND_WRITE = 8;
   localparam int STATUS_TABLE_READY = 0;
   localparam int STATUS_ASLEEP = 1;
@@ -68,8 +74,20 @@
     return STATUS_DONE;
   endfunction
 
+  // Bank k serves the offsets whose bits 5:3 XOR bits 8:6 equal k, and the bank word
+  // is offset bits 21:6. Release 1.1 took bits 5:3 alone (BANK_MAP_RELEASE_1_1).
+  function automatic logic [2:0] bank_hash(logic [15:0] word);
+    return HASHED_BANKS ? word[2:0] : 3'd0;
+  endfunction
+
   function automatic int bank_of(logic [21:0] offset);
-    return int'(offset[5:3]);
+    return int'(offset[5:3] ^ bank_hash(offset[21:6]));
+  endfunction
+
+  // The directed cases give offsets by release 1.1's map (bank = bits 5:3), so
+  // each case keeps its bank and word.
+  function automatic logic [21:0] case_offset(logic [21:0] offset);
+    return {offset[21:6], offset[5:3] ^ bank_hash(offset[21:6]), offset[2:0]};
   endfunction
 
   function automatic int word_key(int bank, logic [15:0] word);
@@ -77,7 +95,7 @@
   endfunction
 
   function automatic logic [21:0] offset_of(int bank, logic [15:0] word);
-    return {word, bank[2:0], 3'b000};
+    return {word, bank[2:0] ^ bank_hash(word), 3'b000};
   endfunction
 
   // new value of one operation, returns 1 when the bank is written
diff -ru a/tb/pincoya_tb.sv b/tb/pincoya_tb.sv
--- a/tb/pincoya_tb.sv
+++ b/tb/pincoya_tb.sv
@@ -13,6 +13,20 @@
   localparam int MODE_ALL_BANKS = 5;
   localparam int MODE_ONE_BANK = 6;
   localparam int MODE_HOT_SPREAD = 7;
+  localparam int MODE_RECORD_FIELD = 8;
+  localparam int MODE_UNIT_STRIDE = 9;
+
+  // Every port adds to one field of consecutive 64-byte records in its own region.
+  // The ports start two records apart, so each cycle's four requests hit four banks
+  // under the hashed map and one bank under the map of release 1.1.
+  localparam logic [5:0] RECORD_FIELD = 6'h18;
+  localparam int RECORD_REGION = 8192;
+
+  // Every port walks consecutive 8-byte words of its own region, the ports one
+  // word apart. Under release 1.1's map each cycle's four requests hit four
+  // banks; under the hashed map two ports meet on one bank whenever one has
+  // crossed a 64-byte boundary and the other has not.
+  localparam int STRIDE_REGION = 65536;
 
   // bank answer inside a write window
   localparam int ANSWER_RANDOM = 0;
@@ -320,6 +334,8 @@
   logic [15:0] one_word = '0;
   int hot_percent = 50;
   int spread_bank [PORTS];
+  int record_index [PORTS];
+  int stride_index [PORTS];
 
   // translation scoreboard
   typedef struct {
@@ -775,7 +791,8 @@
         end
       end
 
-      MODE_OWN_BANK, MODE_ONE_WORD, MODE_RANDOM, MODE_ALL_BANKS, MODE_ONE_BANK, MODE_HOT_SPREAD: begin
+      MODE_OWN_BANK, MODE_ONE_WORD, MODE_RANDOM, MODE_ALL_BANKS, MODE_ONE_BANK, MODE_HOT_SPREAD,
+      MODE_RECORD_FIELD, MODE_UNIT_STRIDE: begin
         if (port_random[p].chance(port_rate[p])) begin
           if (port_mode[p] == MODE_OWN_BANK) begin
             bank = p;
@@ -805,6 +822,16 @@
             spread_bank[p] = (spread_bank[p] + 1) % BANKS;
             word = 16'(16'h0100 + 16'(4 * p) + 16'(port_random[p].below(4)));
             opcode = 4'(port_random[p].below(12));
+          end else if (port_mode[p] == MODE_RECORD_FIELD) begin
+            word = 16'(record_index[p]);
+            bank = bank_of({word, RECORD_FIELD});
+            record_index[p]++;
+            opcode = OP_ADD;
+          end else if (port_mode[p] == MODE_UNIT_STRIDE) begin
+            word = 16'(stride_index[p] >> 3);
+            bank = bank_of({word, 3'(stride_index[p]), 3'b000});
+            stride_index[p]++;
+            opcode = OP_ADD;
           end else begin
             pick_word(p, bank, word);
             opcode = 4'(port_random[p].below(12));
@@ -1614,6 +1641,43 @@
       fail($sformatf("%0d replies in %0d cycles to one word, below one per cycle", measure_replies, measure_cycles));
   endtask
 
+  task automatic test_record_field();
+    all_ready();
+    for (int p = 0; p < PORTS; p++) begin
+      record_index[p] = p * RECORD_REGION + 2 * p;
+      port_mode[p] = MODE_RECORD_FIELD;
+      port_rate[p] = 100;
+    end
+    wait_cycles(100);
+    start_measure();
+    wait_cycles(1500);
+    measure = 1'b0;
+    stop_traffic();
+    $display("FIGURE record_field_atomics_per_cycle %0.3f", real'(measure_replies) / real'(measure_cycles));
+
+    // the map of release 1.1 puts every port on one bank, so its figure is only printed
+    if (HASHED_BANKS && measure_replies < 4 * measure_cycles)
+      fail($sformatf("%0d replies in %0d cycles to one field of consecutive records, below four atomics per cycle",
+                     measure_replies, measure_cycles));
+  endtask
+
+  // The hashed map trades this pattern for the record field's, so its figure is
+  // recorded and not held to four.
+  task automatic test_unit_stride();
+    all_ready();
+    for (int p = 0; p < PORTS; p++) begin
+      stride_index[p] = p * STRIDE_REGION + p;
+      port_mode[p] = MODE_UNIT_STRIDE;
+      port_rate[p] = 100;
+    end
+    wait_cycles(100);
+    start_measure();
+    wait_cycles(1500);
+    measure = 1'b0;
+    stop_traffic();
+    $display("FIGURE unit_stride_atomics_per_cycle %0.3f", real'(measure_replies) / real'(measure_cycles));
+  endtask
+
   task automatic test_latency();
     power_on();
     program_table();
@@ -2275,7 +2339,7 @@
       p = int'(item[167:160]) % PORTS;
       wait_cycles(int'(item[183:168]));
       case (item[191:184])
-        8'd1: send_directed(p, item[149:128], item[155:152], item[127:64], item[63:0], 0);
+        8'd1: send_directed(p, case_offset(item[149:128]), item[155:152], item[127:64], item[63:0], 0);
         8'd2: rsp_hold_low[p] = !item[64];
         8'd3: wait_router_idle(4000);
         8'd4: pwr_sleep_req = item[64];
@@ -2374,6 +2438,8 @@
       "same_address": begin
         run_limit = 8000;
         test_same_address();
+        test_record_field();
+        test_unit_stride();
       end
       "latency": begin
         run_limit = 20000;
