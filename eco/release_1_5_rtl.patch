Release 1.5 RTL: unmapped words answered SLVERR from the held word addresses, qualified by the
valid registers, and CAPABILITY revision 2. Applied with patch -p1 to a copy of the release 1.4 tree.

--- a/rtl/lrc_regs.sv
+++ b/rtl/lrc_regs.sv
@@ -56,7 +56,8 @@
   localparam logic [5:0] ADDR_LOCAL_BASE = 6'h08;
   localparam logic [5:0] ADDR_GLOBAL_BASE = 6'h10;
 
-  localparam logic [3:0] REVISION = 4'd1;
+  // Revision 2: unmapped words answer SLVERR
+  localparam logic [3:0] REVISION = 4'd2;
   localparam logic [31:0] CAPABILITY = {REVISION, 4'd8, 3'd0, 5'd24, 4'd0, 4'd10, 4'd0, 4'(LANES)};
 
   // Write channel
@@ -101,6 +102,11 @@
   logic [2:0] irq_event;
   logic [2:0] irq_event_q;
 
+  // Words that select no register: 0x2C to 0x3C and 0x68 to 0xFC
+  function automatic logic unmapped(input logic [5:0] word);
+    unmapped = !((word <= ADDR_LOCAL_BASE + 6'd2) || ((word >= ADDR_GLOBAL_BASE) && (word <= ADDR_GLOBAL_BASE + 6'd9)));
+  endfunction
+
   // Take the address and data halves of a write in either order
   assign aw_take = s_axil_awvalid && awready_q;
   assign w_take = s_axil_wvalid && wready_q;
@@ -135,7 +141,9 @@
   assign s_axil_awready = awready_q;
   assign s_axil_wready = wready_q;
   assign s_axil_bvalid = bvalid_q;
-  assign s_axil_bresp = 2'b00;
+  // SLVERR for a word that selects no register, from the held write address, and zero while no
+  // response is pending
+  assign s_axil_bresp = {bvalid_q && unmapped(aw_addr_q), 1'b0};
 
   // Apply the write
   assign write_mask = {{8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
@@ -262,6 +270,8 @@
   assign s_axil_arready = arready_q;
   assign s_axil_rvalid = rvalid_q;
   assign s_axil_rdata = rdata_q;
-  assign s_axil_rresp = 2'b00;
+  // SLVERR for a word that selects no register, from the held read address, and zero while no
+  // response is pending. A STRIPES read keeps the address of STRIPES and answers OKAY.
+  assign s_axil_rresp = {rvalid_q && unmapped(ar_addr_q), 1'b0};
 
 endmodule
