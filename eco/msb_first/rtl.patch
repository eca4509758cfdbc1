--- a/rtl/output_stream.sv
+++ b/rtl/output_stream.sv
@@ -166,7 +166,20 @@
 
   assign push      = drain | (data_done & status_valid & ~status_sent & take);
   assign push_last = ~drain;
-  assign push_data = drain_last ? (pack_bits[31:0] & LAST_MASK) : (drain ? pack_bits[31:0] : status_word);
+
+  // Data words most significant bit first
+  logic [31:0] data_bits;
+  logic [31:0] data_word;
+
+  assign data_bits = drain_last ? (pack_bits[31:0] & LAST_MASK) : pack_bits[31:0];
+
+  always_comb begin
+    for (int b = 0; b < 32; b++) begin
+      data_word[31 - b] = data_bits[b];
+    end
+  end
+
+  assign push_data = drain ? data_word : status_word;
 
   // ---------------------------------------------------------------
   // Output register with a skid entry
