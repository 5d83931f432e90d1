diff --git a/rtl/rangiora_rtx.v b/rtl/rangiora_rtx.v
index 2bbb31f..fbd4454 100644
--- a/rtl/rangiora_rtx.v
+++ b/rtl/rangiora_rtx.v
@@ -20,7 +20,9 @@ module rangiora_rtx #(
   input  wire [95:0]  ack_sack_end,
   input  wire [2:0]   ack_sack_valid,
   input  wire         ack_timeout,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  wire [19:0]  ack_reserved,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   // record and completion appends
   input  wire         rec_valid,
@@ -155,6 +157,8 @@ module rangiora_rtx #(
     .ack_sack_end    (ack_sack_end),
     .ack_sack_valid  (ack_sack_valid),
     .ack_timeout     (ack_timeout),
+    .ack_gen         (ack_reserved[9:0]),
+    .ack_gen_check   (ack_reserved[10]),
     .rec_valid       (rec_valid),
     .rec_ready       (rec_ready),
     .rec_kind        (rec_kind),
diff --git a/rtl/rtx_event_pipe.v b/rtl/rtx_event_pipe.v
index a75a72c..8228053 100644
--- a/rtl/rtx_event_pipe.v
+++ b/rtl/rtx_event_pipe.v
@@ -18,6 +18,8 @@ module rtx_event_pipe #(
   input  wire [95:0]  ack_sack_end,
   input  wire [2:0]   ack_sack_valid,
   input  wire         ack_timeout,
+  input  wire [9:0]   ack_gen,
+  input  wire         ack_gen_check,
 
   // record and completion appends
   input  wire         rec_valid,
@@ -88,6 +90,12 @@ module rtx_event_pipe #(
   reg  [31:0]  c1_cum;
   reg  [95:0]  c1_sack_start;
   reg  [95:0]  c1_sack_end;
+  reg          c1_tag_check;
+  reg  [9:0]   c1_tag_gen;
+  reg          c2_tag_check;
+  reg  [9:0]   c2_tag_gen;
+  reg          c3_tag_check;
+  reg  [9:0]   c3_tag_gen;
   reg          c2_valid;
   reg          c2_replay;
   reg          c2_open;
@@ -284,6 +292,7 @@ module rtx_event_pipe #(
     c1_timeout <= ack_take ? ack_timeout : replay_take;
     c1_sack_valid <= {3{ack_take}} & ack_sack_valid;
     c1_conn <= ack_take ? ack_conn : (replay_take ? replay_conn : command_conn);
+    c1_tag_check <= ack_take & ack_gen_check;
   end
 
   rtx_clock_gate u_c1_gate (
@@ -297,6 +306,7 @@ module rtx_event_pipe #(
     c1_cum        <= ack_cum;
     c1_sack_start <= ack_sack_start;
     c1_sack_end   <= ack_sack_end;
+    c1_tag_gen    <= ack_gen;
   end
 
   // drop events on closed connections
@@ -318,6 +328,15 @@ module rtx_event_pipe #(
     c3_conn    <= c2_conn;
   end
 
+  // generation tag of an event taken at the port, carried to U1; the Open
+  // inject and the timeout replay carry the check bit clear
+  always @(posedge clk) begin
+    c2_tag_check <= c1_tag_check;
+    c2_tag_gen   <= c1_tag_gen;
+    c3_tag_check <= c2_tag_check;
+    c3_tag_gen   <= c2_tag_gen;
+  end
+
   // ACK normalizer
   rtx_ack_normalizer u_normalizer (
     .clk             (clk),
@@ -357,6 +376,8 @@ module rtx_event_pipe #(
     .c3_open         (c3_open),
     .c3_timeout      (c3_timeout),
     .c3_conn         (c3_conn),
+    .c3_tag_check    (c3_tag_check),
+    .c3_tag_gen      (c3_tag_gen),
     .c3_cum          (c3_cum),
     .open_isn        (command_isn),
     .open_gen        (command_gen),
diff --git a/rtl/rtx_scoreboard.v b/rtl/rtx_scoreboard.v
index 21b1a7d..fb48b9f 100644
--- a/rtl/rtx_scoreboard.v
+++ b/rtl/rtx_scoreboard.v
@@ -22,6 +22,8 @@ module rtx_scoreboard #(
   input  wire         c3_open,
   input  wire         c3_timeout,
   input  wire [7:0]   c3_conn,
+  input  wire         c3_tag_check,
+  input  wire [9:0]   c3_tag_gen,
   input  wire [31:0]  c3_cum,
   input  wire [31:0]  open_isn,
   input  wire [9:0]   open_gen,
@@ -61,6 +63,7 @@ module rtx_scoreboard #(
 );
 
   localparam WORD_BITS = 45 + 41 * HOLES;
+  localparam GEN_LSB = 35 + 41 * HOLES;
 
   wire [127:0]           low_rdata;
   wire [127:0]           high_rdata;
@@ -214,14 +217,20 @@ module rtx_scoreboard #(
     c4_flag_hold    <= flag_hold;
   end
 
+  // An event tagged with a generation other than the connection's is stale:
+  // it leaves U1 with no valid, so that it writes no word, requests no fetch
+  // or release, sets no pending timeout and is seen by no bypass.
+  wire stale = c3_tag_check & (c3_word[GEN_LSB +: 10] != c3_tag_gen);
+  wire c3_keep_event = c3_valid & ~stale;
+
   // request a release when an ACK moves una
   always @(posedge clk) begin
     if (rst) begin
       c4_valid      <= 1'b0;
       rel_req_valid <= 1'b0;
     end else begin
-      c4_valid      <= c3_valid;
-      rel_req_valid <= c3_valid & moved;
+      c4_valid      <= c3_keep_event;
+      rel_req_valid <= c3_keep_event & moved;
     end
   end
 
