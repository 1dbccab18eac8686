Release 1.5 testbench: unmapped words answered SLVERR and CAPABILITY revision 2, checked from the
interface specification in the top-level and front-end benches. Applied with patch -p1 to a copy of
the release 1.4 tree, after the release 1.5 RTL patch.

--- a/tb/lrc_tb.sv
+++ b/tb/lrc_tb.sv
@@ -18,8 +18,12 @@
   localparam logic [7:0] LAST_TAG = 8'h1C;
   localparam logic [7:0] LOCAL_BASE0 = 8'h20;
   localparam logic [7:0] GLOBAL_BASE0 = 8'h40;
-  localparam logic [31:0] CAPABILITY_FIXED = 32'h1818_0A00;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] CAPABILITY_FIXED = 32'h2818_0A00;
+  localparam logic [3:0] REVISION = 4'd2;
+
+  // Responses
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
 
   localparam int RESET_CYCLES = 4;
 
@@ -139,6 +143,7 @@
     logic [7:0] read_address;
     int order;
     int gap;
+    int hold;
   } axil_request_t;
 
   localparam int ACCESS_WRITE = 0;
@@ -381,6 +386,15 @@
     return index == 1 || index == 2 || index == 3 || (index >= 8 && index <= 10) || (index >= 16 && index <= 25);
   endfunction
 
