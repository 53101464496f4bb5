--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,6 +19,12 @@
 that ends with ERROR is tried both ways until a later lookup decides it, and
 every lookup after that must agree.
 
+This version of the bench tests revision 2. Its walk follows *Anshan-PCL
+Specification*, section 12, in which a TCP rule with the spare bit set matches
+only a key with ACK or RST set. Where a case of the model holds revision 2
+results (``expect_r2.hex`` and ``rounds_r2.hex``), they replace ``expect.hex``
+and ``rounds.hex``.
+
 The result time gives each lookup's dispatch slot, 33 cycles before a
 round-one result and 69 before a round-two result, wherever every table state
 the lookup may have seen needs the same number of rounds. No two lookups may
@@ -99,6 +105,9 @@
 edges           The model's ``edges`` case, tree selection by tag, and tags set
                 one below the best rule in each partition in turn, then a tag
                 that hides a better rule.
+spare           The model's ``spare`` case, in which spare TCP rules, other
+                spare rules and plain TCP rules sit in every lane of every
+                partition, with keys carrying each combination of ACK and RST.
 ==============  ===============================================================
 
 3 Starting a Run
--- a/tb/anshan_pcl_tb.sv
+++ b/tb/anshan_pcl_tb.sv
@@ -773,7 +773,14 @@
       directory = {directory, "/", name};
     else
       directory = {"tests/cases/", name};
+
+    // Cases that set spare bits keep their revision 2 results in files of
+    // their own
     files = '{"meta.hex", "writes.hex", "lookups.hex", "expect.hex", "rounds.hex"};
+    if (file_present({directory, "/expect_r2.hex"})) begin
+      files[3] = "expect_r2.hex";
+      files[4] = "rounds_r2.hex";
+    end
     foreach (files[index])
       if (!file_present({directory, "/", files[index]})) begin
         fail($sformatf("vector file %s/%s is missing", directory, files[index]));
@@ -790,8 +797,8 @@
     end
     $readmemh({directory, "/writes.hex"}, case_writes, 0, (write_total > 0) ? write_total - 1 : 0);
     $readmemh({directory, "/lookups.hex"}, case_lookups, 0, lookup_total - 1);
-    $readmemh({directory, "/expect.hex"}, case_expect, 0, lookup_total - 1);
-    $readmemh({directory, "/rounds.hex"}, case_rounds, 0, lookup_total - 1);
+    $readmemh({directory, "/", files[3]}, case_expect, 0, lookup_total - 1);
+    $readmemh({directory, "/", files[4]}, case_rounds, 0, lookup_total - 1);
 
     for (int index = 0; index < write_total; index++)
       write_table(case_writes[index][415:384], case_writes[index][383:0]);
@@ -809,7 +816,7 @@
     end
     keys.wait_empty();
     drain();
-    $display("CASE %s: %0d writes, %0d lookups", name, write_total, lookup_total);
+    $display("CASE %s: %0d writes, %0d lookups, results from %s", name, write_total, lookup_total, files[3]);
   endtask
 
   // ===========================================================================
@@ -2214,6 +2221,7 @@
   initial begin wait (started); if (test == "bus_errors")   begin known = 1; test_bus_errors();          finished = 1; end end
   initial begin wait (started); if (test == "compares")     begin known = 1; test_compares();            finished = 1; end end
   initial begin wait (started); if (test == "test_mode")    begin known = 1; test_test_mode();           finished = 1; end end
+  initial begin wait (started); if (test == "spare")        begin known = 1; test_model_case("spare");   finished = 1; end end
 
   initial begin
     wait (started);
--- a/tb/pcl_tb_pkg.sv
+++ b/tb/pcl_tb_pkg.sv
@@ -189,6 +189,16 @@
     return ((address ^ rule_address) & mask) == 128'h0;
   endfunction
 
+  // In revision 2 a TCP rule with its spare bit set also needs ACK (flags
+  // bit 4) or RST (flags bit 2) in the key. A rule with any protocol is not
+  // a TCP rule, whatever its protocol field holds.
+  function automatic bit spare_needs_flag(logic [311:0] key, logic [127:0] bank2);
+    /*verilator no_inline_task*/
+    if (!bank2[127] || bank2[88] || bank2[87:80] != 8'd6)
+      return 1'b0;
+    return !key[4] && !key[2];
+  endfunction
+
   function automatic bit rule_match(logic [311:0] key, logic [383:0] word);
     /*verilator no_inline_task*/
     logic [127:0] bank2;
@@ -211,6 +221,8 @@
       return 1'b0;
     if ((key[7:0] & bank2[113:106]) != (bank2[105:98] & bank2[113:106]))
       return 1'b0;
+    if (spare_needs_flag(key, bank2))
+      return 1'b0;
     return 1'b1;
   endfunction
 
