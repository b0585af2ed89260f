--- a/rtl/cdr_apb_regs.sv
+++ b/rtl/cdr_apb_regs.sv
@@ -160,6 +160,15 @@
   assign both_commands = control_write & apb_pwdata[0] & apb_pwdata[1];
   assign command_new   = control_write & (apb_pwdata[0] ^ apb_pwdata[1]);
 
+  // access errors: an offset outside the map, or a write to a read-only register
+  logic unmapped;
+  logic read_only;
+  logic access_error;
+
+  assign unmapped     = (word_addr > ADDR_PARAMETERS);
+  assign read_only    = (word_addr >= ADDR_RECIPROCAL) & (word_addr <= ADDR_PARAMETERS);
+  assign access_error = decode & (unmapped | (apb_pwrite & read_only));
+
   // command outcome
   logic command_pending;
   logic command_abort;
@@ -219,7 +228,7 @@
       end
       prdata_q  <= read_decode ? read_data : 32'd0;
       pready_q  <= 1'b1;
-      pslverr_q <= both_commands;
+      pslverr_q <= both_commands | access_error;
       wait_q    <= 1'b0;
       if (command_pending) begin
         if (command_error) begin
