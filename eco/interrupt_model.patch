diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 05:05:02.749872108 +0000
+++ b/model/gen_cases.py	2026-12-26 05:05:02.912486257 +0000
@@ -1086,7 +1086,8 @@
 
 def register_map(case, flows):
     """Unlisted and misaligned addresses, write-only and read-only registers, field widths."""
-    for address in (0x00C, 0x034, 0x03C, 0x060, 0x0FC, 0x114, 0x150, 0xFFC, 0x001, 0x006, 0x01C, 0x030):
+    # 0x00C and 0x034 hold the interrupt registers from release 1.1 on, which the interrupt run checks
+    for address in (0x03C, 0x060, 0x0FC, 0x114, 0x150, 0xFFC, 0x001, 0x006, 0x01C, 0x030):
         case.apb_read(address, 0)
     case.apb_write(model.ID, 0)
     case.apb_write(model.port_counter(0, "format_drops"), 5)
