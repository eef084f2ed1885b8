--- a/rtl/grd_cfg_cdc.sv
+++ b/rtl/grd_cfg_cdc.sv
@@ -15,6 +15,7 @@
   input  logic        engine_idle,
   input  logic        any_clearing,
   input  logic [3:0]  lane_busy,
+  input  logic        beat_fault,
   output logic        accept_next,
 
   output logic        config_send,
@@ -41,6 +42,7 @@
   logic        idle_seen;
   logic        clearing_seen;
   logic [3:0]  busy_seen;
+  logic        fault_seen;
   logic [2:0]  settle;
   logic        start;
   logic        decide;
@@ -123,10 +125,12 @@
       idle_seen <= 1'b0;
       clearing_seen <= 1'b0;
       busy_seen <= 4'b0000;
+      fault_seen <= 1'b0;
     end else begin
       idle_seen <= engine_idle;
       clearing_seen <= any_clearing;
       busy_seen <= lane_busy;
+      fault_seen <= beat_fault;
     end
   end
 
@@ -146,7 +150,7 @@
 
   assign write_taken = decide & write & ~error;
 
-  assign status = {24'd0, busy_seen, 1'b0, clearing_seen, idle_seen, run};
+  assign status = {24'd0, busy_seen, fault_seen, clearing_seen, idle_seen, run};
 
   always_comb begin
     read_data = 32'd0;
--- a/rtl/grd_drain_arb.sv
+++ b/rtl/grd_drain_arb.sv
@@ -18,7 +18,8 @@
   output logic         grd_valid,
   input  logic         grd_ready,
 
-  output logic         empty
+  output logic         empty,
+  output logic         beat_fault
 );
 
   // Output buffer depth. A credit reserves an entry from the cycle it is sent
@@ -36,6 +37,11 @@
   localparam logic [3:0] POINTER_LAST = 4'(BUFFER_DEPTH - 1);
   localparam logic [8:0] LAST_BEAT = 9'd511;
 
+  // Cycles from the credit register to the beat's arrival at beat_valid. The
+  // round trip is the same for every lane (Lane partition), so a beat is due
+  // exactly ECHO_DELAY cycles after its credit left (assertion echo_in_step).
+  localparam int ECHO_DELAY = 8;
+
   localparam logic [1:0] LANE_IDLE = 2'd0;
   localparam logic [1:0] LANE_WAITING = 2'd1;
   localparam logic [1:0] LANE_SERVED = 2'd2;
@@ -76,6 +82,12 @@
   logic         end_missed;
   logic [8:0]   next_beat;
   logic         tag_advance;
+  logic [ECHO_DELAY-1:0] echo;
+  logic         due;
+  logic         write;
+  logic         lost;
+  logic [3:0]   free_base;
+  logic         stale_tile;
 
   // request tracking: a served request stays masked until the lane drops it
   always_comb begin
@@ -198,7 +210,7 @@
       if (grant_now) begin
         tag_write <= ~tag_write;
       end
-      if (tag_advance) begin
+      if (tag_advance | stale_tile) begin
         tag_read <= ~tag_read;
       end
     end
@@ -210,14 +222,41 @@
     end
   end
 
