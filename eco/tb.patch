--- a/tb/grd_beat_loss_tb.sv
+++ b/tb/grd_beat_loss_tb.sv
@@ -7,7 +7,8 @@
   localparam int TILES = 7;
   localparam int SAMPLES = 12;
   localparam int FIRST_TAG = 40;
-  localparam int MIDDLE_LOSS = 200;
+  localparam int BUFFER_DEPTH = 11;
+  localparam longint WAIT_LIMIT = 5000;
 
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -43,68 +44,165 @@
   end
 
   // Tiles in drain order. A and B drain from lanes 0 and 1 through the north station, C and D from
-  // lanes 2 and 3 through the south station, E and F from lanes 0 and 1 again and G after the core
-  // reset. C loses beat 200 and D its marked beat 511.
+  // lanes 2 and 3 through the south station, E and F from lanes 0 and 1 again. The tile sent after
+  // a core reset (D in before_reset) drains from lane 0.
   tile_record tiles[TILES];
-  int lost[TILES] = '{-1, -1, MIDDLE_LOSS, BEATS - 1, -1, -1, -1};
+  bit lost_beat[TILES][BEATS];
+  bit held_beat[TILES][BEATS];
+  bit rated[TILES];
+  bit flushed[TILES];
   logic [31:0] kernel[256];
+  string case_name;
+  int results;
+  int injected = 0;
+  int planned_faults = 0;
+  int expected_echo = 0;
+  int expected_order = 0;
+  int failures = 0;
+  longint cycle = 0;
+
+  // expected stream, by slot and by the beat that fills it
   int expect_tile[$];
   int expect_beat[$];
+  int expect_source_tile[$];
+  int expect_source_beat[$];
+  bit [15:0] expect_label[$];
+  int label_tags[$];
+  int label_head;
+  bit label_marked;
+  int label_number;
+  int label_tag;
+
+  // scoreboard
+  int remaining[TILES];
   int delivered[TILES];
   int mislabelled[TILES];
   int wrong_data[TILES];
   longint first_cycle[TILES];
   longint last_cycle[TILES];
   int tiles_done = 0;
-  int failures = 0;
-  longint cycle = 0;
+  int extra_beats = 0;
+  int flushed_beats = 0;
+  int left_tile = -1;
+  int left_beat = -1;
+
+  // buffer monitor
+  int full_writes = 0;
+  int max_count = 0;
+  longint first_full_write = -1;
+
+  int stalls = 0;
+  string stall_note = "";
+
+  function automatic void record(string line);
+    $fdisplay(results, "%s", line);
+    $fflush(results);
+  endfunction
+
+  function automatic void stall(string note);
+    if (stalls == 0) begin
+      stall_note = note;
+      record($sformatf("event stall cycle %0d %s", cycle, note));
+    end
+    stalls++;
+  endfunction
+
+  function automatic void check(string name, bit passed, string figures);
+    record($sformatf("check %s %s %s", name, passed ? "pass" : "fail", figures));
+    if (!passed) begin
+      failures++;
+    end
+  endfunction
+
+  // labels as the tile-end marker table gives them, from the markers of the expected stream
+  function automatic void reset_labels();
+    label_tags.delete();
+    label_head = 0;
+    label_marked = 1'b1;
+    label_number = BEATS - 1;
+    label_tag = 0;
+  endfunction
 
-  function automatic void fail(string message);
-    $display("FAIL bench-beat-loss: %s (clk cycle %0d)", message, cycle);
-    failures++;
+  function automatic bit [15:0] next_label(bit marked);
+    if (marked) begin
+      if (!label_marked) begin
+        label_tag = label_tags[label_head];
+        label_head++;
+      end
+      label_number = BEATS - 1;
+    end else if (label_marked) begin
+      label_tag = label_tags[label_head];
+      label_number = 0;
+    end else if (label_number == BEATS - 1) begin
+      label_head++;
+      label_tag = label_tags[label_head];
+      label_number = 1;
+    end else begin
+      label_number++;
+    end
+    label_marked = marked;
+    return {7'(label_tag), 9'(label_number)};
   endfunction
 
-  // the expected stream: every beat of every tile in drain order, less the lost ones
+  // An empty drain frees the tag of a tile whose marked beat was lost, and the labels start again as
+  // after a reset.
+  function automatic void realign_labels();
+    if (!label_marked) begin
+      label_head++;
+      label_marked = 1'b1;
+      label_number = BEATS - 1;
+    end
+  endfunction
+
+  // the slot after a held beat carries a copy of it, with its marker
   function automatic void expect_tile_beats(int index);
+    int source_tile;
+    int source_beat;
+    label_tags.push_back(FIRST_TAG + index);
     for (int number = 0; number < BEATS; number++) begin
