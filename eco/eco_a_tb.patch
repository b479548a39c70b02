--- a/tb/pac_tb_pkg.sv
+++ b/tb/pac_tb_pkg.sv
@@ -81,7 +81,7 @@
   parameter logic [7:0] EXPECTED_MAJOR_REVISION = 8'h01;
 
   // Metal revision of the layout under test. A metal stepping changes this line alone.
-  parameter logic [3:0] EXPECTED_METAL_REVISION = 4'h0;
+  parameter logic [3:0] EXPECTED_METAL_REVISION = 4'h1;
 
   parameter logic [31:0] EXPECTED_ID = {EXPECTED_BLOCK_CODE, EXPECTED_MAJOR_REVISION, 4'h0,
                                         EXPECTED_METAL_REVISION};
