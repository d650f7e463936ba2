# ==============================================================================
# bench_cases.patch  respin bench reads the cases of its own tree
# ==============================================================================

--- a/tb/oneida_rfi_tb.sv
+++ b/tb/oneida_rfi_tb.sv
@@ -298,11 +298,16 @@
 
     task automatic load_case(input string name);
         string dir;
+        string tree;
         int    line;
         int    length;
 
+        // Cases are read from the tree that holds this file, whose name
+        // ends in the 19 characters tb/oneida_rfi_tb.sv, because the
+        // respin's sign-off runs this bench from the project root
         case_name = name;
-        dir = {"tests/cases/", name, "/"};
+        tree = `__FILE__;
+        dir = {tree.substr(0, tree.len() - 20), "tests/cases/", name, "/"};
         need_file({dir, "meta.hex"});
         need_file({dir, "stim.hex"});
         need_file({dir, "expect.hex"});
