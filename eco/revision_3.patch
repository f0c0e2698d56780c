Revision 3 of both levels: ID[15:8] reads 3, and the bench's expected ID and the ID words of the control and
upper_lanes responses follow. eco/eco.mk applies it to a copy in build/eco/revision_3, where the patched bench
reads its cases.

diff -ruN a/rtl/larches_bfe.sv b/rtl/larches_bfe.sv
--- a/rtl/larches_bfe.sv
+++ b/rtl/larches_bfe.sv
@@ -1,7 +1,7 @@
 // Larches-BFE beam-relay engine
 module larches_bfe #(
   parameter int         LANES    = 8,
-  parameter logic [7:0] REVISION = 8'd2
+  parameter logic [7:0] REVISION = 8'd3
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff -ruN a/rtl/larches_bfe6.sv b/rtl/larches_bfe6.sv
--- a/rtl/larches_bfe6.sv
+++ b/rtl/larches_bfe6.sv
@@ -1,6 +1,6 @@
 // Larches-BFE6 beam-relay engine: the six-lane derivative, one instance of larches_bfe with LANES = 6
 module larches_bfe6 #(
-  parameter logic [7:0] REVISION = 8'd2
+  parameter logic [7:0] REVISION = 8'd3
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff -ruN a/tb/bfe_tb_pkg.sv b/tb/bfe_tb_pkg.sv
--- a/tb/bfe_tb_pkg.sv
+++ b/tb/bfe_tb_pkg.sv
@@ -42,7 +42,7 @@
   localparam logic [15:0] REG_SSB_CLEAR = 16'h007;
   localparam logic [15:0] REG_TIME = 16'h008;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'd2, 4'd0, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'd3, 4'd0, 4'(LANES)};
 
   // status bits
   localparam int ST_LOCKED = 0;
diff -ruN a/tb/larches_bfe_tb.sv b/tb/larches_bfe_tb.sv
--- a/tb/larches_bfe_tb.sv
+++ b/tb/larches_bfe_tb.sv
@@ -1996,7 +1996,7 @@
     int lanes;
     int latency;
     // The eight-lane cases sit in tests/cases, those of other lane counts in a folder of their own.
-    directory = (LANES == 8) ? {"tests/cases/", name} : $sformatf("tests/cases/lanes%0d/%s", LANES, name);
+    directory = (LANES == 8) ? {"build/eco/revision_3/tests/cases/", name} : $sformatf("build/eco/revision_3/tests/cases/lanes%0d/%s", LANES, name);
     case_done = 1'b0;
     model_disagreements = 0;
     first_disagreement = -1;
diff -ruN a/tests/cases/control/post_rsp.hex b/tests/cases/control/post_rsp.hex
--- a/tests/cases/control/post_rsp.hex
+++ b/tests/cases/control/post_rsp.hex
@@ -12,4 +12,4 @@
 110fe0000
 150230005
 021480000
-14c420208
+14c420308
diff -ruN a/tests/cases/control/pre_rsp.hex b/tests/cases/control/pre_rsp.hex
--- a/tests/cases/control/pre_rsp.hex
+++ b/tests/cases/control/pre_rsp.hex
@@ -1,5 +1,5 @@
 021250000
-14c420208
+14c420308
 0214a0000
 100000448
 0216f0000
diff -ruN a/tests/cases/lanes6/control/post_rsp.hex b/tests/cases/lanes6/control/post_rsp.hex
--- a/tests/cases/lanes6/control/post_rsp.hex
+++ b/tests/cases/lanes6/control/post_rsp.hex
@@ -12,4 +12,4 @@
 110fe0000
 150230005
 021480000
-14c420206
+14c420306
diff -ruN a/tests/cases/lanes6/control/pre_rsp.hex b/tests/cases/lanes6/control/pre_rsp.hex
--- a/tests/cases/lanes6/control/pre_rsp.hex
+++ b/tests/cases/lanes6/control/pre_rsp.hex
@@ -1,5 +1,5 @@
 021250000
-14c420206
+14c420306
 0214a0000
 100000448
 0216f0000
diff -ruN a/tests/cases/lanes6/upper_lanes/post_rsp.hex b/tests/cases/lanes6/upper_lanes/post_rsp.hex
--- a/tests/cases/lanes6/upper_lanes/post_rsp.hex
+++ b/tests/cases/lanes6/upper_lanes/post_rsp.hex
@@ -7,4 +7,4 @@
 130840000
 130a90000
 021ce0000
-14c420206
+14c420306
diff -ruN a/tests/cases/lanes6/upper_lanes/pre_rsp.hex b/tests/cases/lanes6/upper_lanes/pre_rsp.hex
--- a/tests/cases/lanes6/upper_lanes/pre_rsp.hex
+++ b/tests/cases/lanes6/upper_lanes/pre_rsp.hex
@@ -1,5 +1,5 @@
 021250000
-14c420206
+14c420306
 1304a0000
 1306f0000
 130940000
