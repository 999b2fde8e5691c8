# ============================================================================
# ring_node_tag.patch: ECO 3, NODE_ID's tag 0x4C in release 2.1
# ============================================================================
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -43,7 +43,9 @@
   localparam logic [7:0] STATUS_BASE     = 8'h08;
   localparam logic [7:0] NODE_ID_ADDRESS = 8'h0F;
   localparam logic [7:0] TABLE_BASE      = 8'h20;
-  localparam logic [7:0] NODE_ID_TAG     = 8'h48;
+  // Release 2.1: the long-range block's own tag, which differs from the
+  // earlier releases' 0x48 in bit 10 of the read value only
+  localparam logic [7:0] NODE_ID_TAG     = 8'h4C;
 
   // Words 0 and 1 sit at 0x00 and 0x01, the tables from 0x20 on
   function automatic logic [7:0] word_address(input int index);
