--- a/formal/lane_box.v
+++ b/formal/lane_box.v
@@ -68,6 +68,7 @@
   input          engine_idle,
   input          any_clearing,
   input  [3:0]   lane_busy,
+  input          beat_fault,
   output         accept_next,
   output         config_send,
   output [66:0]  config_word
