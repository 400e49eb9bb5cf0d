--- a/tb/me_release_pkg.sv
+++ b/tb/me_release_pkg.sv
@@ -2,7 +2,7 @@
 
   // metal revision of the design under test, whose result headers carry the last-in-band flag
   // in bit 18 from revision 1 on
-  parameter int METAL_REVISION = 0;
+  parameter int METAL_REVISION = 1;
   parameter bit LAST_IN_BAND = METAL_REVISION >= 1;
 
   // Cases are read below the folder that the simulator runs in. A run from another folder
