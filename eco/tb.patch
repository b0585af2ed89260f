--- a/tb/dragontail_cdr_tb.sv
+++ b/tb/dragontail_cdr_tb.sv
@@ -1523,12 +1523,12 @@
     expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(64'h00FF_FFFF)), "RECIPROCAL of ui FFFFFF");
 
     // read-only registers and CONTROL
-    write_ok(ADDR_RECIPROCAL, 32'h0000_1234, "RECIPROCAL write");
+    refused(1'b1, ADDR_RECIPROCAL, 32'h0000_1234, "RECIPROCAL write");
     expect_read(ADDR_RECIPROCAL, 32'h07FF_FFFF, 32'(reciprocal(64'h00FF_FFFF)), "RECIPROCAL is read-only");
-    write_ok(ADDR_IGNORED_STARTS, 32'hFFFF_FFFF, "IGNORED_STARTS write");
-    write_ok(ADDR_RECORDS, 32'hFFFF_FFFF, "RECORDS write");
-    write_ok(ADDR_DROPPED_WORDS, 32'hFFFF_FFFF, "DROPPED_WORDS write");
-    write_ok(ADDR_PARAMETERS, 32'hFFFF_FFFF, "PARAMETERS write");
+    refused(1'b1, ADDR_IGNORED_STARTS, 32'hFFFF_FFFF, "IGNORED_STARTS write");
+    refused(1'b1, ADDR_RECORDS, 32'hFFFF_FFFF, "RECORDS write");
+    refused(1'b1, ADDR_DROPPED_WORDS, 32'hFFFF_FFFF, "DROPPED_WORDS write");
+    refused(1'b1, ADDR_PARAMETERS, 32'hFFFF_FFFF, "PARAMETERS write");
     expect_read(ADDR_IGNORED_STARTS, 32'hFFFF, 32'h0, "IGNORED_STARTS is read-only");
     expect_read(ADDR_RECORDS, 32'hFFFF, 32'h0, "RECORDS is read-only");
     expect_read(ADDR_DROPPED_WORDS, 32'hFFFF, 32'h0, "DROPPED_WORDS is read-only");
@@ -1547,8 +1547,8 @@
     unmapped[6] = 12'hA24;
     unmapped[7] = 12'hFFC;
     for (int i = 0; i < 8; i++) begin
-      write_ok(unmapped[i], 32'hFFFF_FFFF, $sformatf("write to unmapped 0x%03h", unmapped[i]));
-      expect_read(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
+      refused(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped offset");
+      refused(1'b0, unmapped[i], 32'h0, "unmapped offset");
     end
     expect_read(ADDR_LEVELS, 32'h00FF_FFFF, 32'h005A_3C96, "LEVELS after unmapped writes");
     expect_read(ADDR_GAINS, 32'h0000_FFFF, 32'h0000_A55A, "GAINS after unmapped writes");
@@ -1734,6 +1734,194 @@
                      control));
   endtask
 
+  // unmapped offsets and writes to read-only registers
+  logic [31:0] registers_before [0:9];
+  logic [31:0] registers_after [0:9];
+  string       register_names [0:9] = '{"CONTROL", "STATUS", "LEVELS", "GAINS", "NOMINAL_UI", "RECIPROCAL",
+                                        "IGNORED_STARTS", "RECORDS", "DROPPED_WORDS", "PARAMETERS"};
+
+  // the response must come with no wait state, and pslverr must fall again in the next cycle
+  task automatic refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
+    logic [31:0] read_data;
+    bit          error;
+    string       access;
+    access = write ? "write" : "read";
+    apb_access(write, address, data, 1'b0, 1'b0, read_data, error);
+    if (!error)
+      fail($sformatf("%s: %s of 0x%03h completed without PSLVERR", what, access, address));
+    if (apb_waits != 0)
+      fail($sformatf("%s: %s of 0x%03h completed after %0d wait states, expected none", what, access, address,
+                     apb_waits));
+    if (!write && read_data !== 32'h0)
+      fail($sformatf("%s: read of 0x%03h returned %h with PSLVERR, expected 0", what, address, read_data));
+    if (apb_pslverr !== 1'b0)
+      fail($sformatf("%s: pslverr still %b in the idle cycle after the %s of 0x%03h", what, apb_pslverr, access,
+                     address));
+  endtask
+
+  task automatic accepted(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
+    logic [31:0] read_data;
+    bit          error;
+    string       access;
+    access = write ? "write" : "read";
+    apb_access(write, address, data, 1'b0, 1'b0, read_data, error);
+    if (error)
+      fail($sformatf("%s: %s of 0x%03h completed with PSLVERR", what, access, address));
+    if (apb_waits != 0)
+      fail($sformatf("%s: %s of 0x%03h completed after %0d wait states, expected none", what, access, address,
+                     apb_waits));
+  endtask
+
+  task automatic read_registers(output logic [31:0] values [0:9], input string what);
+    for (int i = 0; i < 10; i++)
+      read_ok(12'(4 * i), values[i], {what, ", ", register_names[i]});
+  endtask
+
+  task automatic compare_registers(input string what);
+    read_registers(registers_after, what);
+    for (int i = 0; i < 10; i++)
+      if (registers_after[i] !== registers_before[i])
+        fail($sformatf("%s: %s reads %h, it read %h before", what, register_names[i], registers_after[i],
+                       registers_before[i]));
+  endtask
+
+  task automatic run_access_errors();
+    logic [31:0] data;
+    bit          error;
+    logic [11:0] unmapped [0:23];
+    logic [11:0] read_only [0:4];
+
+    set_deadline(100000.0);
+    reset_both();
+    read_parameters();
+
+    // counters away from zero, block armed, divider done
+    configure(LEVELS_RESET, GAINS_RESET, 32'd16484, "access errors");
+    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "access errors divider");
+    arm("access errors");
+    set_wave(1, 2);
+    short_record(12, "record with dropped words");
+    stray_start();
+    stray_start();
+    arm("access errors, armed again");
+    check_counters("before the access errors");
+    if (expected_dropped == 0)
+      fail("the record before the access errors dropped no words");
+    configure(32'h00B0_7848, 32'h0000_A55A, 32'h0002_468B, "access errors");
+    refused(1'b1, ADDR_RECIPROCAL, 32'h0000_1234, "RECIPROCAL write while the divider is busy");
+    refused(1'b0, 12'h028, 32'h0, "unmapped read while the divider is busy");
+    expect_read(ADDR_STATUS, 32'h1, 32'h1, "divider still busy after the refused accesses");
+    poll_read(ADDR_STATUS, 32'h1, 32'h0, 2000.0, "divider for ui 0002468B");
+    read_registers(registers_before, "before the access errors");
+    if (registers_before[5] !== 32'(reciprocal(64'h0002_468B)))
+      fail($sformatf("RECIPROCAL reads %h before the access errors, expected %h", registers_before[5],
+                     32'(reciprocal(64'h0002_468B))));
+
+    // normal accesses
+    accepted(1'b0, ADDR_CONTROL, 32'h0, "CONTROL read");
+    accepted(1'b1, ADDR_CONTROL, 32'h0, "CONTROL write of 0");
+    accepted(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write of all ones");
+    accepted(1'b1, ADDR_STATUS | 12'h3, 32'h0, "STATUS write of 0 at 0x007");
+    accepted(1'b1, ADDR_LEVELS | 12'h2, 32'h00B0_7848, "LEVELS write at 0x00A");
+    accepted(1'b1, ADDR_GAINS, 32'h0000_A55A, "GAINS write");
+    for (int i = 0; i < 10; i++)
+      accepted(1'b0, 12'(4 * i) | 12'(i % 4), 32'h0, $sformatf("%s read", register_names[i]));
+    compare_registers("after the normal accesses");
+
+    // unmapped offsets, the first and the last, one for each upper address bit, and a spread
+    unmapped[0] = 12'h028;
+    unmapped[1] = 12'h02C;
+    unmapped[2] = 12'h030;
+    unmapped[3] = 12'h034;
+    unmapped[4] = 12'h038;
+    unmapped[5] = 12'h03C;
+    unmapped[6] = 12'h048;
+    unmapped[7] = 12'h088;
+    unmapped[8] = 12'h108;
+    unmapped[9] = 12'h208;
+    unmapped[10] = 12'h408;
+    unmapped[11] = 12'h808;
+    unmapped[12] = 12'h040;
+    unmapped[13] = 12'h064;
+    unmapped[14] = 12'h0C4;
+    unmapped[15] = 12'h100;
+    unmapped[16] = 12'h2A0;
+    unmapped[17] = 12'h3FC;
+    unmapped[18] = 12'h400;
+    unmapped[19] = 12'h800;
+    unmapped[20] = 12'hA24;
+    unmapped[21] = 12'hC10;
+    unmapped[22] = 12'hFF8;
+    unmapped[23] = 12'hFFC;
+    for (int i = 0; i < 24; i++) begin
+      refused(1'b1, unmapped[i], 32'h00C3_E1F0 ^ 32'(i), "unmapped offset");
+      refused(1'b0, unmapped[i], 32'h0, "unmapped offset");
+    end
+    refused(1'b0, 12'h029, 32'h0, "unmapped offset with low bits");
+    refused(1'b1, 12'h02B, 32'h0000_0001, "unmapped offset with low bits");
+    refused(1'b0, 12'hFFF, 32'h0, "unmapped offset with low bits");
+    refused(1'b1, 12'hFFE, 32'h0000_0002, "unmapped offset with low bits");
+    compare_registers("after the unmapped accesses");
+
+    // writes to read-only registers, then reads of them
+    read_only[0] = ADDR_RECIPROCAL;
+    read_only[1] = ADDR_IGNORED_STARTS;
+    read_only[2] = ADDR_RECORDS;
+    read_only[3] = ADDR_DROPPED_WORDS;
+    read_only[4] = ADDR_PARAMETERS;
+    for (int i = 0; i < 5; i++) begin
+      refused(1'b1, read_only[i], ~registers_before[5 + i], $sformatf("%s write", register_names[5 + i]));
+      refused(1'b1, read_only[i] | 12'(i % 3 + 1), 32'h0, $sformatf("%s write with low address bits",
+                                                                    register_names[5 + i]));
+      accepted(1'b0, read_only[i], 32'h0, $sformatf("%s read", register_names[5 + i]));
+    end
+    compare_registers("after the read-only writes");
+
+    // errors and normal transfers back to back
+    apb_access(1'b1, 12'h028, 32'h0000_0001, 1'b0, 1'b1, data, error);
+    if (!error)
+      fail("write of 0x028 before a chained read completed without PSLVERR");
+    apb_access(1'b0, ADDR_LEVELS, 32'h0, 1'b0, 1'b1, data, error);
+    if (error || data !== registers_before[2])
+      fail($sformatf("LEVELS read right after an error read %h with pslverr %b", data, error));
+    apb_access(1'b1, ADDR_RECORDS, 32'h0, 1'b0, 1'b1, data, error);
+    if (!error)
+      fail("write of RECORDS right after a read completed without PSLVERR");
+    apb_access(1'b1, ADDR_GAINS, 32'h0000_A55A, 1'b0, 1'b1, data, error);
+    if (error)
+      fail("GAINS write right after an error completed with PSLVERR");
+    apb_access(1'b0, 12'hFFC, 32'h0, 1'b0, 1'b1, data, error);
+    if (!error || data !== 32'h0)
+      fail($sformatf("read of 0xFFC right after a write gave %h with pslverr %b", data, error));
+    apb_access(1'b0, ADDR_PARAMETERS, 32'h0, 1'b0, 1'b0, data, error);
+    if (error || data !== registers_before[9])
+      fail($sformatf("PARAMETERS read right after an error read %h with pslverr %b", data, error));
+    compare_registers("after back-to-back transfers");
+    check_armed(1'b1, "still armed after the access errors");
+
+    // no wait state while a command is in flight
+    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
+    if (error)
+      fail("ARM before the refused accesses in flight completed with PSLVERR");
+    refused(1'b1, 12'h030, 32'h0000_0003, "unmapped write while a command is in flight");
+    refused(1'b1, ADDR_DROPPED_WORDS, 32'h0, "DROPPED_WORDS write while a command is in flight");
+    poll_read(ADDR_STATUS, 32'h1 << BIT_COMMAND_IN_FLIGHT, 32'h0, 1000.0, "ARM handshake ends");
+    check_armed(1'b1, "armed after the ARM with refused accesses in flight");
+
+    // request_lost still clears by a write of 1 to STATUS
+    apb_access(1'b1, ADDR_CONTROL, CONTROL_ARM, 1'b0, 1'b1, data, error);
+    start_pulse(1'b0, 3.0, 2.3);
+    @(negedge pclk);
+    apb_idle();
+    wait_pulse();
+    clk_in_reset_seen();
+    poll_read(ADDR_STATUS, 32'h1 << BIT_CORE_IN_RESET, 32'h0, 1000.0, "access errors, reset end");
+    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h1 << BIT_REQUEST_LOST, "request_lost after rst_n");
+    accepted(1'b1, ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, "STATUS write of bit 2");
+    expect_read(ADDR_STATUS, 32'h1 << BIT_REQUEST_LOST, 32'h0, "request_lost cleared by writing 1");
+    check_counters("after rst_n");
+  endtask
+
   // run selection
   initial begin : main
     string test;
@@ -1750,6 +1938,8 @@
       run_resets();
     else if (test == "apb")
       run_apb();
+    else if (test == "access_errors")
+      run_access_errors();
     else
       fail($sformatf("unknown test '%s'", test));
     $display("run %s ends at %0.1f ns after %0d clk_in cycles", run_name, $realtime, cycle);
