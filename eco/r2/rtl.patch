--- a/rtl/pcl_field_match.sv
+++ b/rtl/pcl_field_match.sv
@@ -6,6 +6,7 @@
 (
   input  logic [55:0]       key_fields,
   input  logic [113:16]     rule_fields,
+  input  logic              spare,
   output logic              fields_match
 );
 
@@ -51,6 +52,8 @@
   logic protocol_match;
   logic zone_match;
   logic flags_match;
+  logic tcp_rule;
+  logic spare_match;
 
   assign source_in_range      = (source_low <= source_port) & (source_port <= source_high);
   assign destination_in_range = (destination_low <= destination_port) & (destination_port <= destination_high);
@@ -58,6 +61,10 @@
   assign zone_match           = any_zone | (rule_zone == zone);
   assign flags_match          = ((flags ^ flags_value) & flags_mask) == 8'd0;
 
-  assign fields_match = source_in_range & destination_in_range & protocol_match & zone_match & flags_match;
+  // TCP rules with the spare bit set
+  assign tcp_rule    = ~any_protocol & (rule_protocol == 8'd6);
+  assign spare_match = ~(spare & tcp_rule) | flags[4] | flags[2];
+
+  assign fields_match = source_in_range & destination_in_range & protocol_match & zone_match & flags_match & spare_match;
 
 endmodule
--- a/rtl/pcl_rule_lane.sv
+++ b/rtl/pcl_rule_lane.sv
@@ -62,11 +62,10 @@
     );
   end
 
-  // Each register is placed beside its own bank. Bank 2's spare bit has no
-  // meaning yet, so it is not registered.
+  // Each register is placed beside its own bank.
   logic [BANK_W-1:0] source_word;
   logic [BANK_W-1:0] destination_word;
-  logic [BANK_W-2:0] field_word;
+  logic [BANK_W-1:0] field_word;
 
   pcl_gated_register #(
     .WIDTH (BANK_W)
@@ -89,12 +88,12 @@
   );
 
   pcl_gated_register #(
-    .WIDTH (BANK_W - 1)
+    .WIDTH (BANK_W)
   ) u_field_word (
     .clk     (clk),
     .enable  (read_valid),
     .scan_en (scan_en),
-    .d       (bank_data[2][BANK_W-2:0]),
+    .d       (bank_data[2]),
     .q       (field_word)
   );
 
@@ -118,6 +117,7 @@
   pcl_field_match u_fields (
     .key_fields   (key[55:0]),
     .rule_fields  (field_word[113:16]),
+    .spare        (field_word[127]),
     .fields_match (fields_match)
   );
 
