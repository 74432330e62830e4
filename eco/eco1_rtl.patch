diff --git a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -26,6 +26,7 @@ module config_regs (
 
   input         snapshot_request,    // tck domain toggle
   output        snapshot_answer,
+  output        snapshot_fresh,      // low from rst_n until the first snapshot after it
   output [62:0] status_snapshot,     // STATUS bits 63:1
   output [14:0] mbist_snapshot       // MBIST_STATUS bits 15:1
 );
@@ -240,4 +241,8 @@ module config_regs (
   assign status_snapshot = status_held;
   assign mbist_snapshot = {1'b0, mbist_held};
 
+  // The fresh level rises a cycle before the held snapshot changes; the TAP's two tck stages are far
+  // longer than that cycle, so a capture that sees it high takes the new snapshot.
+  assign snapshot_fresh = !answer_due;
+
 endmodule
diff --git a/rtl/jtag_tap.v b/rtl/jtag_tap.v
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -14,6 +14,7 @@ module jtag_tap (
   output        mbist_request,
   output        snapshot_request,
   input         snapshot_answer,
+  input         snapshot_fresh,
   input  [62:0] status_snapshot,
   input  [14:0] mbist_snapshot
 );
@@ -62,6 +63,7 @@ module jtag_tap (
   wire        update_snapshot;
   wire        outstanding;
   wire        answer;
+  wire        fresh;
   wire        stale;
   reg         tdo_value;
   reg         tdo_drive;
@@ -170,8 +172,18 @@ module jtag_tap (
     .data_out (answer)
   );
 
+  // The core's fresh level clears both stages at once when rst_n falls and passes its rise on the
+  // second tck edge, so every capture from the reset until that edge is stale. The answer alone can't
+  // show it, because it resets low and a request level of 0 then reads as answered.
+  sync_2ff u_fresh_sync (
+    .clk      (tck),
+    .rst_n    (snapshot_fresh),
+    .data_in  (1'b1),
+    .data_out (fresh)
+  );
+
   assign outstanding = (request != answer);
-  assign stale = outstanding || request_again;
+  assign stale = outstanding || request_again || !fresh;
   assign snapshot_request = request;
 
   // The core holds both snapshots from its answer until it sees the next request, so they are
diff --git a/rtl/phdp_chip.v b/rtl/phdp_chip.v
--- a/rtl/phdp_chip.v
+++ b/rtl/phdp_chip.v
@@ -68,6 +68,7 @@ module phdp_chip (
   wire        mbist_request;
   wire        snapshot_request;
   wire        snapshot_answer;
+  wire        snapshot_fresh;
   wire [62:0] status_snapshot;
   wire [14:0] mbist_snapshot;
 
@@ -183,6 +184,7 @@ module phdp_chip (
     .mbist_request       (mbist_request),
     .snapshot_request    (snapshot_request),
     .snapshot_answer     (snapshot_answer),
+    .snapshot_fresh      (snapshot_fresh),
     .status_snapshot     (status_snapshot),
     .mbist_snapshot      (mbist_snapshot)
   );
@@ -274,6 +276,7 @@ module phdp_chip (
     .mbist_request    (mbist_request),
     .snapshot_request (snapshot_request),
     .snapshot_answer  (snapshot_answer),
+    .snapshot_fresh   (snapshot_fresh),
     .status_snapshot  (status_snapshot),
     .mbist_snapshot   (mbist_snapshot)
   );
diff --git a/rtl/phdp_core.v b/rtl/phdp_core.v
--- a/rtl/phdp_core.v
+++ b/rtl/phdp_core.v
@@ -17,6 +17,7 @@ module phdp_core (
   input         mbist_request,       // tck domain level: MBIST is the current instruction
   input         snapshot_request,    // tck domain toggle
   output        snapshot_answer,     // core domain toggle, changes after the snapshot is loaded
+  output        snapshot_fresh,      // core domain level, low from rst_n until the first snapshot
   output [62:0] status_snapshot,     // STATUS bits 63:1
   output [14:0] mbist_snapshot       // MBIST_STATUS bits 15:1
 );
@@ -364,6 +365,7 @@ module phdp_core (
     .bist_status_fail       (mbist_fail),
     .snapshot_request       (snapshot_request),
     .snapshot_answer        (snapshot_answer),
+    .snapshot_fresh         (snapshot_fresh),
     .status_snapshot        (status_snapshot),
     .mbist_snapshot         (mbist_snapshot)
   );
