diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-26 08:35:29.112199517 +0000
+++ b/rtl/ahb_slave.sv	2026-12-26 08:35:34.497994513 +0000
@@ -31,16 +31,32 @@
   input  logic [CHANNELS-1:0][31:0]  hits
 );
 
+  // decode an access that the register map does not allow
+  logic [9:0] address_index;
+  logic       address_listed;
+  logic       address_read_only;
+
+  assign address_index = ahb_haddr[11:2];
+  assign address_read_only = (address_index == REG_STATUS)
+                           | ((address_index >= REG_ROWS) & (address_index < REG_HITS + 10'(CHANNELS)));
+  assign address_listed = (address_index <= REG_OPTIMIZER)
+                        | ((address_index >= REG_RATE) & (address_index < REG_RATE + 10'(TABLES)))
+                        | address_read_only;
+
   // address phase, kept through reset so that an access in the first cycle after it completes
   logic        phase_valid_q;
   logic        phase_write_q;
   logic [9:0]  phase_index_q;
+  logic        phase_error_q;
 
+  // The error decode is taken from the address phase, so that the read data path from
+  // phase_index_q carries no extra load.
   always_ff @(posedge clk) begin
     if (ahb_hready) begin
       phase_valid_q <= ahb_hsel & ahb_htrans[1];
       phase_write_q <= ahb_hwrite;
       phase_index_q <= ahb_haddr[11:2];
+      phase_error_q <= !address_listed | (ahb_hwrite & address_read_only);
     end
   end
 
@@ -53,8 +69,20 @@
   assign complete = phase_valid_q & rst_n & !stall;
   assign write = complete & phase_write_q;
 
-  assign ahb_hreadyout = !phase_valid_q | (rst_n & !stall);
-  assign ahb_hresp = 1'b0;
+  // two-cycle ERROR response
+  logic error_first;
+  logic error_second_q;
+
+  assign error_first = phase_valid_q & phase_error_q & rst_n & !error_second_q;
+
+  // error_second_q needs no reset: error_first is low while rst_n is, so the first edge in
+  // reset clears it. Fabric reset in the second cycle therefore still ends the response.
+  always_ff @(posedge clk) begin
+    error_second_q <= error_first;
+  end
+
+  assign ahb_hreadyout = error_second_q | (!error_first & (!phase_valid_q | (rst_n & !stall)));
+  assign ahb_hresp = error_first | error_second_q;
 
   // start a commit
   assign commit = write & (phase_index_q == REG_CTRL) & (ahb_hwdata[0] | ahb_hwdata[1]);
