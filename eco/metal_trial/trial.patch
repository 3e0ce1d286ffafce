Trial metal fix on release 1.7: revision 0x0C, and bit 31 of status register 6 reads bit 1 of the bad
command count in Gray code. Apply with patch -p1 to copies of rtl, model and tb.

diff -ruN a/model/ste_model.sv b/model/ste_model.sv
--- a/model/ste_model.sv
+++ b/model/ste_model.sv
@@ -18,7 +18,7 @@
   localparam logic [7:0] OP_STATUS_READ = 8'h04;
   localparam logic [7:0] OP_COUNTER_DATA = 8'h83;
   localparam logic [7:0] OP_STATUS_DATA = 8'h84;
-  localparam logic [7:0] REVISION = 8'h04;
+  localparam logic [7:0] REVISION = 8'h0C;
 
   localparam int STATUS_DN_RECORDS = 0;
   localparam int STATUS_UP_RECORDS = 1;
@@ -501,7 +501,7 @@
         STATUS_UP_OVERFLOW: return {32'd0, overflow[1]};
         STATUS_DN_MALFORMED: return {32'd0, malformed[0]};
         STATUS_UP_MALFORMED: return {32'd0, malformed[1]};
-        STATUS_BAD_COMMANDS: return {32'd0, bad_commands};
+        STATUS_BAD_COMMANDS: return {32'd0, bad_commands[1] ^ bad_commands[0], bad_commands[30:0]};
         STATUS_IDENTITY: return {48'd0, REVISION, 8'(rules)};
         default: return 64'd0;
       endcase
diff -ruN a/rtl/ste_command.v b/rtl/ste_command.v
--- a/rtl/ste_command.v
+++ b/rtl/ste_command.v
@@ -66,6 +66,7 @@
   wire         value_clock;
   wire         mask_clock;
   reg  [31:0]  bad_commands;
+  reg          bad_count_gray;
   wire [31:0]  dn_overflow_synced;
   wire [31:0]  up_overflow_synced;
   wire [31:0]  dn_malformed_synced;
@@ -191,6 +192,18 @@
     end
   end
 
+  // Register bit 1 of the bad command count in Gray code
+  // It is formed from the count's next value, so that it changes on the same edge as the count.
+  wire [1:0] bad_count_next = (header_take & header_bad) ? bad_commands[1:0] + 2'd1 : bad_commands[1:0];
+
+  always @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      bad_count_gray <= 1'b0;
+    end else begin
+      bad_count_gray <= bad_count_next[1] ^ bad_count_next[0];
+    end
+  end
+
   // Command slot
 
   // Request a slot once the command is complete
@@ -330,7 +343,7 @@
   wire [7:0] revision;
 
   ste_revision #(
-    .VALUE (8'h04)
+    .VALUE (8'h0C)
   ) u_revision (
     .revision (revision)
   );
@@ -344,7 +357,7 @@
       4'd3:    status_value = up_overflow;
       4'd4:    status_value = dn_malformed;
       4'd5:    status_value = up_malformed;
-      4'd6:    status_value = bad_commands;
+      4'd6:    status_value = {bad_count_gray, bad_commands[30:0]};
       4'd7:    status_value = {16'd0, revision, RULE_LIMIT};
       default: status_value = 32'd0;
     endcase
diff -ruN a/tb/ste_tb.sv b/tb/ste_tb.sv
--- a/tb/ste_tb.sv
+++ b/tb/ste_tb.sv
@@ -4008,7 +4008,7 @@
           entry.reset_count = port_reset_count[decoded.status_register];
         end else if (decoded.status_register < 6)
           entry.reset_count = port_reset_count[decoded.status_register % 2];
-        entry.bad_snapshot = model.bad_commands;
+        entry.bad_snapshot = 32'(model.read_status(STATUS_BAD_COMMANDS));
         expected.push_back(entry);
       end
     endfunction
