--- a/rtl/pac_pkg.sv
+++ b/rtl/pac_pkg.sv
@@ -13,7 +13,7 @@
   // the ID register's low bits give
   parameter logic [15:0] ID_BLOCK_CODE = 16'h50AC;
   parameter logic [7:0] ID_MAJOR_REVISION = 8'h01;
-  parameter logic [3:0] METAL_REVISION = 4'h0;
+  parameter logic [3:0] METAL_REVISION = 4'h1;
 
   // Port widths
   parameter int VERTEX_BITS = 288;
