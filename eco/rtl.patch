diff --git a/rtl/sdd_parser.sv b/rtl/sdd_parser.sv
index 80883ac..8960671 100644
--- a/rtl/sdd_parser.sv
+++ b/rtl/sdd_parser.sv
@@ -220,12 +220,14 @@ module sdd_parser
   logic       config_act;
   logic       resync;
   logic       clear_error;
+  logic       clear_full;
   logic       packet_error;
   logic       fetch_received;
 
   assign config_act = take && (packet_state == P_CFG_VALUE) && config_address_ok;
   assign resync = config_act && byte_data[2];
   assign clear_error = config_act && byte_data[1];
+  assign clear_full = config_act && byte_data[3];
   assign fetch_received = take && (packet_state == P_FETCH) && (fetch_bytes == 3'd5);
 
   always_comb begin
@@ -898,9 +900,11 @@ module sdd_parser
         stat_error <= 1'b0;
       end
 
+      // A refusal for want of space in the same cycle wins over CLEAR_FULL, as a new error does
+      // over CLEAR_ERROR: the clear acts only on the flag's hold term.
       if (seg_full_error || (dec_done && dec_outstanding && dec_full)) begin
         stat_full <= 1'b1;
-      end else if (table_clear) begin
+      end else if (table_clear || clear_full) begin
         stat_full <= 1'b0;
       end
     end
diff --git a/rtl/sdd_pkg.sv b/rtl/sdd_pkg.sv
index 7e18d42..963e92b 100644
--- a/rtl/sdd_pkg.sv
+++ b/rtl/sdd_pkg.sv
@@ -49,7 +49,7 @@ package sdd_pkg;
   localparam int MEMORIES = 12;
 
   // TAP: IDCODE version in bits 31..28, set in metal by sdd_revision
-  localparam logic [3:0] REVISION = 4'h2;
+  localparam logic [3:0] REVISION = 4'h3;
   localparam logic [27:0] IDCODE_PART = 28'h5DD0001;
   localparam logic [31:0] IDCODE_VALUE = {REVISION, IDCODE_PART};
 
