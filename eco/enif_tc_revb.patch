--- rtl/enif_tc.sv
+++ rtl/enif_tc.sv
@@ -213,6 +213,7 @@
   logic                           f_trilinear;
   logic [1:0]                     f_lane_valid;
   logic                           f_collide;
+  logic                           f_replay;
   logic [1:0]                     f_half;
   logic [1:0][3:0]                f_line_used;
   logic [1:0][3:0][8:0]           f_lx;
@@ -241,6 +242,7 @@
     .f_trilinear   (f_trilinear),
     .f_lane_valid  (f_lane_valid),
     .f_collide     (f_collide),
+    .f_replay      (f_replay),
     .f_half        (f_half),
     .f_line_used   (f_line_used),
     .f_lx          (f_lx),
@@ -255,14 +257,16 @@
     .f_sideband    (f_sideband)
   );
 
-  // A collision pixel entering T will replay, so no pixel is taken in the next cycle.
-  assign collision_entering = advance & f_collide;
+  // A pixel entering T that will replay holds F for a cycle, so no pixel is taken in the
+  // next cycle. An identical pair leaves T like any other pixel and keeps req_ready.
+  assign collision_entering = advance & f_replay;
 
   // STAGE T
   logic                           t_valid;
   logic                           t_trilinear;
   logic [1:0]                     t_lane_valid;
   logic                           t_collide;
+  logic                           t_replay;
   logic [1:0]                     t_half;
   logic [1:0][3:0]                t_line_used;
   logic [1:0][3:0][8:0]           t_lx;
@@ -287,6 +291,7 @@
     .f_trilinear    (f_trilinear),
     .f_lane_valid   (f_lane_valid),
     .f_collide      (f_collide),
+    .f_replay       (f_replay),
     .f_half         (f_half),
     .f_line_used    (f_line_used),
     .f_lx           (f_lx),
@@ -303,6 +308,7 @@
     .t_trilinear    (t_trilinear),
     .t_lane_valid   (t_lane_valid),
     .t_collide      (t_collide),
+    .t_replay       (t_replay),
     .t_half         (t_half),
     .t_line_used    (t_line_used),
     .t_lx           (t_lx),
@@ -382,6 +388,7 @@
     .t_valid        (t_valid),
     .t_lane_valid   (t_lane_valid),
     .t_collide      (t_collide),
+    .t_replay       (t_replay),
     .t_half         (t_half),
     .hit            (hit),
     .t_bank_word    (t_bank_word),
--- rtl/enif_tc_stage_f.sv
+++ rtl/enif_tc_stage_f.sv
@@ -14,6 +14,7 @@
   output logic                             f_trilinear,
   output logic [1:0]                       f_lane_valid,
   output logic                             f_collide,
+  output logic                             f_replay,
   output logic [1:0]                       f_half,
   output logic [1:0][3:0]                  f_line_used,
   output logic [1:0][3:0][8:0]             f_lx,
@@ -116,4 +117,15 @@
 
   assign f_collide = f_valid & (&f_lane_valid) & (f_half[0] == f_half[1]);
 
+  // SHARED ISSUE COMPARE
+  // A trilinear pair whose lanes name the same word and texel in every bank of the half
+  // is not marked for replay. The unused banks are compared too, because a shared issue
+  // reads all four banks with lane 1's words.
+  logic same_words;
+  logic same_selects;
+
+  assign same_words = f_bank_word[0] == f_bank_word[1];
+  assign same_selects = f_bank_select[0] == f_bank_select[1];
+  assign f_replay = f_collide & ~(f_trilinear & same_words & same_selects);
+
 endmodule
--- rtl/enif_tc_stage_t.sv
+++ rtl/enif_tc_stage_t.sv
@@ -10,6 +10,7 @@
   input  logic                           f_trilinear,
   input  logic [1:0]                     f_lane_valid,
   input  logic                           f_collide,
+  input  logic                           f_replay,
   input  logic [1:0]                     f_half,
   input  logic [1:0][3:0]                f_line_used,
   input  logic [1:0][3:0][8:0]           f_lx,
@@ -26,6 +27,7 @@
   output logic                           t_trilinear,
   output logic [1:0]                     t_lane_valid,
   output logic                           t_collide,
+  output logic                           t_replay,
   output logic [1:0]                     t_half,
   output logic [1:0][3:0]                t_line_used,
   output logic [1:0][3:0][8:0]           t_lx,
@@ -65,6 +67,7 @@
     t_trilinear <= f_trilinear;
     t_lane_valid <= f_lane_valid;
     t_collide <= f_collide;
+    t_replay <= f_replay;
   end
 
   // LANE FIELDS
--- rtl/enif_tc_sched.sv
+++ rtl/enif_tc_sched.sv
@@ -7,6 +7,7 @@
   input  logic                           t_valid,
   input  logic [1:0]                     t_lane_valid,
   input  logic                           t_collide,
+  input  logic                           t_replay,         // a collision pixel that is not an identical pair
   input  logic [1:0]                     t_half,
   input  logic [1:0][3:0]                hit,
   input  logic [1:0][3:0][WORD_BITS-1:0] t_bank_word,
@@ -41,7 +42,7 @@
   end
 
   assign issue[0] = lane_ready[0];
-  assign issue[1] = lane_ready[1] & ~(t_collide & lane_ready[0]);
+  assign issue[1] = lane_ready[1] & ~(t_replay & lane_ready[0]);
   assign done = t_valid & (~t_lane_valid[0] | issued[0] | issue[0]) & (~t_lane_valid[1] | issued[1] | issue[1]);
   assign advance = ~t_valid | done;
 
@@ -79,7 +80,8 @@
 
   // BANK CONTROLS
   // Lanes of one pixel issue into different halves or in different cycles, so each
-  // half reads for at most one lane, and a fill never shares a half with a read.
+  // half reads for at most one lane. A shared issue reads once with lane 1's words,
+  // which equal lane 0's. A fill never shares a half with a read.
   logic [1:0] half_reads;
   logic [1:0] half_takes_lane_1;
 
