--- a/rtl/rmu_ahb_regs.sv
+++ b/rtl/rmu_ahb_regs.sv
@@ -42,7 +42,8 @@
   localparam logic [9:0] ADDRESS_COUNTERS = 10'h008;
   localparam logic [9:0] ADDRESS_LOG_DATA = 10'h018;
 
-  localparam logic [31:0] ID_VALUE = 32'h524D_5501;
+  // revision 2
+  localparam logic [31:0] ID_VALUE = 32'h524D_5502;
   localparam logic [N_ENGINES-1:0] ENGINES_ALL = '1;
   localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {TIMEOUT_RESET, 8'(ENGINES_ALL), 4'hF};
 
@@ -50,6 +51,8 @@
   logic                   word_access;
   logic                   read_access;
   logic                   write_access;
+  logic                   register_write;
+  logic                   access_error;
   logic [9:0]             word_address;
   logic [31:0]            read_value;
 
@@ -87,13 +90,18 @@
   assign read_access = selected & word_access & ~hwrite;
   assign write_access = selected & word_access & hwrite;
   assign word_address = haddr[11:2];
+  // revision 2: a word write is taken only by the three RW registers; any other selected word write
+  // errs like an access of another size, and has no effect
+  assign register_write = word_address == ADDRESS_LINK_ENABLE || word_address == ADDRESS_ENGINE_ENABLE
+    || word_address == ADDRESS_TIMEOUT;
+  assign access_error = selected && (!word_access || (hwrite && !register_write));
 
   // an error takes two cycles, and the bus holds hready low through the first
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       hreadyout <= 1'b1;
       hresp <= 1'b0;
-    end else if (selected && !word_access) begin
+    end else if (access_error) begin
       hreadyout <= 1'b0;
       hresp <= 1'b1;
     end else begin
