# ============================================================================
# tb_cases.patch : the top bench opens its test cases from a folder given as
#                  +cases=FOLDER, so that a patched copy reads its own cases
# ============================================================================
--- a/tb/top/dpd_ident_tb.sv
+++ b/tb/top/dpd_ident_tb.sv
@@ -869,9 +869,17 @@
 
   window_model model = new();
 
+  // Folder of the test cases: +cases=FOLDER, else tests/cases/top from the
+  // folder the simulator runs in. A patched copy of the design names its own.
+  function automatic string cases_folder();
+    string folder;
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/top";
+    return {folder, "/"};
+  endfunction
+
   task automatic load_config(input string name);
     string path;
-    path = {"tests/cases/top/", name, "/cfg.hex"};
+    path = {cases_folder(), name, "/cfg.hex"};
     for (int k = 0; k < 16; k++) case_cfg[k] = MISSING32;
     $readmemh(path, case_cfg);
     if (case_cfg[3] === MISSING32) begin
@@ -882,7 +890,7 @@
 
   task automatic load_window(input string name, input int k);
     string folder;
-    folder = {"tests/cases/top/", name, "/"};
+    folder = {cases_folder(), name, "/"};
     for (int t = 0; t < TRANSFERS; t++) begin
       case_lpb[t] = MISSING256;
       case_ref[t] = MISSING256;
@@ -1289,7 +1297,7 @@
 
     // Count, then TAP_DATA written, TAP_DATA read and exported field of each write
     for (int k = 0; k < 64; k++) saturation[k] = MISSING32;
-    $readmemh("tests/cases/top/export_sat/writes.hex", saturation);
+    $readmemh({cases_folder(), "export_sat/writes.hex"}, saturation);
     saturation_count = int'(saturation[0]);
     if (saturation[0] === MISSING32 || saturation_count > 16 || saturation[3 * saturation_count] === MISSING32) begin
       fail("case export_sat: writes.hex missing or short");