-      if (number != lost[index]) begin
+      if (!lost_beat[index][number]) begin
+        source_tile = index;
+        source_beat = number;
+        if (number > 0 && held_beat[index][number - 1]) begin
+          source_beat = number - 1;
+        end else if (number == 0 && index > 0 && held_beat[index - 1][BEATS - 1]) begin
+          source_tile = index - 1;
+          source_beat = BEATS - 1;
+        end
         expect_tile.push_back(index);
         expect_beat.push_back(number);
+        expect_source_tile.push_back(source_tile);
+        expect_source_beat.push_back(source_beat);
+        expect_label.push_back(next_label(source_beat == BEATS - 1));
+        remaining[index]++;
       end
     end
   endfunction
 
-  // After a lost unmarked beat the rest of its tile is numbered one short up to the marked beat 511.
-  // After a lost marked beat, beat 0 of the next tile leaves as beat 511 of the tile before.
-  function automatic bit [15:0] expected_label(int index, int number);
-    int tag = FIRST_TAG + index;
-    int label = number;
-    if (lost[index] >= 0 && lost[index] < BEATS - 1 && number > lost[index] && number < BEATS - 1) begin
-      label = number - 1;
-    end
-    if (index > 0 && lost[index - 1] == BEATS - 1 && number == 0) begin
-      tag = tag - 1;
-      label = BEATS - 1;
-    end
-    return {7'(tag), 9'(label)};
-  endfunction
-
   always @(posedge clk) begin
     cycle++;
   end
 
-  // grid stream sink; grd_ready stays 1, so a beat valid at the falling edge leaves at the next rising edge
+  // grid stream sink. grd_ready changes only just after a rising edge, so a beat that is valid and
+  // ready at the falling edge leaves at the next rising edge.
   always @(negedge clk) begin
     int index;
     int number;
+    int source_tile;
+    int source_beat;
     bit [15:0] label;
     if (rst_n && grd_valid && grd_ready) begin
       if (expect_tile.size() == 0) begin
-        fail($sformatf("beat %h beyond the expected stream", grd_tile));
+        if (extra_beats == 0) begin
+          record($sformatf("event extra cycle %0d beat %h beyond the expected stream", cycle, grd_tile));
+        end
+        extra_beats++;
       end else begin
         index = expect_tile.pop_front();
         number = expect_beat.pop_front();
-        label = expected_label(index, number);
+        source_tile = expect_source_tile.pop_front();
+        source_beat = expect_source_beat.pop_front();
+        label = expect_label.pop_front();
         if (delivered[index] == 0) begin
           first_cycle[index] = cycle;
         end
@@ -112,24 +210,83 @@
         last_cycle[index] = cycle;
         if (grd_tile !== label) begin
           if (mislabelled[index] == 0) begin
-            fail($sformatf("tile tag %0d beat %0d leaves as tag %0d beat %0d, expected tag %0d beat %0d",
-                           FIRST_TAG + index, number, grd_tile[15:9], grd_tile[8:0], label[15:9], label[8:0]));
+            record($sformatf("event label cycle %0d tile %0d beat %0d left as tag %0d beat %0d, expected tag %0d beat %0d",
+                             cycle, FIRST_TAG + index, number, grd_tile[15:9], grd_tile[8:0], label[15:9], label[8:0]));
           end
           mislabelled[index]++;
         end
-        if (grd_data !== tiles[index].beat(number)) begin
+        if (grd_data !== tiles[source_tile].beat(source_beat)) begin
           if (wrong_data[index] == 0) begin
-            fail($sformatf("tile tag %0d beat %0d differs from the reference model", FIRST_TAG + index, number));
+            record($sformatf("event data cycle %0d tile %0d beat %0d differs from tile %0d beat %0d of the reference model",
+                             cycle, FIRST_TAG + index, number, FIRST_TAG + source_tile, source_beat));
           end
           wrong_data[index]++;
         end
-        if (expect_tile.size() == 0 || expect_tile[0] != index) begin
+        remaining[index]--;
+        if (remaining[index] == 0) begin
           tiles_done++;
         end