+  // Words 0x2C to 0x3C and 0x68 to 0xFC select no register and are answered SLVERR
+  function automatic bit mapped(int index);
+    return index <= 10 || (index >= 16 && index <= 25);
+  endfunction
+
+  function automatic logic [1:0] expected_response(logic [7:0] address);
+    return mapped(int'(address[7:2])) ? OKAY : SLVERR;
+  endfunction
+
   function automatic void ctrl_registers_reset();
     foreach (shadow[i]) begin
       shadow[i] = '0;
@@ -709,6 +723,8 @@
   bit ctrl_started = 1'b0;
   bit axil_write_open = 1'b0;
   bit axil_read_open = 1'b0;
+  logic [7:0] axil_write_address = '0;
+  logic [7:0] axil_read_address = '0;
   bit irq_check = 1'b1;
 
   always @(negedge core_clk) begin
@@ -736,6 +752,76 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Response monitor, at the same points as the control-domain monitor
+
+  bit response_seen = 1'b0;
+  logic previous_bvalid;
+  logic previous_bready;
+  logic [1:0] previous_bresp;
+  logic previous_rvalid;
+  logic previous_rready;
+  logic [1:0] previous_rresp;
+  logic [31:0] previous_rdata;
+  int responses_held = 0;
+  int slverr_responses = 0;
+  int stripes_early_clears = 0;
+
+  always @(negedge core_clk) begin
+    if (ctrl_clk === 1'b0 && ctrl_started) begin
+      // Check each response against its valid and its access
+      if ($isunknown({s_axil_bresp, s_axil_rresp})) fail($sformatf("s_axil_bresp %b or s_axil_rresp %b is unknown", s_axil_bresp, s_axil_rresp));
+      if (s_axil_bvalid !== 1'b1 && s_axil_bresp !== OKAY) fail($sformatf("s_axil_bresp is %b while s_axil_bvalid is low", s_axil_bresp));
+      if (s_axil_rvalid !== 1'b1 && s_axil_rresp !== OKAY) fail($sformatf("s_axil_rresp is %b while s_axil_rvalid is low", s_axil_rresp));
+      if (s_axil_bvalid === 1'b1 && axil_write_open && s_axil_bresp !== expected_response(axil_write_address)) begin
+        fail($sformatf("s_axil_bresp is %b while a write to %h waits, expected %b", s_axil_bresp, axil_write_address,
+                       expected_response(axil_write_address)));
+      end
+      if (s_axil_rvalid === 1'b1 && axil_read_open && s_axil_rresp !== expected_response(axil_read_address)) begin
+        fail($sformatf("s_axil_rresp is %b while a read of %h waits, expected %b", s_axil_rresp, axil_read_address,
+                       expected_response(axil_read_address)));
+      end
+
+      // Check what a control edge without a reset may change
+      if (response_seen && !ctrl_reset_at_edge) begin
+        if (previous_bvalid === 1'b1 && previous_bready !== 1'b1) begin
+          responses_held++;
+          if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp) begin
+            fail($sformatf("write response not held with s_axil_bready low: bvalid %b bresp %b, before %b", s_axil_bvalid,
+                           s_axil_bresp, previous_bresp));
+          end
+        end
+        if (previous_rvalid === 1'b1 && previous_rready !== 1'b1) begin
+          responses_held++;
+          if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== previous_rresp) begin
+            fail($sformatf("read response not held with s_axil_rready low: rvalid %b rresp %b, before %b", s_axil_rvalid,
+                           s_axil_rresp, previous_rresp));
+          end
+        end
+        // A read of STRIPES clears the read data one edge before RVALID rises. Count that change
+        // apart, because it is still to be settled, and fail any other.
+        if (s_axil_rdata !== previous_rdata && s_axil_rvalid !== 1'b1 && s_axil_rdata === 32'h0 && axil_read_open &&
+            axil_read_address[7:2] == 6'd5) begin
+          stripes_early_clears++;
+        end else if (s_axil_rdata !== previous_rdata && !(s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1)) begin
+          fail($sformatf("s_axil_rdata changed from %h to %h at an edge at which s_axil_rvalid did not rise (rvalid %b, before %b)",
+                         previous_rdata, s_axil_rdata, s_axil_rvalid, previous_rvalid));
+        end
+      end
+      if (s_axil_bvalid === 1'b1 && previous_bvalid !== 1'b1 && s_axil_bresp === SLVERR) slverr_responses++;
+      if (s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1 && s_axil_rresp === SLVERR) slverr_responses++;
+
+      previous_bvalid = s_axil_bvalid;
+      previous_bready = s_axil_bready;
+      previous_bresp = s_axil_bresp;
+      previous_rvalid = s_axil_rvalid;
+      previous_rready = s_axil_rready;
+      previous_rresp = s_axil_rresp;
+      previous_rdata = s_axil_rdata;
+      response_seen = 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // AXI4-Lite master
 
   longint axil_aw_cycle;
@@ -744,6 +830,7 @@
   longint axil_b_cycle;
   longint axil_r_cycle;
   longint axil_r_rise;
+  longint axil_b_rise;
   int axil_ready_percent = 100;
 
   // Master options for reads around a control reset: keep the transfer going until the block's
@@ -759,7 +846,8 @@
   // order 0 presents address and data together, 1 the address first, 2 the data first
   task automatic axil_transfer(input bit do_write, input bit do_read, input logic [7:0] write_address,
                                input logic [31:0] write_data, input logic [3:0] strobe, input logic [7:0] read_address,
-                               input int order, input int gap, output logic [31:0] read_data, output bit completed);
+                               input int order, input int gap, input int hold, output logic [31:0] read_data,
+                               output bit completed);
     bit aw_done;
     bit w_done;
     bit b_done;
@@ -778,8 +866,10 @@
     bit ready_draw;
     bit stripes_read;
     bit reset_seen;
+    int rready_delay;
 
     completed = 1'b0;
+    rready_delay = (hold > 0) ? hold : axil_rready_delay;
     axil_dropped = 1'b0;
     stripes_read = do_read && read_address[7:2] == 5;
     read_data = '0;
@@ -802,10 +892,13 @@
     end
     axil_write_open = do_write;
     axil_read_open = do_read;
+    axil_write_address = write_address;
+    axil_read_address = read_address;
     axil_aw_cycle = -1;
     axil_w_cycle = -1;
     axil_ar_cycle = -1;
     axil_r_rise = -1;
+    axil_b_rise = -1;
 
     @(posedge ctrl_clk);
     if (do_write && order != 2) begin
@@ -824,9 +917,9 @@
       s_axil_arvalid <= 1'b1;
     end
     ready_draw = handshake.chance(axil_ready_percent);
-    s_axil_bready <= axil_ready_percent >= 100 || ready_draw;
+    s_axil_bready <= (axil_ready_percent >= 100 || ready_draw) && hold == 0;
     ready_draw = handshake.chance(axil_ready_percent);
-    s_axil_rready <= (axil_ready_percent >= 100 || ready_draw) && axil_rready_delay == 0;
+    s_axil_rready <= (axil_ready_percent >= 100 || ready_draw) && rready_delay == 0;
 
     while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
       ctrl_point();
@@ -836,13 +929,17 @@
         axil_r_rise = cycle - 1;
         if (stripes_read) stripes_sample(axil_r_rise);
       end
+      if (do_write && !b_done && axil_b_rise < 0 && s_axil_bvalid === 1'b1) axil_b_rise = cycle - 1;
 
       // A control reset drops the transfer, apart from a read whose data is taken at the coming edge
       if (axil_hold_through_reset) reset_seen = ctrl_reset_at_edge;
       else reset_seen = ctrl_rst_n !== 1'b1 || ctrl_stage1 || ctrl_stage2;
       if (reset_seen) begin
         if (do_read && !r_done && s_axil_rready && s_axil_rvalid === 1'b1) begin
-          if (s_axil_rresp !== 2'b00) fail($sformatf("s_axil_rresp is %b", s_axil_rresp));
+          if (s_axil_rresp !== expected_response(read_address)) begin
+            fail($sformatf("s_axil_rresp is %b for a read of %h, expected %b", s_axil_rresp, read_address,
+                           expected_response(read_address)));
+          end
           read_data = s_axil_rdata;
           r_done = 1'b1;
           axil_r_cycle = cycle + 1;
@@ -886,7 +983,10 @@
         if (!(aw_done && w_done) || axil_aw_cycle > cycle || axil_w_cycle > cycle) begin
           fail("write response before its address and data were taken");
         end
-        if (s_axil_bresp !== 2'b00) fail($sformatf("s_axil_bresp is %b", s_axil_bresp));
+        if (s_axil_bresp !== expected_response(write_address)) begin
+          fail($sformatf("s_axil_bresp is %b for a write to %h, expected %b", s_axil_bresp, write_address,
+                         expected_response(write_address)));
+        end
         b_done = 1'b1;
         axil_b_cycle = cycle + 1;
         apply_write(write_address, write_data, strobe, axil_aw_cycle > axil_w_cycle ? axil_aw_cycle : axil_w_cycle, cycle + 1);
@@ -902,7 +1002,10 @@
       end
       if (r_taken) begin
         if (!ar_done || axil_ar_cycle > cycle) fail("read data before its address was taken");
-        if (s_axil_rresp !== 2'b00) fail($sformatf("s_axil_rresp is %b", s_axil_rresp));
+        if (s_axil_rresp !== expected_response(read_address)) begin
+          fail($sformatf("s_axil_rresp is %b for a read of %h, expected %b", s_axil_rresp, read_address,
+                         expected_response(read_address)));
+        end
         read_data = s_axil_rdata;
         r_done = 1'b1;
         axil_r_cycle = cycle + 1;
@@ -938,14 +1041,263 @@
         end
       end
       ready_draw = handshake.chance(axil_ready_percent);
-      s_axil_bready <= !b_done && !b_taken && (axil_ready_percent >= 100 || ready_draw);
+      s_axil_bready <= !b_done && !b_taken && (axil_ready_percent >= 100 || ready_draw) &&
+                       (hold == 0 || (axil_b_rise >= 0 && cycle + 1 >= axil_b_rise + 2 * hold));
       ready_draw = handshake.chance(axil_ready_percent);
       s_axil_rready <= !r_done && !r_taken && (axil_ready_percent >= 100 || ready_draw) &&
-                       (axil_rready_delay == 0 || (axil_r_rise >= 0 && cycle + 1 >= axil_r_rise + 2 * axil_rready_delay));
+                       (rready_delay == 0 || (axil_r_rise >= 0 && cycle + 1 >= axil_r_rise + 2 * rready_delay));
     end
     completed = 1'b1;
   endtask
 
+  // Present writes and reads at the pins back to back, each address as soon as the one before it is
+  // taken, and check every response and read value. A hold above zero keeps each ready low for that
+  // many control cycles after its valid rises. The reads must not touch the registers written.
+  task automatic axil_burst(input logic [7:0] write_addresses[$], input logic [31:0] write_values[$],
+                            input logic [7:0] read_addresses[$], input int hold);
+    int writes_taken;
+    int data_taken;
+    int writes_done;
+    int reads_taken;
+    int reads_done;
+    int b_waited;
+    int r_waited;
+    int limit;
+    bit aw_taken;
+    bit w_taken;
+    bit b_taken;
+    bit ar_taken;
+    bit r_taken;
+    logic [7:0] address;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    longint start;
+
+    writes_taken = 0;
+    data_taken = 0;
+    writes_done = 0;
+    reads_taken = 0;
+    reads_done = 0;
+    b_waited = 0;
+    r_waited = 0;
+    limit = 0;
+    start = cycle;
+    axil_write_open = write_addresses.size() > 0;
+    axil_read_open = read_addresses.size() > 0;
+
+    // Present the first of each
+    @(posedge ctrl_clk);
+    if (write_addresses.size() > 0) begin
+      s_axil_awaddr <= write_addresses[0];
+      s_axil_awvalid <= 1'b1;
+      s_axil_wdata <= write_values[0];
+      s_axil_wstrb <= 4'hF;
+      s_axil_wvalid <= 1'b1;
+    end
+    if (read_addresses.size() > 0) begin
+      s_axil_araddr <= read_addresses[0];
+      s_axil_arvalid <= 1'b1;
+    end
+    s_axil_bready <= hold == 0;
+    s_axil_rready <= hold == 0;
+
+    while (writes_done < write_addresses.size() || reads_done < read_addresses.size()) begin
+      ctrl_point();
+      aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
+      w_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+      ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
+      b_taken = s_axil_bready && s_axil_bvalid === 1'b1;
+      r_taken = s_axil_rready && s_axil_rvalid === 1'b1;
+
+      // Responses, in the order of the accesses
+      if (b_taken) begin
+        if (writes_done >= writes_taken || writes_done >= data_taken) begin
+          fail("write response before its address and data were taken");
+        end else begin
+          address = write_addresses[writes_done];
+          if (s_axil_bresp !== expected_response(address)) begin
+            fail($sformatf("s_axil_bresp is %b for write %0d of a burst, to %h, expected %b", s_axil_bresp, writes_done, address,
+                           expected_response(address)));
+          end
+          apply_write(address, write_values[writes_done], 4'hF, cycle + 1, cycle + 1);
+        end
+        writes_done++;
+        b_waited = 0;
+      end else if (s_axil_bvalid === 1'b1) begin
+        b_waited++;
+      end
+      if (r_taken) begin
+        if (reads_done >= reads_taken) begin
+          fail("read data before its address was taken");
+        end else begin
+          address = read_addresses[reads_done];
+          if (s_axil_rresp !== expected_response(address)) begin
+            fail($sformatf("s_axil_rresp is %b for read %0d of a burst, of %h, expected %b", s_axil_rresp, reads_done, address,
+                           expected_response(address)));
+          end
+          expected_register(address, expected, mask);
+          if (((s_axil_rdata ^ expected) & mask) != 0) begin
+            fail($sformatf("read %0d of a burst: register %h reads %h, expected %h (mask %h)", reads_done, address, s_axil_rdata,
+                           expected, mask));
+          end
+        end
+        reads_done++;
+        r_waited = 0;
+      end else if (s_axil_rvalid === 1'b1) begin
+        r_waited++;
+      end
+
+      // One access of each kind at a time
+      if (aw_taken) begin
+        if (writes_taken > writes_done) fail($sformatf("write address %h taken while a write response waits", s_axil_awaddr));
+        axil_write_address = write_addresses[writes_taken];
+        writes_taken++;
+      end
+      if (w_taken) begin
+        if (data_taken > writes_done) fail("write data taken while a write response waits");
+        data_taken++;
+      end
+      if (ar_taken) begin
+        if (reads_taken > reads_done) fail($sformatf("read address %h taken while read data wait", s_axil_araddr));
+        axil_read_address = read_addresses[reads_taken];
+        reads_taken++;
+      end
+
+      limit++;
+      if (limit > 200 + 20 * (write_addresses.size() + read_addresses.size()) * (hold + 1) && !finishing) begin
+        finishing = 1'b1;
+        $display("ERROR cycle %0d: burst stuck after %0d of %0d writes and %0d of %0d reads", cycle, writes_done,
+                 write_addresses.size(), reads_done, read_addresses.size());
+        $display("BENCH FAIL: test %s hung on AXI4-Lite", test_name);
+        $fatal(1, "bench hung");
+      end
+
+      // Present the next address as soon as one is taken
+      @(posedge ctrl_clk);
+      if (aw_taken) begin
+        if (writes_taken < write_addresses.size()) s_axil_awaddr <= write_addresses[writes_taken];
+        else s_axil_awvalid <= 1'b0;
+      end
+      if (w_taken) begin
+        if (data_taken < write_addresses.size()) s_axil_wdata <= write_values[data_taken];
+        else s_axil_wvalid <= 1'b0;
+      end
+      if (ar_taken) begin
+        if (reads_taken < read_addresses.size()) s_axil_araddr <= read_addresses[reads_taken];
+        else s_axil_arvalid <= 1'b0;
+      end
+      s_axil_bready <= hold == 0 || b_waited >= hold;
+      s_axil_rready <= hold == 0 || r_waited >= hold;
+    end
+    s_axil_bready <= 1'b0;
+    s_axil_rready <= 1'b0;
+    axil_write_open = 1'b0;
+    axil_read_open = 1'b0;
+    note($sformatf("burst of %0d writes and %0d reads, ready held %0d cycles, in %0d core cycles", write_addresses.size(),
+                   read_addresses.size(), hold, cycle - start));
+  endtask
+
+  // Present a write and a read at one edge A with both readies high. The read waits a cycle for the
+  // write, and RDATA must keep the data of the last read until the edge at which RVALID rises.
+  task automatic axil_read_behind_write(input logic [7:0] write_address, input logic [31:0] write_data,
+                                        input logic [7:0] read_address, input logic [31:0] last_read);
+    longint aw_at;
+    longint w_at;
+    longint ar_at;
+    longint b_at;
+    longint r_at;
+    int limit;
+    logic [31:0] read_data;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    string trace;
+
+    aw_at = -1;
+    w_at = -1;
+    ar_at = -1;
+    b_at = -1;
+    r_at = -1;
+    axil_write_open = 1'b1;
+    axil_read_open = 1'b1;
+    axil_write_address = write_address;
+    axil_read_address = read_address;
+    trace = "";
+
+    @(posedge ctrl_clk);
+    s_axil_awaddr <= write_address;
+    s_axil_awvalid <= 1'b1;
+    s_axil_wdata <= write_data;
+    s_axil_wstrb <= 4'hF;
+    s_axil_wvalid <= 1'b1;
+    s_axil_araddr <= read_address;
+    s_axil_arvalid <= 1'b1;
+    s_axil_bready <= 1'b1;
+    s_axil_rready <= 1'b1;
+
+    for (limit = 0; limit < 40 && (b_at < 0 || r_at < 0); limit++) begin
+      ctrl_point();
+
+      // Record each control edge from the handshakes on
+      if (ar_at >= 0) trace = {trace, $sformatf(" A+%0d:%b/%h", (cycle - 1 - ar_at) / 2, s_axil_rvalid, s_axil_rdata)};
+      if (r_at < 0 && s_axil_rvalid !== 1'b1 && s_axil_rdata !== last_read) begin
+        fail($sformatf("s_axil_rdata is %h before s_axil_rvalid rises (cycle %0d, read taken at %0d), where the last read gave %h",
+                       s_axil_rdata, cycle, ar_at, last_read));
+      end
+      if (s_axil_bvalid === 1'b1 && b_at < 0) begin
+        if (s_axil_bresp !== expected_response(write_address)) begin
+          fail($sformatf("s_axil_bresp is %b for a write to %h, expected %b", s_axil_bresp, write_address,
+                         expected_response(write_address)));
+        end
+        b_at = cycle + 1;
+      end
+      if (s_axil_rvalid === 1'b1 && r_at < 0) begin
+        if (ar_at < 0) fail("read data before its address was taken");
+        if (s_axil_rresp !== expected_response(read_address)) begin
+          fail($sformatf("s_axil_rresp is %b for a read of %h, expected %b", s_axil_rresp, read_address,
+                         expected_response(read_address)));
+        end
+        read_data = s_axil_rdata;
+        r_at = cycle - 1;
+      end
+
+      // Handshakes at the coming edge
+      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_at = cycle + 1;
+      if (s_axil_wvalid && s_axil_wready === 1'b1) w_at = cycle + 1;
+      if (s_axil_arvalid && s_axil_arready === 1'b1) ar_at = cycle + 1;
+
+      @(posedge ctrl_clk);
+      if (aw_at >= 0) s_axil_awvalid <= 1'b0;
+      if (w_at >= 0) s_axil_wvalid <= 1'b0;
+      if (ar_at >= 0) s_axil_arvalid <= 1'b0;
+      if (b_at >= 0) s_axil_bready <= 1'b0;
+      if (r_at >= 0) s_axil_rready <= 1'b0;
+    end
+    axil_write_open = 1'b0;
+    axil_read_open = 1'b0;
+    if (b_at < 0 || r_at < 0) begin
+      fail($sformatf("write to %h with a read of %h: no response after 40 control cycles", write_address, read_address));
+      return;
+    end
+
+    // The write goes first, so the read comes one edge later than alone
+    if (aw_at != ar_at || w_at != ar_at) begin
+      fail($sformatf("testbench: write address, data and read address taken at cycles %0d, %0d and %0d, not at one edge", aw_at,
+                     w_at, ar_at));
+    end
+    apply_write(write_address, write_data, 4'hF, ar_at, b_at);
+    expected_register(read_address, expected, mask);
+    note($sformatf("read of %h behind a write to %h, taken at cycle %0d, read data by edge:%s", read_address, write_address,
+                   ar_at, trace));
+    if (r_at != ar_at + 4) begin
+      fail($sformatf("s_axil_rvalid rises %0d control edges after a read of %h taken with a write, expected 2", (r_at - ar_at) / 2,
+                     read_address));
+    end
+    if (((read_data ^ expected) & mask) != 0) begin
+      fail($sformatf("read of %h behind a write to %h gave %h, expected %h (mask %h)", read_address, write_address, read_data,
+                     expected, mask));
+    end
+  endtask
+
   initial begin : axil_master
     axil_request_t request;
     logic [31:0] value;
@@ -958,7 +1310,7 @@
       if (request.kind == ACCESS_CHECK) wait_quiet();
       axil_transfer(request.kind != ACCESS_READ && request.kind != ACCESS_CHECK, request.kind != ACCESS_WRITE,
                     request.write_address, request.write_data, request.strobe, request.read_address, request.order,
-                    request.gap, value, completed);
+                    request.gap, request.hold, value, completed);
       if (request.kind != ACCESS_WRITE && request.read_address[7:2] == 5 && completed) begin
         if (value !== stripes_value) begin
           fail($sformatf("register %h reads %h, expected %h from the status beats counted before the control edge at cycle %0d",
@@ -1001,17 +1353,19 @@
     endtask
 
     task automatic axil_call(input int kind, input logic [7:0] write_address, input logic [31:0] write_data,
-                             input logic [3:0] strobe, input logic [7:0] read_address, input int order, input int gap);
+                             input logic [3:0] strobe, input logic [7:0] read_address, input int order, input int gap,
+                             input int hold = 0);
       int ticket;
       ticket = axil_issued;
       axil_issued++;
-      axil_requests.push_back('{kind, write_address, write_data, strobe, read_address, order, gap});
+      axil_requests.push_back('{kind, write_address, write_data, strobe, read_address, order, gap, hold});
       wait (axil_completed > ticket);
     endtask
 
+    // A hold above zero keeps the ready low for that many control cycles after the valid rises
     task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
-                              input int order = 0, input int gap = 0);
-      axil_call(ACCESS_WRITE, address, data, strobe, 8'h00, order, gap);
+                              input int order = 0, input int gap = 0, input int hold = 0);
+      axil_call(ACCESS_WRITE, address, data, strobe, 8'h00, order, gap, hold);
     endtask
 
     task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
@@ -1020,13 +1374,13 @@
     endtask
 
     task automatic axil_together(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
-                                 input int order, input int gap, output logic [31:0] data);
-      axil_call(ACCESS_BOTH, write_address, write_data, 4'hF, read_address, order, gap);
+                                 input int order, input int gap, output logic [31:0] data, input int hold = 0);
+      axil_call(ACCESS_BOTH, write_address, write_data, 4'hF, read_address, order, gap, hold);
       data = axil_read_value;
     endtask
 
-    task automatic check_register(input logic [7:0] address);
-      axil_call(ACCESS_CHECK, 8'h00, 32'h0, 4'h0, address, 0, 0);
+    task automatic check_register(input logic [7:0] address, input int hold = 0);
+      axil_call(ACCESS_CHECK, 8'h00, 32'h0, 4'h0, address, 0, 0, hold);
     endtask
 
     task automatic check_status_registers();
@@ -2239,6 +2593,12 @@
       longint ready_cycle;
       longint present;
       int changes;
+      int held;
+      bit dropped;
+      logic [7:0] probes[$];
+      logic [7:0] write_addresses[$];
+      logic [31:0] write_values[$];
+      logic [7:0] read_addresses[$];
 
       // Reset values of every address
       for (int index = 0; index < 64; index++) check_register(8'(4 * index));
@@ -2269,6 +2629,96 @@
       for (int index = 0; index < 64; index++) check_register(8'(4 * index));
       note("read-only and unmapped addresses");
 
+      // Every word written and read at byte offsets 1 to 3, which select the same word
+      for (int index = 0; index < 64; index++) begin
+        for (int offset = 1; offset < 4; offset++) begin
+          if (index != 4) axil_write(8'(4 * index + offset), 32'(pick.next()), 4'hF, offset - 1, offset % 2);
+          check_register(8'(4 * index + (offset + 1) % 4));
+        end
+      end
+      note("every word at byte offsets 1 to 3");
+
+      // Responses held while the ready is low
+      held = responses_held;
+      probes = '{8'h2C, 8'h3E, 8'h68, 8'hFD, 8'h22, 8'h67, 8'h00, 8'h14, 8'h1B, 8'hB1};
+      foreach (probes[i]) begin
+        axil_write(probes[i], 32'(pick.next()), 4'hF, 0, 0, 4);
+        check_register(probes[i], 4);
+      end
+      note($sformatf("responses held under back-pressure for %0d control cycles", responses_held - held));
+      if (responses_held - held < 8 * probes.size()) fail("testbench: the ready was not held low while the responses waited");
+
+      // Unmapped and mapped accesses back to back, with and without back-pressure
+      write_addresses = '{8'h2C, 8'h30, 8'h3C, 8'h68, 8'hFC, 8'h21, 8'h2F, 8'h42, 8'h80, 8'h25, 8'hC3, 8'h3B};
+      read_addresses = '{8'h2C, 8'h34, 8'h01, 8'hFF, 8'h0A, 8'h64, 8'h6A, 8'h1C, 8'h3D, 8'h29, 8'h70, 8'h05};
+      write_values.delete();
+      foreach (write_addresses[i]) write_values.push_back(32'(pick.next()));
+      axil_burst(write_addresses, write_values, read_addresses, 0);
+      check_register(LOCAL_BASE0);
+      check_register(GLOBAL_BASE0);
+      foreach (write_values[i]) write_values[i] = 32'(pick.next());
+      axil_burst(write_addresses, write_values, read_addresses, 3);
+      check_register(LOCAL_BASE0 + 8'd4);
+      write_addresses = '{8'h2C, 8'h31, 8'h36, 8'h3B, 8'h3C, 8'h68, 8'hA9, 8'hFE};
+      read_addresses = '{8'h3C, 8'h38, 8'h34, 8'h30, 8'h2D, 8'hFC, 8'h93, 8'h6B};
+      write_values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                       32'hFFFF_FFFF};
+      axil_burst(write_addresses, write_values, read_addresses, 0);
+      read_addresses.delete();
+      axil_burst(write_addresses, write_values, read_addresses, 1);
+      write_addresses.delete();
+      read_addresses = '{8'h2C, 8'h00, 8'h3C, 8'h68, 8'h04, 8'hFC};
+      axil_burst(write_addresses, write_values, read_addresses, 0);
+      note("accesses back to back");
+
+      // An unmapped write with a read in one cycle, and a mapped write with an unmapped read
+      axil_together(8'h38, 32'hFFFF_FFFF, LOCAL_BASE0, 0, 0, value);
+      if (value !== shadow[8]) fail($sformatf("read of LOCAL_BASE0 with a write to 38 gave %h, expected %h", value, shadow[8]));
+      axil_together(8'h2E, 32'hFFFF_FFFF, 8'h2D, 0, 0, value);
+      if (value !== 32'h0) fail($sformatf("read of 2D with a write to it gave %h", value));
+      axil_together(8'hE4, 32'hFFFF_FFFF, CAPABILITY, 1, 2, value);
+      if (value !== (CAPABILITY_FIXED | 32'(lanes))) fail($sformatf("read of CAPABILITY with a write to E4 gave %h", value));
+      written = 32'(pick.next());
+      axil_together(LOCAL_BASE0 + 8'd8, written, 8'hA4, 0, 0, value);
+      if (value !== 32'h0) fail($sformatf("read of A4 with a write to LOCAL_BASE2 gave %h", value));
+      check_register(LOCAL_BASE0 + 8'd8);
+      note("unmapped accesses with a read or write in the same cycle");
+
+      // A read that waits behind a write keeps the data of the read before it
+      axil_write(CONTROL, 32'h1);
+      axil_read(CONTROL, value);
+      axil_read_behind_write(LOCAL_BASE0 + 8'd8, 32'(pick.next()), CAPABILITY, value);
+      axil_read(CONTROL, value);
+      axil_read_behind_write(8'h3C, 32'hFFFF_FFFF, CAPABILITY, value);
+      axil_read(8'h30, value);
+      axil_read_behind_write(GLOBAL_BASE0 + 8'd36, 32'(pick.next()), CAPABILITY, value);
+      axil_read_behind_write(8'h6C, 32'hFFFF_FFFF, 8'h30, CAPABILITY_FIXED | 32'(lanes));
+      axil_read_behind_write(CHECKS, 32'h0000_0A02, CHECKS, 32'h0);
+      axil_write(CONTROL, 32'h0);
+      note("reads behind writes");
+
+      // Control reset while SLVERR responses wait
+      axil_hold_through_reset = 1'b1;
+      fork
+        axil_together(8'h2C, 32'hFFFF_FFFF, 8'h74, 0, 0, value, 50);
+        begin
+          do ctrl_point(); while (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1);
+          repeat (2) ctrl_point();
+          if (s_axil_bresp !== SLVERR || s_axil_rresp !== SLVERR) begin
+            fail($sformatf("waiting responses to unmapped words are %b and %b", s_axil_bresp, s_axil_rresp));
+          end
+          ctrl_reset();
+        end
+      join
+      dropped = axil_dropped;
+      axil_hold_through_reset = 1'b0;
+      if (!dropped) fail("the SLVERR responses outlived a control reset");
+      axil_together(8'h2C, 32'hFFFF_FFFF, 8'h74, 0, 0, value);
+      if (value !== 32'h0) fail($sformatf("read of 74 after a control reset gave %h", value));
+      check_register(CAPABILITY);
+      check_register(8'h3C);
+      note("control reset during SLVERR responses");
+
       // Byte strobes
       axil_write(LOCAL_BASE0, 32'h0000_1234);
       axil_write(LOCAL_BASE0, 32'hFFFF_AB00, 4'b0010);
@@ -2523,6 +2973,10 @@
              beats_out, model.stripes, cycle, flight_waits, FLIGHT_LIMIT);
     $display("%0d STRIPES reads returned %0d of %0d status beats, %0d lost by reads that a control reset ended after their sample edge", stripes_reads,
              stripes_returned, stripes_beats, stripes_lost);
+    $display("%0d SLVERR responses, %0d control cycles with a response held under back-pressure", slverr_responses, responses_held);
+    if (stripes_early_clears != 0) begin
+      $display("%0d STRIPES reads cleared s_axil_rdata before s_axil_rvalid rose", stripes_early_clears);
+    end
     if (errors != 0) begin
       $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
       $fatal(1, "bench failed");
--- a/tb/unit/lrc_front_tb.sv
+++ b/tb/unit/lrc_front_tb.sv
@@ -177,9 +177,79 @@
     end
   endtask
 
+  localparam logic [31:0] CAPABILITY_VALUE = 32'h2818_0A04;
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  // Words 0x2C to 0x3C and 0x68 to 0xFC select no register and are answered SLVERR
+  function automatic logic [1:0] expected_response(input logic [7:0] address);
+    int index;
+    index = int'(address[7:2]);
+    return (index <= 10 || (index >= 16 && index <= 25)) ? OKAY : SLVERR;
+  endfunction
+
+  // Response monitor, between control edges. A response must read zero while its valid is low and
+  // hold while its ready is low, and the read data may change only at an edge at which RVALID rises.
+  logic previous_bvalid;
+  logic previous_bready;
+  logic [1:0] previous_bresp;
+  logic previous_rvalid;
+  logic previous_rready;
+  logic [1:0] previous_rresp;
+  logic [31:0] previous_rdata;
+  logic previous_rst = 1'b0;
+  bit monitor_started = 1'b0;
+  int responses_held = 0;
+  int stripes_early_clears = 0;
+
+  always @(negedge core_clk) begin
+    if (ctrl_clk === 1'b0) begin
+      if (monitor_started) begin
+        if (s_axil_bvalid !== 1'b1 && s_axil_bresp !== OKAY) check(1'b0, $sformatf("s_axil_bresp %b while s_axil_bvalid is low", s_axil_bresp));
+        if (s_axil_rvalid !== 1'b1 && s_axil_rresp !== OKAY) check(1'b0, $sformatf("s_axil_rresp %b while s_axil_rvalid is low", s_axil_rresp));
+      end
+      if (monitor_started && !previous_rst) begin
+        if (previous_bvalid === 1'b1 && previous_bready !== 1'b1) begin
+          responses_held++;
+          if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp) begin
+            check(1'b0, $sformatf("write response not held with s_axil_bready low: bvalid %b bresp %b, before %b", s_axil_bvalid,
+                                  s_axil_bresp, previous_bresp));
+          end
+        end
+        if (previous_rvalid === 1'b1 && previous_rready !== 1'b1) begin
+          responses_held++;
+          if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== previous_rresp || s_axil_rdata !== previous_rdata) begin
+            check(1'b0, $sformatf("read response not held with s_axil_rready low: rvalid %b rresp %b rdata %h, before %b %h",
+                                  s_axil_rvalid, s_axil_rresp, s_axil_rdata, previous_rresp, previous_rdata));
+          end
+        end
+
+        // A read of STRIPES clears the read data one edge before RVALID rises. Count that change
+        // apart, because it is still to be settled, and fail any other.
+        if (s_axil_rdata !== previous_rdata && s_axil_rvalid !== 1'b1 && s_axil_rdata === 32'h0 &&
+            s_axil_araddr[7:2] == 6'd5) begin
+          stripes_early_clears++;
+        end else if (s_axil_rdata !== previous_rdata && !(s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1)) begin
+          check(1'b0, $sformatf("s_axil_rdata changed from %h to %h at an edge at which s_axil_rvalid did not rise",
+                                previous_rdata, s_axil_rdata));
+        end
+      end
+      if (ctrl_rst === 1'b1) monitor_started = 1'b1;
+      previous_bvalid = s_axil_bvalid;
+      previous_bready = s_axil_bready;
+      previous_bresp = s_axil_bresp;
+      previous_rvalid = s_axil_rvalid;
+      previous_rready = s_axil_rready;
+      previous_rresp = s_axil_rresp;
+      previous_rdata = s_axil_rdata;
+      previous_rst = ctrl_rst;
+    end
+  end
+
   // Register access
+  // A hold above zero keeps the ready low for that many control cycles after the valid rises
   task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                            input int order = 0);
+                            input int order = 0, input int hold = 0);
     @(negedge ctrl_clk);
     if (order != 2) begin
       s_axil_awaddr = address;
@@ -210,9 +280,14 @@
         order = 0;
       end
     end
+    if (hold > 0) begin
+      while (!s_axil_bvalid) @(negedge ctrl_clk);
+      repeat (hold) @(negedge ctrl_clk);
+    end
     s_axil_bready = 1'b1;
     while (!s_axil_bvalid) @(negedge ctrl_clk);
-    check(s_axil_bresp == 2'b00, "write response OKAY");
+    check(s_axil_bresp === expected_response(address),
+          $sformatf("write to 0x%02h answered %b, expected %b", address, s_axil_bresp, expected_response(address)));
     @(negedge ctrl_clk);
     s_axil_bready = 1'b0;
   endtask
@@ -225,17 +300,22 @@
     s_axil_bready = 1'b0;
   endtask
 
-  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
+  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, input int hold = 0);
     @(negedge ctrl_clk);
     s_axil_araddr = address;
     s_axil_arvalid = 1'b1;
     while (!s_axil_arready) @(negedge ctrl_clk);
     @(negedge ctrl_clk);
     s_axil_arvalid = 1'b0;
+    if (hold > 0) begin
+      while (!s_axil_rvalid) @(negedge ctrl_clk);
+      repeat (hold) @(negedge ctrl_clk);
+    end
     s_axil_rready = 1'b1;
     while (!s_axil_rvalid) @(negedge ctrl_clk);
     data = s_axil_rdata;
-    check(s_axil_rresp == 2'b00, "read response OKAY");
+    check(s_axil_rresp === expected_response(address),
+          $sformatf("read of 0x%02h answered %b, expected %b", address, s_axil_rresp, expected_response(address)));
     @(negedge ctrl_clk);
     s_axil_rready = 1'b0;
   endtask
@@ -248,16 +328,148 @@
   end
 
   // A read of STRIPES sets the request for exactly one control cycle, and a read of any other register never does
-  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
+  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what, input int hold = 0);
     logic [31:0] data;
     int requests;
     requests = stripes_requests;
-    axil_read(address, data);
+    axil_read(address, data, hold);
     check(data === expected, $sformatf("%s: read 0x%08h at 0x%02h, expected 0x%08h", what, data, address, expected));
     check(stripes_requests - requests == (address[7:2] == 6'h05 ? 1 : 0),
           $sformatf("%s: %0d control cycles of STRIPES request for a read at 0x%02h", what, stripes_requests - requests, address));
   endtask
 
+  // Values that the register test loads, and what each word then reads
+  function automatic logic [31:0] loaded_value(input int index);
+    case (index)
+      0: return CAPABILITY_VALUE;
+      2: return 32'h0000_0702;
+      5: return 32'h0056_1234;
+      6: return 32'hCAFE_0021;
+      7: return 32'hFEED_BEEF;
+      8, 9, 10: return 32'h0000_1100 + 32'(index);
+      default: return (index >= 16 && index <= 25) ? 32'h0000_2200 + 32'(index) : 32'h0;
+    endcase
+  endfunction
+
+  // Present writes and reads back to back, each address as soon as the one before it is taken, with
+  // both readies high, and check every response. Reads go to unmapped words or CAPABILITY.
+  task automatic axil_burst(input logic [7:0] write_addresses[$], input logic [7:0] read_addresses[$]);
+    int addresses_taken;
+    int data_taken;
+    int writes_done;
+    int reads_taken;
+    int reads_done;
+    bit aw_taken;
+    bit w_taken;
+    bit ar_taken;
+    logic [31:0] expected;
+    addresses_taken = 0;
+    data_taken = 0;
+    writes_done = 0;
+    reads_taken = 0;
+    reads_done = 0;
+    @(negedge ctrl_clk);
+    if (write_addresses.size() > 0) begin
+      s_axil_awaddr = write_addresses[0];
+      s_axil_awvalid = 1'b1;
+      s_axil_wdata = 32'hFFFF_FFFF;
+      s_axil_wstrb = 4'hF;
+      s_axil_wvalid = 1'b1;
+    end
+    if (read_addresses.size() > 0) begin
+      s_axil_araddr = read_addresses[0];
+      s_axil_arvalid = 1'b1;
+    end
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    for (int limit = 0; limit < 400 && (writes_done < write_addresses.size() || reads_done < read_addresses.size()); limit++) begin
+      aw_taken = s_axil_awvalid && s_axil_awready;
+      w_taken = s_axil_wvalid && s_axil_wready;
+      ar_taken = s_axil_arvalid && s_axil_arready;
+      if (s_axil_bvalid) begin
+        check(writes_done < addresses_taken && writes_done < data_taken, "write response after its address and data");
+        check(s_axil_bresp === expected_response(write_addresses[writes_done]),
+              $sformatf("burst write to 0x%02h answered %b", write_addresses[writes_done], s_axil_bresp));
+        writes_done++;
+      end
+      if (s_axil_rvalid) begin
+        check(reads_done < reads_taken, "read data after its address");
+        expected = (read_addresses[reads_done][7:2] == 6'd0) ? CAPABILITY_VALUE : 32'h0;
+        check(s_axil_rresp === expected_response(read_addresses[reads_done]) && s_axil_rdata === expected,
+              $sformatf("burst read of 0x%02h answered %b with 0x%08h", read_addresses[reads_done], s_axil_rresp, s_axil_rdata));
+        reads_done++;
+      end
+      if (aw_taken) check(addresses_taken == writes_done, "write address taken while a write response waits");
+      if (ar_taken) check(reads_taken == reads_done, "read address taken while read data wait");
+      @(negedge ctrl_clk);
+      if (aw_taken) begin
+        addresses_taken++;
+        if (addresses_taken < write_addresses.size()) s_axil_awaddr = write_addresses[addresses_taken];
+        else s_axil_awvalid = 1'b0;
+      end
+      if (w_taken) begin
+        data_taken++;
+        if (data_taken >= write_addresses.size()) s_axil_wvalid = 1'b0;
+      end
+      if (ar_taken) begin
+        reads_taken++;
+        if (reads_taken < read_addresses.size()) s_axil_araddr = read_addresses[reads_taken];
+        else s_axil_arvalid = 1'b0;
+      end
+    end
+    check(writes_done == write_addresses.size() && reads_done == read_addresses.size(),
+          $sformatf("burst finished: %0d of %0d writes, %0d of %0d reads", writes_done, write_addresses.size(), reads_done,
+                    read_addresses.size()));
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+  endtask
+
+  // Present a write and a read at one edge A. The read waits a cycle for the write, and RDATA must
+  // keep the data of the last read until the edge at which RVALID rises, two edges after A.
+  task automatic read_behind_write(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
+                                   input logic [31:0] last_read, input logic [31:0] expected);
+    bit read_seen;
+    bit write_seen;
+    read_seen = 1'b0;
+    write_seen = 1'b0;
+    @(negedge ctrl_clk);
+    s_axil_awaddr = write_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = write_data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_araddr = read_address;
+    s_axil_arvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    check(s_axil_awready && s_axil_wready && s_axil_arready, "write and read taken at one edge");
+    @(negedge ctrl_clk);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    for (int edge_index = 0; edge_index < 8 && !(read_seen && write_seen); edge_index++) begin
+      if (!read_seen && !s_axil_rvalid) begin
+        check(s_axil_rdata === last_read, $sformatf("read of 0x%02h behind a write to 0x%02h: rdata 0x%08h at A + %0d, the last read gave 0x%08h",
+                                                    read_address, write_address, s_axil_rdata, edge_index, last_read));
+      end else if (!read_seen) begin
+        check(edge_index == 2, $sformatf("read of 0x%02h behind a write: s_axil_rvalid rises at A + %0d, expected A + 2", read_address,
+                                         edge_index));
+        check(s_axil_rdata === expected && s_axil_rresp === expected_response(read_address),
+              $sformatf("read of 0x%02h behind a write to 0x%02h gave 0x%08h %b, expected 0x%08h", read_address, write_address,
+                        s_axil_rdata, s_axil_rresp, expected));
+        read_seen = 1'b1;
+      end
+      if (!write_seen && s_axil_bvalid) begin
+        check(s_axil_bresp === expected_response(write_address), $sformatf("write to 0x%02h answered %b", write_address, s_axil_bresp));
+        write_seen = 1'b1;
+      end
+      @(negedge ctrl_clk);
+    end
+    check(read_seen && write_seen, "write and read behind it both answered");
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+  endtask
+
   // Stripe model
   typedef struct {
     logic [63:0] data;
@@ -627,7 +839,7 @@
     ctrl_rst = 1'b0;
 
     $display("[front] registers after reset");
-    expect_read(8'h00, 32'h1818_0A04, "CAPABILITY");
+    expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY");
     expect_read(8'h04, 32'h0, "CONTROL after reset");
     expect_read(8'h08, 32'h0, "CHECKS after reset");
     expect_read(8'h20, 32'h0, "LOCAL_BASE0 after reset");
@@ -648,7 +860,7 @@
     axil_write(8'h08, 32'hFFFF_FFFF, 4'hF);
     expect_read(8'h08, 32'h0000_0F03, "CHECKS fields");
     axil_write(8'h00, 32'h1111_1111, 4'hF);
-    expect_read(8'h00, 32'h1818_0A04, "CAPABILITY ignores writes");
+    expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY ignores writes");
     axil_write(8'h14, 32'h0, 4'hF);
     expect_read(8'h14, 32'h0056_1234, "STRIPES ignores writes");
     axil_write(8'h30, 32'hFFFF_FFFF, 4'hF);
@@ -659,6 +871,99 @@
     axil_write(8'h4B, 32'h0000_4321, 4'hF);
     expect_read(8'h48, 32'h0000_4321, "GLOBAL_BASE2 written through byte address 0x4B");
 
+    $display("[front] responses and data of all 64 words at every byte offset");
+    axil_write(8'h08, loaded_value(2), 4'hF);
+    for (int index = 8; index < 26; index++) begin
+      if (index <= 10 || index >= 16) axil_write(8'(4 * index + index % 4), loaded_value(index), 4'hF, index % 3);
+    end
+    for (int index = 0; index < 64; index++) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        expect_read(8'(4 * index + offset), loaded_value(index), "word read at a byte offset");
+      end
+    end
+    for (int index = 0; index < 64; index++) begin
+      if (index != 1 && index != 2 && index != 3 && index != 4 && !(index >= 8 && index <= 10) && !(index >= 16 && index <= 25)) begin
+        axil_write(8'(4 * index + (index + 1) % 4), 32'hFFFF_FFFF, 4'hF, index % 3);
+      end
+    end
+    for (int index = 0; index < 64; index++) expect_read(8'(4 * index + (index + 2) % 4), loaded_value(index), "word after writes elsewhere");
+
+    $display("[front] responses held while the ready is low");
+    begin
+      int held;
+      held = responses_held;
+      axil_write(8'h2C, 32'hFFFF_FFFF, 4'hF, 0, 4);
+      axil_write(8'hFE, 32'hFFFF_FFFF, 4'hF, 1, 3);
+      axil_write(8'h22, 32'h0000_1109, 4'hF, 2, 4);
+      expect_read(8'h3D, 32'h0, "unmapped read held", 4);
+      expect_read(8'h21, 32'h0000_1109, "LOCAL_BASE0 read held", 4);
+      expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY read held", 2);
+      expect_read(8'h14, 32'h0056_1234, "STRIPES read held", 3);
+      check(responses_held - held >= 24, $sformatf("responses held for %0d control cycles", responses_held - held));
+      axil_write(8'h20, loaded_value(8), 4'hF);
+    end
+
+    $display("[front] unmapped and mapped accesses back to back");
+    begin
+      logic [7:0] writes[$];
+      logic [7:0] reads[$];
+      writes = '{8'h2C, 8'h30, 8'h3C, 8'h68, 8'hFC, 8'h2D, 8'h93};
+      reads = '{8'h2C, 8'h34, 8'h00, 8'hFF, 8'h38, 8'h01, 8'h6A};
+      axil_burst(writes, reads);
+      writes = '{8'h3C, 8'h44, 8'h31, 8'h68, 8'h28, 8'hFD};
+      reads.delete();
+      axil_burst(writes, reads);
+      writes.delete();
+      reads = '{8'h3C, 8'h68, 8'h02, 8'hB0, 8'h2F};
+      axil_burst(writes, reads);
+      expect_read(8'h44, 32'h0000_FFFF, "GLOBAL_BASE1 written in a burst");
+      expect_read(8'h28, 32'h0000_FFFF, "LOCAL_BASE2 written in a burst");
+    end
+
+    $display("[front] reads behind writes, with the write mapped or unmapped");
+    begin
+      logic [31:0] data;
+      axil_write(8'h04, 32'h1, 4'h1);
+      expect_read(8'h04, 32'h1, "CONTROL");
+      read_behind_write(8'h28, 32'h0000_0055, 8'h00, 32'h1, CAPABILITY_VALUE);
+      expect_read(8'h04, 32'h1, "CONTROL");
+      read_behind_write(8'h3C, 32'hFFFF_FFFF, 8'h00, 32'h1, CAPABILITY_VALUE);
+      read_behind_write(8'h2C, 32'hFFFF_FFFF, 8'h30, CAPABILITY_VALUE, 32'h0);
+      read_behind_write(8'h24, 32'h0000_0077, 8'h24, 32'h0, 32'h0000_0077);
+      axil_write(8'h04, 32'h0, 4'h1);
+      axil_read(8'h28, data);
+      check(data === 32'h0000_0055, $sformatf("LOCAL_BASE2 written with a read behind it reads 0x%08h", data));
+    end
+
+    $display("[front] control reset while SLVERR responses wait");
+    @(negedge ctrl_clk);
+    s_axil_awaddr = 8'h30;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = 32'hFFFF_FFFF;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_araddr = 8'h34;
+    s_axil_arvalid = 1'b1;
+    @(negedge ctrl_clk);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    repeat (3) @(negedge ctrl_clk);
+    check(s_axil_bvalid === 1'b1 && s_axil_bresp === SLVERR && s_axil_rvalid === 1'b1 && s_axil_rresp === SLVERR,
+          $sformatf("SLVERR responses waiting: bvalid %b bresp %b rvalid %b rresp %b", s_axil_bvalid, s_axil_bresp, s_axil_rvalid,
+                    s_axil_rresp));
+    ctrl_rst = 1'b1;
+    @(negedge ctrl_clk);
+    check(s_axil_bvalid === 1'b0 && s_axil_bresp === OKAY && s_axil_rvalid === 1'b0 && s_axil_rresp === OKAY,
+          $sformatf("responses dropped by the control reset: bvalid %b bresp %b rvalid %b rresp %b", s_axil_bvalid, s_axil_bresp,
+                    s_axil_rvalid, s_axil_rresp));
+    repeat (3) @(negedge ctrl_clk);
+    ctrl_rst = 1'b0;
+    expect_read(8'h34, 32'h0, "unmapped read after the control reset");
+    axil_write(8'h30, 32'hFFFF_FFFF, 4'hF);
+    expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY after the control reset");
+    expect_read(8'h08, 32'h0, "CHECKS cleared by the control reset");
+
     $display("[front] read and write of one register in one cycle");
     @(negedge ctrl_clk);
     s_axil_awaddr = 8'h24;
@@ -892,6 +1197,8 @@
 
     $display("[front] %0d stripes, %0d contexts, %0d tokens, %0d slices read back", stripes_sent, contexts_seen,
              tokens_seen, slices_checked);
+    $display("[front] %0d control cycles with a response held, %0d STRIPES reads cleared s_axil_rdata before s_axil_rvalid rose",
+             responses_held, stripes_early_clears);
     if (errors == 0) begin
       $display("PASS lrc_front_tb: %0d checks", checks);
     end else begin