-  // free entries of the output buffer
+  // Credit echo. A beat is due in the cycle that its credit's echo leaves
+  // this shift register. A due beat that does not arrive is lost, and the
+  // entry that its credit reserved is freed in that cycle. A beat that arrives
+  // when none is due had no credit (a repeated beat) and is dropped, so every
+  // beat written has an entry reserved for it and the buffer cannot overflow.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      echo <= '0;
+    end else begin
+      echo <= {echo[ECHO_DELAY-2:0], credit != 4'b0000};
+    end
+  end
+
+  assign due = echo[ECHO_DELAY-1];
+  assign write = beat_valid & due;
+  assign lost = due & ~beat_valid;
+
+  // Free entries of the output buffer. take comes from grd_ready late in the
+  // cycle, so it only selects between two counts made from registers.
+  assign free_base = free_count - 4'(issue) + 4'(lost);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       free_count <= BUFFER_FREE;
-    end else if (issue & ~take) begin
-      free_count <= free_count - 4'd1;
-    end else if (take & ~issue) begin
-      free_count <= free_count + 4'd1;
+    end else begin
+      free_count <= take ? free_base + 4'd1 : free_base;
+    end
+  end
+
+  // any beat lost or dropped since the core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_fault <= 1'b0;
+    end else if (beat_valid != due) begin
+      beat_fault <= 1'b1;
     end
   end
 
@@ -226,7 +265,7 @@
     if (!rst_n) begin
       write_pointer <= 4'd0;
       write_lap <= 1'b0;
-    end else if (beat_valid) begin
+    end else if (write) begin
       if (write_pointer == POINTER_LAST) begin
         write_pointer <= 4'd0;
         write_lap <= ~write_lap;
@@ -243,7 +282,7 @@
 
     grd_clock_gate u_gate (
       .clk(clk),
-      .enable(beat_valid & (write_pointer == 4'(index))),
+      .enable(write & (write_pointer == 4'(index))),
       .test_enable(scan_en),
       .gclk(entry_clock)
     );
@@ -305,16 +344,22 @@
     grd_data <= entry[read_pointer];
   end
 
+  // A tile whose marked beat was lost, with no tile after it, would leave its
+  // tag queued and the next tile's beat 0 labelled as its beat 511. Once the
+  // drain is empty, its tag is freed and the labels start again as after a
+  // reset. Without a fault the last beat out is always a marked one.
+  assign stale_tile = empty & ~output_last;
+
   grd_clock_gate u_tile_gate (
     .clk(clk),
-    .enable(take | ~rst_n),
+    .enable(take | stale_tile | ~rst_n),
     .test_enable(scan_en),
     .gclk(tile_clock)
   );
 
   // rests on a marked beat 511 after a reset, so the first beat out is beat 0
   always_ff @(posedge tile_clock) begin
-    if (!rst_n) begin
+    if (!rst_n | stale_tile) begin
       output_beat <= LAST_BEAT;
       output_last <= 1'b1;
     end else begin
@@ -347,19 +392,32 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tag_count <= 2'd0;
-    end else if (grant_now & ~tag_advance) begin
+    end else if (grant_now & ~(tag_advance | stale_tile)) begin
       tag_count <= tag_count + 2'd1;
-    end else if (tag_advance & ~grant_now) begin
+    end else if ((tag_advance | stale_tile) & ~grant_now) begin
       tag_count <= tag_count - 2'd1;
     end
   end
 
   marker_on_last : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_last == (beat_number == LAST_BEAT)));
+  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !write || (buffer_count != BUFFER_FREE));
+
+`ifdef FAULT_INJECTION
+  // a fault case counts the misses that each injected beat fault must cause
+  int unsigned echo_misses = 0;
+  int unsigned order_misses = 0;
+
+  echo_in_step : assert property (@(posedge clk) disable iff (!rst_n) beat_valid == due) else echo_misses++;
+  beats_in_order : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_number == expected_beat))
+    else order_misses++;
+`else
+  echo_in_step : assert property (@(posedge clk) disable iff (!rst_n) beat_valid == due);
   beats_in_order : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_number == expected_beat));
-  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (buffer_count != BUFFER_FREE));
+`endif
+
   credit_bound : assert property (@(posedge clk) disable iff (!rst_n) free_count <= BUFFER_FREE);
   full_rate : assert property (@(posedge clk) disable iff (!rst_n) !(draining & (free_count == 4'd0) & $past(grd_ready)));
   tag_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !grant_now || (tag_count != 2'd2));
-  tag_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !tag_advance || (tag_count != 2'd0));
+  tag_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(tag_advance | stale_tile) || (tag_count != 2'd0));
 
 endmodule
--- a/rtl/grd_top.sv
+++ b/rtl/grd_top.sv
@@ -66,6 +66,7 @@
   logic         north_last;
   logic [127:0] north_data;
   logic         drain_empty;
+  logic         beat_fault;
 
   logic         request;
   logic [9:0]   request_address;
@@ -277,7 +278,8 @@
     .grd_tile(grd_tile),
     .grd_valid(grd_valid),
     .grd_ready(grd_ready),
-    .empty(drain_empty)
+    .empty(drain_empty),
+    .beat_fault(beat_fault)
   );
 
   // status
@@ -324,6 +326,7 @@
     .engine_idle(engine_idle),
     .any_clearing(any_clearing),
     .lane_busy(lane_busy),
+    .beat_fault(beat_fault),
     .accept_next(accept_next),
     .config_send(config_send),
     .config_word(config_word)