+        left_tile = index;
+        left_beat = number;
+      end
+    end
+  end
+
+  // A write moves the write pointer, so a pointer move while the buffer holds 11 beats is an overflow.
+  // The pointers mean the same in both releases, whose write enables differ.
+  logic [4:0] write_place = '0;
+  logic [3:0] count_before = '0;
+
+  always @(negedge clk) begin
+    if (rst_n && dut.core_reset_n) begin
+      if ({dut.u_drain_arb.write_lap, dut.u_drain_arb.write_pointer} != write_place
+          && count_before >= 4'(BUFFER_DEPTH)) begin
+        if (full_writes == 0) begin
+          first_full_write = cycle;
+          record($sformatf("event overflow cycle %0d a beat was written with buffer_count %0d", cycle, count_before));
+        end
+        full_writes++;
+      end
+      if (int'(dut.u_drain_arb.buffer_count) > max_count) begin
+        max_count = int'(dut.u_drain_arb.buffer_count);
       end
     end
+    write_place = {dut.u_drain_arb.write_lap, dut.u_drain_arb.write_pointer};
+    count_before = dut.u_drain_arb.buffer_count;
   end
 
+  // BEAT_FAULT as a STATUS read returns it. A fault at one edge shows two edges later, through the
+  // arbiter's fault register and the clk-side copy of the engine state. Release 4.0's status word has
+  // bit 3 at 0.
+  localparam int FAULT_DELAY = 2;
+
+  longint first_fault = -1;
+  longint fault_rise = -1;
+  int fault_rises = 0;
+  bit fault_bit = 1'b0;
+  longint last_reset = -1;
+  bit fault_before_reset = 1'b0;
+  bit [31:0] start_status = '1;
+  bit start_error = 1'b1;
+  bit [31:0] reset_status = '1;
+
+  always @(negedge clk) begin
+    if (dut.u_cfg_cdc.status[3] === 1'b1 && !fault_bit) begin
+      if (fault_rises == 0) begin
+        fault_rise = cycle;
+      end
+      fault_rises++;
+    end
+    fault_bit = dut.u_cfg_cdc.status[3] === 1'b1;
+  end
+
+  // cycle of the first fault that the arbiter can tell, noted just after its edge
+  function automatic void note_fault();
+    if (first_fault < 0) begin
+      first_fault = cycle;
+    end
+  endfunction
+
   // APB
 
   task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata,
@@ -155,21 +312,17 @@
     apb_penable = 1'b0;
   endtask
 
-  task automatic write_reg(bit [11:0] address, bit [31:0] data, bit refused = 1'b0);
+  task automatic write_reg(bit [11:0] address, bit [31:0] data);
     bit [31:0] rdata;
     bit error;
     apb_access(1'b1, address, data, rdata, error);
-    if (error != refused) begin
-      fail($sformatf("write of %h to %h ended with apb_pslverr %0d", data, address, error));
+    if (error) begin
+      stall($sformatf("write of %h to %h ended with apb_pslverr", data, address));
     end
   endtask
 
-  task automatic read_status(output bit [31:0] status);
-    bit error;
+  task automatic read_status(output bit [31:0] status, output bit error);
     apb_access(1'b0, ADDR_STATUS, 32'h0, status, error);
-    if (error) begin
-      fail("read of STATUS ended with apb_pslverr");
-    end
   endtask
 
   // sample stream
@@ -188,73 +341,502 @@
   endfunction
 
   task automatic send_tile(int index);
+    longint start;
     tiles[index] = make_tile(index);
     expect_tile_beats(index);
     foreach (tiles[index].samples[i]) begin
       @(negedge clk);
       smp_data = tiles[index].samples[i];
       smp_valid = 1'b1;
-      while (smp_ready !== 1'b1) begin
+      start = cycle;
+      while (smp_ready !== 1'b1 && cycle - start < WAIT_LIMIT) begin
         @(negedge clk);
       end
+      if (smp_ready !== 1'b1) begin
+        stall($sformatf("smp_ready stayed 0 for sample %0d of tile %0d", i, FIRST_TAG + index));
+        smp_valid = 1'b0;
+        return;
+      end
       tiles[index].spread(tiles[index].samples[i], kernel);
     end
     @(negedge clk);
     smp_valid = 1'b0;
   endtask
 
+  task automatic wait_tiles(int count);
+    longint start = cycle;
+    while (tiles_done < count && cycle - start < WAIT_LIMIT) begin
+      @(posedge clk);
+    end
+    if (tiles_done < count) begin
+      stall($sformatf("%0d tiles drained, expected %0d", tiles_done, count));
+    end
+  endtask
+
+  // A to D one after another, E and F each once a tile has left
+  task automatic send_six_tiles();
+    for (int index = 0; index < 4; index++) begin
+      send_tile(index);
+    end
+    for (int index = 4; index < 6; index++) begin
+      wait_tiles(index - 3);
+      send_tile(index);
+    end
+  endtask
+
+  task automatic set_ready(bit value);
+    @(posedge clk);
+    #(1.0);
+    grd_ready = value;
+  endtask
+
   task automatic core_reset();
     @(posedge clk);
     #(1.9);
-    $display("loss window closes at %t", $realtime);
+    fault_before_reset = dut.u_cfg_cdc.status[3] === 1'b1;
+    last_reset = cycle;
     rst_n = 1'b0;
+    flushed_beats += expect_tile.size();
+    foreach (remaining[index]) begin
+      if (remaining[index] != 0) begin
+        flushed[index] = 1'b1;
+        remaining[index] = 0;
+      end
+    end
+    expect_tile.delete();
+    expect_beat.delete();
+    expect_source_tile.delete();
+    expect_source_beat.delete();
+    expect_label.delete();
+    reset_labels();
     #(150.0);
     rst_n = 1'b1;
     repeat (530) @(posedge clk);
   endtask
 
-  // One beat is lost on the south chain by holding the north station's merge load low across one edge.
+  // faults
+
+  // the expected stream leaves out a lost beat, so the loss is planned before the tile is sent
+  function automatic void plan_loss(int index, int number);
+    lost_beat[index][number] = 1'b1;
+    planned_faults++;
+    expected_echo++;
+    expected_order++;
+  endfunction
+
+  // A repeated beat in a due slot is written in place of the due beat, which is lost. The echo cannot
+  // tell it, so BEAT_FAULT stays 0, and the order check misses at the copy and at the beat after it.
+  function automatic void plan_hold(int index, int number);
+    held_beat[index][number] = 1'b1;
+    planned_faults++;
+    expected_order += 2;
+  endfunction
+
+  function automatic void plan_repeat();
+    planned_faults++;
+    expected_echo++;
+    expected_order++;
+  endfunction
+
+  // One beat is lost by holding the north station's merge load low across one edge. Lane 0 and 1
+  // beats meet that merge directly, lane 2 and 3 beats one cycle later through the south station.
   // The force is not put on chain_in_valid, because that port is one variable with the south
   // station's register in Verilator, and a forced register keeps its value past the release, which
   // would lose the next beat as well.
-  task automatic drop_south_beat();
+  task automatic lose_beat(int index, int lane, int number);
+    longint start = cycle;
+    do begin
+      @(negedge clk);
+    end while (!(dut.lane_drn_valid[lane] && dut.lane_drn_beat[lane] == 9'(number)) && cycle - start < WAIT_LIMIT);
+    if (!(dut.lane_drn_valid[lane] && dut.lane_drn_beat[lane] == 9'(number))) begin
+      stall($sformatf("beat %0d of lane %0d never reached the drain chain", number, lane));
+      return;
+    end
+    if (lane >= 2) begin
+      @(negedge clk);
+      if (!(dut.south_valid && dut.south_beat == 9'(number))) begin
+        stall($sformatf("beat %0d of lane %0d did not leave the south station", number, lane));
+        return;
+      end
+    end
     force dut.u_north_station.merge_load = 1'b0;
     @(negedge clk);
     release dut.u_north_station.merge_load;
+    record($sformatf("event lost cycle %0d tile %0d beat %0d", cycle, FIRST_TAG + index, number));
+    note_fault();
+    injected++;
   endtask
 
-  // beat 200 of the first south tile (C), then the marked beat of the next south tile (D)
-  initial begin
+  // The north station's merge register keeps beat NUMBER across the edge that should load the next
+  // beat, so the arbiter sees it again in the cycle in which the next beat is due, at full rate. Its
+  // outputs are forced to their own values for that edge, and a forced register keeps its value past
+  // the release until the merge loads again.
+  logic [8:0] hold_number;
+  logic hold_last;
+  logic [127:0] hold_data;
+
+  task automatic hold_beat(int index, int lane, int number);
+    longint start = cycle;
     do begin
       @(negedge clk);
-    end while (!(dut.south_valid && dut.south_beat == 9'(MIDDLE_LOSS)));
-    // beats_in_order and full_rate exclude a lost beat, so the judge excuses them from here to the core reset
-    $display("loss window opens at %t", $realtime);
-    drop_south_beat();
+    end while (!(dut.lane_drn_valid[lane] && dut.lane_drn_beat[lane] == 9'(number)) && cycle - start < WAIT_LIMIT);
+    if (!(dut.lane_drn_valid[lane] && dut.lane_drn_beat[lane] == 9'(number))) begin
+      stall($sformatf("beat %0d of lane %0d never reached the drain chain", number, lane));
+      return;
+    end
+    start = cycle;
     do begin
       @(negedge clk);
-    end while (!(dut.south_valid && dut.south_last));
-    do begin
+    end while (!(dut.north_valid && dut.north_beat == 9'(number)) && cycle - start < 4);
+    if (!(dut.north_valid && dut.north_beat == 9'(number))) begin
+      stall($sformatf("beat %0d of lane %0d did not reach the north station's merge register", number, lane));
+      return;
+    end
+    hold_number = dut.north_beat;
+    hold_last = dut.north_last;
+    hold_data = dut.north_data;
+    force dut.u_north_station.chain_out_beat = hold_number;
+    force dut.u_north_station.chain_out_last = hold_last;
+    force dut.u_north_station.chain_out_data = hold_data;
+    @(negedge clk);
+    release dut.u_north_station.chain_out_beat;
+    release dut.u_north_station.chain_out_last;
+    release dut.u_north_station.chain_out_data;
+    if (!(dut.north_valid && dut.north_beat == hold_number && dut.north_last == hold_last
+          && dut.north_data == hold_data)) begin
+      stall($sformatf("the merge register did not hold beat %0d of lane %0d", number, lane));
+      return;
+    end
+    record($sformatf("event held cycle %0d tile %0d beat %0d marker %0d in the slot of the next beat", cycle,
+                     FIRST_TAG + index, number, hold_last));
+    @(negedge clk);
+    if (!(dut.north_valid && dut.north_beat == 9'(number + 2))) begin
+      stall($sformatf("beat %0d did not follow the held beat %0d", 9'(number + 2), number));
+      return;
+    end
+    injected++;
+  endtask
+
+  // With no beat on its way, the north station's merge selects the south chain, whose output register
+  // still holds the last south beat. A merge load forced high for one edge therefore sends that beat
+  // to the arbiter once more, with its data and marker, in a cycle when no beat is due.
+  task automatic repeat_beat();
+    logic [8:0] beat;
+    logic last;
+    logic [127:0] data;
+    @(negedge clk);
+    if (dut.lane_drn_valid[1:0] != 2'b00 || dut.south_valid || dut.north_valid
+        || dut.u_drain_arb.credit != 4'b0000 || !dut.u_north_station.chain_select
+        || dut.north_beat != dut.south_beat || dut.north_last != dut.south_last || dut.north_data != dut.south_data) begin
+      stall("the drain chain was not quiet, or its last beat did not come from the south station");
+      return;
+    end
+    beat = dut.north_beat;
+    last = dut.north_last;
+    data = dut.north_data;
+    force dut.u_north_station.merge_load = 1'b1;
+    @(negedge clk);
+    release dut.u_north_station.merge_load;
+    if (!(dut.north_valid && dut.north_beat == beat && dut.north_last == last && dut.north_data == data)) begin
+      stall("the repeated beat did not reach the arbiter");
+      return;
+    end
+    record($sformatf("event repeated cycle %0d beat %0d marker %0d with buffer_count %0d", cycle, beat, last,
+                     dut.u_drain_arb.buffer_count));
+    note_fault();
+    injected++;
+  endtask
+
+  // grd_ready low from the beat after NUMBER of tile INDEX leaves until the buffer is full
+  task automatic hold_ready(int index, int number);
+    longint start = cycle;
+    while (!(left_tile == index && left_beat >= number) && cycle - start < WAIT_LIMIT) begin
       @(negedge clk);
-    end while (!(dut.south_valid && dut.south_last));
-    drop_south_beat();
-  end
+    end
+    set_ready(1'b0);
+    start = cycle;
+    while (dut.u_drain_arb.buffer_count != 4'(BUFFER_DEPTH) && cycle - start < WAIT_LIMIT) begin
+      @(posedge clk);
+    end
+    if (dut.u_drain_arb.buffer_count != 4'(BUFFER_DEPTH)) begin
+      stall("the output buffer did not fill with grd_ready low");
+    end
+    repeat (16) @(posedge clk);
+  endtask
 
-  task automatic check_rate(int index, int beats, int expected);
-    longint spent = last_cycle[index] - first_cycle[index] + 1;
-    $display("tile tag %0d: %0d beats in %0d cycles, %0d mislabelled, %0d with wrong data", FIRST_TAG + index,
-             delivered[index], spent, mislabelled[index], wrong_data[index]);
-    if (delivered[index] != beats) begin
-      fail($sformatf("tile tag %0d left %0d beats, expected %0d", FIRST_TAG + index, delivered[index], beats));
+  // one take at a time, so that the last credit of the drain fills the last free entry
+  task automatic credit_to_end();
+    longint start = cycle;
+    while (dut.u_drain_arb.draining && cycle - start < WAIT_LIMIT) begin
+      if (dut.u_drain_arb.free_count == 4'd0) begin
+        set_ready(1'b1);
+        set_ready(1'b0);
+      end
+      repeat (4) @(posedge clk);
     end
-    if (spent < expected - 3 || spent > expected + 3) begin
-      fail($sformatf("tile tag %0d drained in %0d cycles, expected %0d", FIRST_TAG + index, spent, expected));
+    repeat (16) @(posedge clk);
+    if (dut.u_drain_arb.draining || dut.u_drain_arb.buffer_count != 4'(BUFFER_DEPTH) || !dut.north_last) begin
+      stall("the buffer did not fill up to the marked beat of the drain");
     end
   endtask
 
-  initial begin
+  // cases
+
+  task automatic lost_unmarked_south();
+    rated = '{1, 1, 0, 1, 1, 1, 0};
+    plan_loss(2, 200);
+    fork
+      send_six_tiles();
+      lose_beat(2, 2, 200);
+    join
+  endtask
+
+  task automatic lost_unmarked_north();
+    rated = '{1, 0, 1, 1, 1, 1, 0};
+    plan_loss(1, 300);
+    fork
+      send_six_tiles();
+      lose_beat(1, 1, 300);
+    join
+  endtask
+
+  task automatic lost_marked();
+    rated = '{1, 1, 1, 0, 1, 1, 0};
+    plan_loss(3, BEATS - 1);
+    fork
+      send_six_tiles();
+      lose_beat(3, 3, BEATS - 1);
+    join
+  endtask
+
+  task automatic repeated_unmarked();
+    plan_repeat();
+    rated = '{1, 1, 0, 1, 1, 1, 0};
+    fork
+      send_six_tiles();
+      begin
+        hold_ready(2, 300);
+        repeat_beat();
+        repeat (16) @(posedge clk);
+        set_ready(1'b1);
+      end
+    join
+  endtask
+
+  // E and F open only after the repeat, so that no grant follows the last credit of D
+  task automatic repeated_marked();
+    plan_repeat();
+    rated = '{1, 1, 1, 0, 1, 1, 0};
+    for (int index = 0; index < 4; index++) begin
+      send_tile(index);
+    end
+    hold_ready(3, 480);
+    credit_to_end();
+    repeat_beat();
+    repeat (16) @(posedge clk);
+    set_ready(1'b1);
+    send_tile(4);
+    send_tile(5);
+  endtask
+
+  task automatic two_faults();
+    rated = '{1, 1, 0, 1, 1, 1, 0};
+    plan_loss(2, 150);
+    plan_loss(2, 350);
+    fork
+      send_six_tiles();
+      begin
+        lose_beat(2, 2, 150);
+        lose_beat(2, 2, 350);
+      end
+    join
+  endtask
+
+  // The core reset falls three edges after the edge that lost the beat, once the arbiter has seen it
+  // missing and the next beat out of order. D is the tile after the reset.
+  task automatic before_reset();
+    bit error;
+    rated = '{1, 1, 0, 1, 0, 0, 0};
+    plan_loss(2, 200);
+    for (int index = 0; index < 3; index++) begin
+      send_tile(index);
+    end
+    lose_beat(2, 2, 200);
+    repeat (2) @(posedge clk);
+    core_reset();
+    read_status(reset_status, error);
+    write_reg(ADDR_CTRL, 32'h1);
+    send_tile(3);
+  endtask
+
+  // C loses its marked beat and no tile follows it, so the drain goes empty with C's tag still queued
+  task automatic lost_marked_idle();
+    bit [31:0] idle_status;
+    bit [31:0] cleared_status;
+    bit [31:0] set_status;
+    bit [31:0] rdata;
+    bit idle_error;
+    bit clear_error;
+    bit set_error;
+    bit read_error;
+    longint drained;
+    rated = '{1, 1, 0, 1, 1, 0, 0};
+    plan_loss(2, BEATS - 1);
+    fork
+      for (int index = 0; index < 3; index++) begin
+        send_tile(index);
+      end
+      lose_beat(2, 2, BEATS - 1);
+    join
+    wait_tiles(3);
+    drained = cycle;
+    do begin
+      read_status(idle_status, idle_error);
+    end while (!(idle_status[1] && !idle_error) && cycle - drained < WAIT_LIMIT);
+    realign_labels();
+
+    apb_access(1'b1, ADDR_CTRL, 32'h0, rdata, clear_error);
+    read_status(cleared_status, read_error);
+    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, set_error);
+    read_status(set_status, read_error);
+    check("realign", idle_status[1] && !idle_error && !clear_error && !cleared_status[0] && !set_error
+                     && set_status[0] && !read_error,
+          $sformatf("idle %0d within %0d cycles of the drain (status %h), run cleared with pslverr %0d (status %h), set with pslverr %0d (status %h)",
+                    idle_status[1], cycle - drained, idle_status, clear_error, cleared_status, set_error, set_status));
+    send_tile(3);
+    send_tile(4);
+  endtask
+
+  // B's beat 300 is held over beat 301, C's marked beat over D's beat 0 and E's beat 510 over its
+  // marked beat
+  task automatic replaced_in_slot();
+    rated = '{1, 1, 1, 1, 1, 1, 0};
+    plan_hold(1, 300);
+    plan_hold(2, BEATS - 1);
+    plan_hold(4, BEATS - 2);
+    fork
+      send_six_tiles();
+      begin
+        hold_beat(1, 1, 300);
+        hold_beat(2, 2, BEATS - 1);
+        hold_beat(4, 0, BEATS - 2);
+      end
+    join
+  endtask
+
+  // verdict
+
+  task automatic drain_rate();
+    int slowest = 0;
+    int checked = 0;
+    bit passed = 1'b1;
+    for (int index = 0; index < TILES; index++) begin
+      if (rated[index]) begin
+        longint spent = delivered[index] == 0 ? 0 : last_cycle[index] - first_cycle[index] + 1;
+        checked++;
+        if (delivered[index] != BEATS || spent != BEATS) begin
+          passed = 1'b0;
+        end
+        if (spent > slowest) begin
+          slowest = int'(spent);
+        end
+      end
+    end
+    check("rate", passed && checked > 0, $sformatf("tiles %0d slowest %0d cycles for %0d beats", checked, slowest, BEATS));
+  endtask
+
+  task automatic report_tiles();
+    for (int index = 0; index < TILES; index++) begin
+      if (tiles[index] != null) begin
+        record($sformatf("tile %0d beats %0d cycles %0d mislabelled %0d wrong_data %0d rated %0d flushed %0d",
+                         FIRST_TAG + index, delivered[index],
+                         delivered[index] == 0 ? 0 : last_cycle[index] - first_cycle[index] + 1,
+                         mislabelled[index], wrong_data[index], rated[index], flushed[index]));
+      end
+    end
+  endtask
+
+  task automatic judge();
     bit [31:0] status;
-    $timeformat(-12, 0, "", 0);
+    bit [31:0] rdata;
+    bit error;
+    bit read_error;
+    bit fault_expected;
+    bit fault_timed;
+    bit fault_reset;
+    int bad_labels = 0;
+    int bad_data = 0;
+    int beats = 0;
+    int missing;
+    longint start = cycle;
+
+    while (expect_tile.size() != 0 && cycle - start < WAIT_LIMIT) begin
+      @(posedge clk);
+    end
+    missing = expect_tile.size();
+    repeat (100) @(posedge clk);
+    report_tiles();
+    foreach (delivered[index]) begin
+      beats += delivered[index];
+      bad_labels += mislabelled[index];
+      bad_data += wrong_data[index];
+    end
+
+    check("labels", bad_labels == 0 && bad_data == 0 && missing == 0 && extra_beats == 0 && beats > 0,
+          $sformatf("beats %0d mislabelled %0d wrong_data %0d missing %0d extra %0d flushed %0d", beats, bad_labels,
+                    bad_data, missing, extra_beats, flushed_beats));
+    check("overflow", full_writes == 0,
+          $sformatf("full_writes %0d first_cycle %0d max_count %0d", full_writes, first_full_write, max_count));
+`ifdef FAULT_INJECTION
+    check("faults", dut.u_drain_arb.echo_misses == expected_echo && dut.u_drain_arb.order_misses == expected_order,
+          $sformatf("echo_misses %0d of %0d order_misses %0d of %0d", dut.u_drain_arb.echo_misses, expected_echo,
+                    dut.u_drain_arb.order_misses, expected_order));
+`else
+    record("check faults absent built without FAULT_INJECTION, so the RTL has no echo_misses or order_misses");
+`endif
+    drain_rate();
+    check("entries", dut.u_drain_arb.free_count == 4'(BUFFER_DEPTH) && dut.u_drain_arb.buffer_count == 4'd0,
+          $sformatf("free_count %0d buffer_count %0d", dut.u_drain_arb.free_count, dut.u_drain_arb.buffer_count));
+
+    read_status(status, error);
+    check("idle", !error && status[1] == 1'b1 && status[7:4] == 4'b0000,
+          $sformatf("status %h pslverr %0d", status, error));
+
+    // set by a fault that the arbiter can tell, cleared by a core reset only
+    fault_expected = first_fault >= 0 && first_fault > last_reset;
+    fault_timed = first_fault < 0 ? fault_rises == 0 : fault_rises == 1 && fault_rise == first_fault + FAULT_DELAY;
+    fault_reset = last_reset < 0 || (fault_before_reset == (first_fault >= 0) && reset_status[3] == 1'b0);
+    check("beat_fault", start_status[3] == 1'b0 && !start_error && !error && status[3] == fault_expected && fault_timed && fault_reset,
+          $sformatf("bit 3 at start %0d at end %0d (expected %0d), fault cycle %0d rise cycle %0d rises %0d%s",
+                    start_status[3], status[3], fault_expected, first_fault, fault_rise, fault_rises,
+                    last_reset < 0 ? "" : $sformatf(", before the reset %0d after it %0d", fault_before_reset,
+                                                    reset_status[3])));
+
+    apb_access(1'b1, ADDR_CTRL, 32'h0, rdata, error);
+    read_status(status, read_error);
+    check("run_clear", !error && !read_error && status[0] == 1'b0,
+          $sformatf("pslverr %0d status %h", error, status));
+
+    check("progress", stalls == 0 && injected == planned_faults,
+          $sformatf("injected %0d of %0d stalls %0d%s", injected, planned_faults, stalls,
+                    stalls == 0 ? "" : {" first: ", stall_note}));
+  endtask
+
+  initial begin
+    string path;
+    if (!$value$plusargs("results=%s", path)) begin
+      path = "results.txt";
+    end
+    if (!$value$plusargs("case=%s", case_name)) begin
+      case_name = "";
+    end
+    results = $fopen(path, "w");
+    if (results == 0) begin
+      $fatal(1, "cannot write %s", path);
+    end
+    record($sformatf("case %s", case_name));
+    reset_labels();
+
     #(121.3);
     presetn = 1'b1;
     #(37.9);
@@ -267,62 +849,39 @@
       write_reg(ADDR_KERNEL + 12'(4 * i), kernel[i]);
     end
     write_reg(ADDR_CTRL, 32'h1);
+    read_status(start_status, start_error);
 
-    // A to D one after another, E and F each once a tile has left
-    for (int index = 0; index < 4; index++) begin
-      send_tile(index);
-    end
-    for (int index = 4; index < 6; index++) begin
-      wait (tiles_done >= index - 3);
-      send_tile(index);
-    end
-    wait (tiles_done == 6);
-    repeat (100) @(posedge clk);
-
-    // Each lost beat keeps the output buffer entry that its credit reserved, and a credit takes 11
-    // cycles to come back, so the drain falls from 11 to 10 and then 9 beats in 11 cycles.
-    check_rate(0, BEATS, BEATS);
-    check_rate(1, BEATS, BEATS);
-    check_rate(2, BEATS - 1, MIDDLE_LOSS + (BEATS - 1 - MIDDLE_LOSS) * 11 / 10);
-    check_rate(3, BEATS - 1, (BEATS - 1) * 11 / 10);
-    check_rate(4, BEATS, BEATS * 11 / 9);
-    check_rate(5, BEATS, BEATS * 11 / 9);
-
-    // the reserved entries keep IDLE at 0, so RUN cannot be cleared until a core reset
-    read_status(status);
-    $display("after the losses STATUS is %h: IDLE %0d, LANE_BUSY %b", status, status[1], status[7:4]);
-    if (status[1] != 1'b0 || status[7:4] != 4'b0000) begin
-      fail($sformatf("STATUS %h after two lost beats, expected IDLE 0 and no lane busy", status));
-    end
-    write_reg(ADDR_CTRL, 32'h0, 1'b1);
-
-    // a core reset frees the entries, and the next tile drains at full rate
-    core_reset();
-    read_status(status);
-    if (status[1] != 1'b1) begin
-      fail($sformatf("STATUS %h after the core reset, expected IDLE 1", status));
-    end
-    write_reg(ADDR_CTRL, 32'h1);
-    send_tile(6);
-    wait (tiles_done == 7);
-    repeat (100) @(posedge clk);
-    check_rate(6, BEATS, BEATS);
-    read_status(status);
-    $display("after the core reset and tile tag %0d STATUS is %h: IDLE %0d", FIRST_TAG + 6, status, status[1]);
-    if (status[1] != 1'b1) begin
-      fail($sformatf("STATUS %h once the tile after the core reset has drained, expected IDLE 1", status));
-    end
+    case (case_name)
+      "lost_unmarked_south": lost_unmarked_south();
+      "lost_unmarked_north": lost_unmarked_north();
+      "lost_marked": lost_marked();
+      "repeated_unmarked": repeated_unmarked();
+      "repeated_marked": repeated_marked();
+      "two_faults": two_faults();
+      "before_reset": before_reset();
+      "lost_marked_idle": lost_marked_idle();
+      "replaced_in_slot": replaced_in_slot();
+      default: begin
+        record($sformatf("check case fail no case named '%s'", case_name));
+        failures++;
+      end
+    endcase
+    judge();
 
-    if (failures == 0) begin
-      $display("PASS bench-beat-loss: the tiles after each lost beat leave with their own tags and beat numbers");
+    record($sformatf("verdict %s failures %0d", failures == 0 ? "pass" : "fail", failures));
+    $fclose(results);
+    if (failures != 0) begin
+      $fatal(1, "case %s failed %0d checks", case_name, failures);
     end
     $finish;
   end
 
   initial begin
-    #(1.0ms);
-    fail("watchdog: the case did not end within 1 ms");
-    $finish;
+    #(2.0ms);
+    record($sformatf("check watchdog fail the case did not end within 2 ms (clk cycle %0d)", cycle));
+    record("verdict fail");
+    $fclose(results);
+    $fatal(1, "watchdog");
   end
 
 endmodule
