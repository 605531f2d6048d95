--- a/tb/exchange_analytics_tb.sv
+++ b/tb/exchange_analytics_tb.sv
@@ -1500,7 +1500,7 @@
     reg_write_word(CONTROL, 32'hFFFF_FFF9);
     check_register(CONTROL, 32'h1, "CONTROL unused bits");
     reg_write_word(12'h005, 32'hFFFF_FFFF);
-    check_register(12'h005, 32'h0, "unlisted address");
+    check_register(12'h005, 32'h1FFF_FFFF, "FIRST_RESPONSE_THRESHOLD bits 31:29");
     reg_write_word(INDIRECT_CONTROL, 32'hFFFF_F155);
     check_register(INDIRECT_CONTROL, 32'h0001_3155, "INDIRECT_CONTROL");
     for (int k = 0; k < 4; k++)
