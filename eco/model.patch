--- a/model/grd_model.py
+++ b/model/grd_model.py
@@ -3,8 +3,13 @@
 The arithmetic follows the Covellite-GRD interface specification, Arithmetic.
 An Engine takes register writes and sample words in stream order and returns
 the tiles that the block drains, one per opened tile, in order of opening.
+drain_stream follows drained tiles through the drain arbiter's credits,
+credit echo and output buffer, cycle by cycle, with lost and repeated beats.
 """
 
+from collections import Counter, defaultdict, deque
+from typing import NamedTuple, Optional
+
 TILE = 32
 WORDS = TILE * TILE // 2
 BEATS = 512
@@ -252,3 +257,243 @@
         else:
             raise ValueError(f"unknown event {event[0]}")
     return engine.drained()
+
+
+# drain arbiter and output buffer
+
+BUFFER_DEPTH = 11
+ECHO_DELAY = 8
+LAST_BEAT = BEATS - 1
+
+# cycles from the credit register to beat_valid, lanes 0 and 1 north, 2 and 3 south
+LANE_DELAY = (8, 8, 8, 8)
+
+LOST = "lost"
+REPEATED = "repeated"
+
+
+class GridBeat(NamedTuple):
+    cycle: int
+    tag: int
+    number: int
+    tile: int
+    beat: int
+    data: int
+
+
+class TileSpan(NamedTuple):
+    beats: int
+    first: Optional[int]
+    last: Optional[int]
+
+    @property
+    def cycles(self):
+        return 0 if self.first is None else self.last - self.first + 1
+
+
+class Drain(NamedTuple):
+    stream: list
+    spans: list
+    idle: Optional[int]
+    echo_misses: int
+    order_misses: int
+    beat_fault: bool
+
+
+class DrainArbiter:
+    """Credits, credit echo, output buffer and grid output register, cycle by cycle."""
+
+    def __init__(self, echo=True):
+        self.echo = echo
+        self.tag_entry = [None, None]
+        self.output_tag = None
+        self.reset_core()
+
+    def reset_core(self):
+        self.due = {}
+        self.draining = False
+        self.drain_tile = None
+        self.sent = 0
+        self.free = BUFFER_DEPTH
+        self.buffer = deque()
+        self.tag_write = 0
+        self.tag_read = 0
+        self.grd_valid = False
+        self.output_beat = LAST_BEAT
+        self.output_last = True
+        self.output_source = None
+        self.beat_fault = False
+
+    @property
+    def empty(self):
+        return not self.draining and not self.grd_valid and self.free == BUFFER_DEPTH
+
+    def edge(self, cycle, beat, tiles, waiting, request):
+        """One rising edge of clk with beat (tile, number) or None at beat_valid.
+
+        request tells whether the tile at waiting requests its drain. Returns
+        the credit (tile, number) issued in this cycle, or None, and whether
+        that tile was granted.
+        """
+        due = self.due.pop(cycle, None) is not None
+        issue = self.draining and self.free > 0
+        last_credit = issue and self.sent == LAST_BEAT
+        grant = (not self.draining or last_credit) and request
+        stale = self.echo and self.empty and not self.output_last
+        take = bool(self.buffer)
+        write = beat is not None and (due or not self.echo)
+        missing = self.echo and due and beat is None
+        if self.echo and (beat is not None) != due:
+            self.beat_fault = True
+
+        # labels from the tile-end markers
+        if take:
+            tile, number = self.buffer.popleft()
+            head_last = number == LAST_BEAT
+            end_missed = not head_last and not self.output_last and self.output_beat == LAST_BEAT
+            if not (head_last and self.output_last):
+                self.output_tag = self.tag_entry[self.tag_read ^ end_missed]
+            if head_last and not self.output_last or end_missed:
+                self.tag_read ^= 1
+            if head_last:
+                self.output_beat = LAST_BEAT
+            elif end_missed:
+                self.output_beat = 1
+            else:
+                self.output_beat = (self.output_beat + 1) % BEATS
+            self.output_last = head_last
+            self.output_source = (tile, number)
+        self.grd_valid = take
+
+        # a tile that ended without its marked beat frees its tag once the drain is empty
+        if stale:
+            self.tag_read ^= 1
+            self.output_beat = LAST_BEAT
+            self.output_last = True
+
+        if write:
+            if len(self.buffer) == BUFFER_DEPTH:
+                raise ValueError(f"output buffer overflow in cycle {cycle}")
+            self.buffer.append(beat)
+        self.free += take + missing - issue
+
+        credit = None
+        if issue:
+            credit = (self.drain_tile, self.sent)
+            self.due[cycle + 1 + ECHO_DELAY] = credit
+        if grant:
+            self.tag_entry[self.tag_write] = tiles[waiting][0]
+            self.tag_write ^= 1
+            self.draining = True
+            self.drain_tile = waiting
+            self.sent = 0
+        elif last_credit:
+            self.draining = False
+        elif issue:
+            self.sent += 1
+        return credit, grant
+
+
+def drain_stream(tiles, faults=(), lanes=None, reset=None, idle_before=(), echo=True):
+    """Grid stream of drained tiles at full rate with grd_ready high.
+
+    tiles holds (tag, beats) in grant order and lanes the lane of each tile.
+    Every tile is waiting for its grant, so each drain is granted with the last
+    credit of the one before, and cycle 0 is the first grant. A tile whose
+    index is in idle_before requests its drain only once the arbiter is empty.
+
+    A fault is (LOST, tile, beat) or (REPEATED, tile, beat). A lost beat does
+    not reach beat_valid in the cycle it is due. A repeated beat arrives a
+    second time, in the first later cycle in which no beat is due.
+    reset = (tile, beat) applies a core reset before the cycle in which that
+    beat is due, and the tiles after that one are granted anew from the reset
+    state. echo=False gives the arbiter of release 4.0.
+
+    idle is the cycle from which the arbiter stays empty (draining low,
+    grd_valid low, every entry free), or None if it never does. echo_misses
+    and order_misses count the cycles in which echo_in_step and
+    beats_in_order would fail, and beat_fault is STATUS.BEAT_FAULT at the end.
+    """
+    lanes = [0] * len(tiles) if lanes is None else list(lanes)
+    lost = Counter()
+    repeated = Counter()
+    for kind, tile, beat in faults:
+        if kind == LOST:
+            lost[tile, beat] += 1
+        elif kind == REPEATED:
+            repeated[tile, beat] += 1
+        else:
+            raise ValueError(f"unknown beat fault {kind}")
+
+    arbiter = DrainArbiter(echo)
+    arrivals = defaultdict(list)
+    copies = []
+    stream = []
+    echo_misses = 0
+    order_misses = 0
+    expected = 0
+    waiting = 0
+    idle = None
+    limit = 4 * BEATS * (len(tiles) + 1)
+
+    for cycle in range(limit):
+        if reset is not None and arbiter.due.get(cycle) == tuple(reset):
+            arbiter.reset_core()
+            arrivals.clear()
+            copies.clear()
+            expected = 0
+            waiting = reset[0] + 1
+            reset = None
+
+        if arbiter.grd_valid:
+            tile, number = arbiter.output_source
+            stream.append(GridBeat(cycle, arbiter.output_tag, arbiter.output_beat,
+                                   tile, number, tiles[tile][1][number]))
+
+        # beat_valid
+        arriving = []
+        for source in arrivals.pop(cycle, []):
+            if lost[source]:
+                lost[source] -= 1
+                continue
+            if repeated[source]:
+                repeated[source] -= 1
+                copies.append(source)
+            arriving.append(source)
+        due = cycle in arbiter.due
+        if not due and not arriving and copies:
+            arriving.append(copies.pop(0))
+        if len(arriving) > 1:
+            raise ValueError(f"two beats reach beat_valid in cycle {cycle}")
+        beat = arriving[0] if arriving else None
+
+        # echo_in_step and beats_in_order
+        if (beat is not None) != due:
+            echo_misses += 1
+        if beat is not None:
+            if beat[1] != expected:
+                order_misses += 1
+            expected = (beat[1] + 1) % BEATS
+
+        if arbiter.empty and waiting == len(tiles):
+            idle = cycle if idle is None else idle
+        else:
+            idle = None
+        if (beat is None and waiting == len(tiles)
+                and not arbiter.draining and not arbiter.grd_valid and not arbiter.buffer
+                and not arrivals and not copies and not arbiter.due):
+            break
+
+        request = waiting < len(tiles) and (waiting not in idle_before or arbiter.empty)
+        credit, grant = arbiter.edge(cycle, beat, tiles, waiting, request)
+        if credit is not None:
+            arrivals[cycle + 1 + LANE_DELAY[lanes[credit[0]]]].append(credit)
+        waiting += grant
+    else:
+        raise RuntimeError(f"drain still running after {limit} cycles")
+
+    spans = []
+    for index in range(len(tiles)):
+        cycles = [grid.cycle for grid in stream if grid.tile == index]
+        spans.append(TileSpan(len(cycles), min(cycles, default=None), max(cycles, default=None)))
+    return Drain(stream, spans, idle, echo_misses, order_misses, arbiter.beat_fault)
--- a/model/test_grd_model.py
+++ b/model/test_grd_model.py
@@ -183,3 +183,147 @@
     # point (4, 4): weight product 16384, contributions 25 and -25
     assert first[4 * 16 + 2] & 0xFFFF_FFFF == 50
     assert reused[4 * 16 + 2] & 0xFFFF_FFFF == 0xFFFF_FFFF - 24
+
+
+# drain with beat faults
+
+TAGS = (40, 41, 42)
+
+
+def drain_tiles(count=3):
+    return [(TAGS[index], [index << 16 | beat for beat in range(m.BEATS)]) for index in range(count)]
+
+
+def labels(drain, tile):
+    return [(grid.beat, grid.tag, grid.number) for grid in drain.stream if grid.tile == tile]
+
+
+def clean_labels(tile, beats=range(m.BEATS)):
+    return [(beat, TAGS[tile], beat) for beat in beats]
+
+
+def short_labels(tile, beats, short):
+    return [(beat, TAGS[tile], beat - short) for beat in beats]
+
+
+def spans(drain):
+    return [(span.beats, span.cycles) for span in drain.spans]
+
+
+def test_drain_without_faults():
+    tiles = drain_tiles()
+    drain = m.drain_stream(tiles)
+    first = drain.stream[0].cycle
+    order = [(tile, beat) for tile in range(3) for beat in range(m.BEATS)]
+    assert [(grid.tile, grid.beat) for grid in drain.stream] == order
+    for position, grid in enumerate(drain.stream):
+        assert grid.cycle == first + position
+        assert (grid.tag, grid.number) == (TAGS[grid.tile], grid.beat)
+        assert grid.data == tiles[grid.tile][1][grid.beat]
+    assert spans(drain) == [(512, 512)] * 3
+    assert drain.idle == drain.stream[-1].cycle + 1
+    assert (drain.echo_misses, drain.order_misses) == (0, 0)
+    assert not drain.beat_fault
+    assert m.drain_stream(tiles, echo=False) == drain
+
+
+def test_unmarked_beat_lost():
+    clean = m.drain_stream(drain_tiles())
+    drain = m.drain_stream(drain_tiles(), [(m.LOST, 0, 200)])
+    assert labels(drain, 0) == clean_labels(0, range(200)) + short_labels(0, range(201, 511), 1) + [(511, 40, 511)]
+    assert labels(drain, 1) == clean_labels(1)
+    assert labels(drain, 2) == clean_labels(2)
+    assert spans(drain) == [(511, 512), (512, 512), (512, 512)]
+    assert drain.spans[2].last == clean.spans[2].last
+    assert drain.idle == clean.idle
+    assert (drain.echo_misses, drain.order_misses) == (1, 1)
+    assert drain.beat_fault
+
+
+def test_marked_beat_lost():
+    clean = m.drain_stream(drain_tiles())
+    drain = m.drain_stream(drain_tiles(), [(m.LOST, 0, 511)])
+    assert labels(drain, 0) == clean_labels(0, range(511))
+    assert labels(drain, 1) == [(0, 40, 511)] + clean_labels(1, range(1, 512))
+    assert labels(drain, 2) == clean_labels(2)
+    assert spans(drain) == [(511, 511), (512, 512), (512, 512)]
+    assert drain.idle == clean.idle
+    assert (drain.echo_misses, drain.order_misses) == (1, 1)
+
+
+@pytest.mark.parametrize("tile, beat", [(0, 200), (2, 511)], ids=["unmarked", "marked"])
+def test_repeated_beat_is_dropped(tile, beat):
+    clean = m.drain_stream(drain_tiles())
+    drain = m.drain_stream(drain_tiles(), [(m.REPEATED, tile, beat)])
+    assert drain.stream == clean.stream
+    assert drain.idle == clean.idle
+    # the copy comes after the last beat, so it follows beat 511 of tag 42
+    assert (drain.echo_misses, drain.order_misses) == (1, 1)
+    assert drain.beat_fault
+
+
+def test_two_beats_lost_in_one_tile():
+    drain = m.drain_stream(drain_tiles(), [(m.LOST, 0, 100), (m.LOST, 0, 300)])
+    assert labels(drain, 0) == (clean_labels(0, range(100)) + short_labels(0, range(101, 300), 1)
+                                + short_labels(0, range(301, 511), 2) + [(511, 40, 511)])
+    assert labels(drain, 1) == clean_labels(1)
+    assert spans(drain) == [(510, 512), (512, 512), (512, 512)]
+    assert (drain.echo_misses, drain.order_misses) == (2, 2)
+
+
+def test_lost_and_repeated_beat_in_one_tile():
+    lost = m.drain_stream(drain_tiles(), [(m.LOST, 1, 50)])
+    drain = m.drain_stream(drain_tiles(), [(m.LOST, 1, 50), (m.REPEATED, 1, 400)])
+    assert drain.stream == lost.stream
+    assert labels(drain, 1) == clean_labels(1, range(50)) + short_labels(1, range(51, 511), 1) + [(511, 41, 511)]
+    assert (drain.echo_misses, drain.order_misses) == (2, 2)
+
+
+@pytest.mark.parametrize("kind, beat", [(m.LOST, 200), (m.LOST, 511), (m.REPEATED, 200)])
+def test_north_and_south_lanes_alike(kind, beat):
+    north = m.drain_stream(drain_tiles(), [(kind, 1, beat)], lanes=[2, 0, 3])
+    south = m.drain_stream(drain_tiles(), [(kind, 1, beat)], lanes=[1, 2, 0])
+    assert north == south
+    assert north == m.drain_stream(drain_tiles(), [(kind, 1, beat)])
+
+
+def test_fault_before_core_reset():
+    # the marked beat of tag 40 is lost, and the core reset comes in the next cycle
+    drain = m.drain_stream(drain_tiles(), [(m.LOST, 0, 511)], reset=(1, 0))
+    fresh = m.drain_stream(drain_tiles()[2:])
+    shift = drain.stream[-512].cycle - fresh.stream[0].cycle
+    # beat 510 is still in the grid output register when the reset comes
+    assert labels(drain, 0) == clean_labels(0, range(510))
+    assert labels(drain, 1) == []
+    assert drain.stream[-512:] == [grid._replace(cycle=grid.cycle + shift, tile=2) for grid in fresh.stream]
+    assert drain.spans[2].cycles == 512
+    assert drain.idle == fresh.idle + shift
+    assert (drain.echo_misses, drain.order_misses) == (1, 0)
+    # the reset clears BEAT_FAULT with the rest
+    assert not drain.beat_fault
+
+
+def test_marked_beat_lost_before_idle():
+    drain = m.drain_stream(drain_tiles(2), [(m.LOST, 0, 511)], idle_before=[1])
+    assert labels(drain, 0) == clean_labels(0, range(511))
+    assert labels(drain, 1) == clean_labels(1)
+    assert drain.spans[1].first > drain.spans[0].last + 1
+    assert drain.idle == drain.stream[-1].cycle + 1
+
+
+# release 4.0 arbiter, for comparison
+
+def test_lost_beat_without_echo():
+    drain = m.drain_stream(drain_tiles(), [(m.LOST, 0, 200)], echo=False)
+    assert labels(drain, 1) == clean_labels(1)
+    # the reserved entry never comes back, so 10 beats leave in 11 cycles
+    assert spans(drain) == [(511, 543), (512, 563), (512, 563)]
+    assert drain.idle is None
+    assert not drain.beat_fault
+
+
+def test_repeated_marked_beat_without_echo():
+    drain = m.drain_stream(drain_tiles(1), [(m.REPEATED, 0, 511)], echo=False)
+    assert labels(drain, 0) == clean_labels(0) + [(511, 40, 511)]
+    assert drain.idle is None
+
--- a/model/murphi/tile_protocol.m
+++ b/model/murphi/tile_protocol.m
@@ -12,6 +12,8 @@
   BufferDepth: 2;
   TagDepth: 2;
   ForwardMax: 2;
+  EchoLength: 4;
+  FaultMax: 1;
 
 -- variants
 -- HubMode 0 keeps the hub contract. HubMode 1 stops counting a tile as open
@@ -21,9 +23,13 @@
 -- tile_done reaches the arbiter, which then overwrites its one tag register.
 -- NorthLate 1 keeps the north station's extra grant and credit register, and
 -- NorthLate 0 removes it.
+-- Echo 1 writes a beat only at the edge at which the credit echo expects it
+-- and frees the entry of a beat that does not come, as in release 4.1. Echo 0
+-- writes every beat and frees entries only at a take, as in release 4.0.
   HubMode: 0;
   DrainEnd: 1;
   NorthLate: 1;
+  Echo: 1;
 
 type
   Lane: 0..LaneCount-1;
@@ -68,6 +74,7 @@
     sent: SampleCount;
     lastSent: boolean;
     taken: BeatTotal;
+    missing: array[Beat] of boolean;
   end;
 
   DispatchState: enum { DispatchFree, DispatchOpen, DispatchClosed };
@@ -132,8 +139,16 @@
   arbiterOldest: Lane;
   tagQueue: array[0..TagDepth-1] of Tag;
   tagCount: 0..TagDepth;
-  buffer: array[0..BufferDepth-1] of GridBeat;
-  bufferCount: 0..BufferDepth;
+  echo: array[0..EchoLength-1] of boolean;
+  -- one spare entry, so that an overflow is a state that an invariant can see
+  buffer: array[0..BufferDepth] of GridBeat;
+  bufferCount: 0..BufferDepth + 1;
+
+  -- beat faults since the last core reset
+  faults: 0..FaultMax;
+  lostDue: boolean;
+  northHold: boolean;
+  northCopy: boolean;
 
   -- order in which drain requests rose
   requestOrder: array[0..LaneCount-1] of Lane;
@@ -260,6 +275,12 @@
   return n;
 end;
 
+-- a beat that the next edge moves into the north station merge
+function northIncoming(): boolean;
+begin
+  return southMerge.full | exists l: Lane do north(l) & laneOut[l].full end;
+end;
+
 function outputCredits(): CreditTotal;
 var n: CreditTotal;
 begin
@@ -285,7 +306,8 @@
 function drainPathBusy(): boolean;
 begin
   return mayIssue() | mayGrant() | beatsOnTheWay() > 0
-    | exists l: Lane do grantOnTheWay(l) | creditsOnTheWay(l) > 0 end;
+    | exists l: Lane do grantOnTheWay(l) | creditsOnTheWay(l) > 0 end
+    | exists i: 0..EchoLength-1 do echo[i] end;
 end;
 
 function hubIdle(): boolean;
@@ -342,6 +364,7 @@
     undefine hubTile[t].sent;
     undefine hubTile[t].lastSent;
     undefine hubTile[t].taken;
+    undefine hubTile[t].missing;
   endfor;
   hubDraining := false;
   undefine hubDrainTag;
@@ -375,9 +398,17 @@
   undefine arbiterOldest;
   undefine tagQueue;
   tagCount := 0;
+  for i: 0..EchoLength-1 do
+    echo[i] := false;
+  endfor;
   undefine buffer;
   bufferCount := 0;
 
+  faults := 0;
+  lostDue := false;
+  northHold := false;
+  northCopy := false;
+
   undefine requestOrder;
   requestCount := 0;
 end;
@@ -407,28 +438,33 @@
   lane[l].reads := lane[l].reads + 1;
 end;
 
-procedure enterBuffer(b: DrainSlot);
+-- A repeated beat is written only by the release 4.0 arbiter, and that run
+-- fails on the balance of entries in the same state, so its labels are not
+-- modelled and it leaves the tag queue alone.
+procedure enterBuffer(b: DrainSlot; repeated: boolean);
 begin
-  if tagCount = 0 then
-    error "beat enters the output buffer with no tag queued";
-  endif;
-  if bufferCount = BufferDepth then
-    error "output buffer overflow";
-  endif;
-  buffer[bufferCount].tag := tagQueue[0];
   buffer[bufferCount].beat := b.beat;
   buffer[bufferCount].owner := b.owner;
   buffer[bufferCount].samples := b.samples;
-  bufferCount := bufferCount + 1;
+  if repeated then
+    buffer[bufferCount].tag := b.owner;
+    bufferCount := bufferCount + 1;
+  else
+    if tagCount = 0 then
+      error "beat enters the output buffer with no tag queued";
+    endif;
+    buffer[bufferCount].tag := tagQueue[0];
+    bufferCount := bufferCount + 1;
 
-  if DrainEnd = 1 & b.beat = BeatCount - 1 then
-    for i: 0..TagDepth-2 do
-      if i + 1 < tagCount then
-        tagQueue[i] := tagQueue[i + 1];
-      endif;
-    endfor;
-    undefine tagQueue[tagCount - 1];
-    tagCount := tagCount - 1;
+    if DrainEnd = 1 & b.beat = BeatCount - 1 then
+      for i: 0..TagDepth-2 do
+        if i + 1 < tagCount then
+          tagQueue[i] := tagQueue[i + 1];
+        endif;
+      endfor;
+      undefine tagQueue[tagCount - 1];
+      tagCount := tagCount - 1;
+    endif;
   endif;
 end;
 
@@ -499,6 +535,9 @@
     hubTile[t].open := true;
     hubTile[t].sent := 0;
     hubTile[t].taken := 0;
+    for b: Beat do
+      hubTile[t].missing[b] := false;
+    endfor;
     hubSend(t, last);
   end;
 
@@ -517,9 +556,10 @@
   bufferCount > 0
 ==>
 var entry: GridBeat;
+    expected: BeatTotal;
 begin
   entry := buffer[0];
-  for i: 0..BufferDepth-2 do
+  for i: 0..BufferDepth-1 do
     if i + 1 < bufferCount then
       buffer[i] := buffer[i + 1];
     endif;
@@ -537,7 +577,13 @@
   if hubDraining & hubDrainTag != entry.tag then
     error "beats of two tiles interleaved";
   endif;
-  if entry.beat != hubTile[entry.tag].taken then
+  expected := hubTile[entry.tag].taken;
+  for b: Beat do
+    if b = expected & hubTile[entry.tag].missing[b] then
+      expected := b + 1;
+    endif;
+  endfor;
+  if entry.beat != expected then
     error "beat out of order or repeated";
   endif;
   if !hubTile[entry.tag].lastSent | entry.samples != hubTile[entry.tag].sent then
@@ -549,6 +595,7 @@
     undefine hubTile[entry.tag].sent;
     undefine hubTile[entry.tag].lastSent;
     undefine hubTile[entry.tag].taken;
+    undefine hubTile[entry.tag].missing;
     hubDraining := false;
     undefine hubDrainTag;
   else
@@ -759,16 +806,21 @@
 ==>
 var issue: boolean;
     grant: boolean;
+    due: boolean;
     last: 1..ForwardMax;
     slot: DrainSlot;
 begin
   issue := mayIssue();
   grant := mayGrant();
+  due := echo[EchoLength - 1];
 
-  -- output buffer write
-  if northMerge.full then
-    enterBuffer(northMerge);
+  -- output buffer write, and the entry of a due beat that did not come
+  if northMerge.full & (due | Echo = 0) then
+    enterBuffer(northMerge, northCopy);
+  elsif due & !northMerge.full & Echo = 1 then
+    arbiterFree := arbiterFree + 1;
   endif;
+  lostDue := false;
 
   -- north station merge
   emptySlot(slot);
@@ -786,7 +838,13 @@
     endif;
     slot := southMerge;
   endif;
-  northMerge := slot;
+  if !northHold then
+    northMerge := slot;
+  elsif slot.full then
+    error "repeated beat meets another beat in the north station merge";
+  endif;
+  northCopy := northHold;
+  northHold := false;
 
   -- south station merge
   emptySlot(slot);
@@ -832,6 +890,38 @@
   if grant then
     grantOldest();
   endif;
+
+  -- credit echo
+  for i: 1..EchoLength-1 do
+    echo[EchoLength - i] := echo[EchoLength - i - 1];
+  endfor;
+  echo[0] := issue;
+end;
+
+-- beat faults
+-- Only unmarked beats are lost. The tag of a tile whose marked beat is lost
+-- is freed by beat 1 of the next tile if that tile is granted before the
+-- drain empties. With 512 beats that beat leaves long before the next grant,
+-- but with three beats it does not, so the tag queue would overflow at a
+-- size that the RTL never reaches.
+rule "a beat is lost"
+  faults < FaultMax & northMerge.full & !northHold & !northCopy
+  & northMerge.beat < BeatCount - 1
+==>
+begin
+  hubTile[northMerge.owner].missing[northMerge.beat] := true;
+  emptySlot(northMerge);
+  lostDue := true;
+  faults := faults + 1;
+end;
+
+-- the north station merge keeps its beat for one more edge
+rule "a beat is repeated"
+  faults < FaultMax & northMerge.full & !northHold & !northCopy & !northIncoming()
+==>
+begin
+  northHold := true;
+  faults := faults + 1;
 end;
 
 -- ownership
@@ -866,7 +956,18 @@
   end;
 
 invariant "output buffer credits balance"
-  outputCredits() = BufferDepth;
+  faults = 0 -> outputCredits() = BufferDepth;
+
+-- a lost beat keeps its entry until the edge at which it is due, and a
+-- repeated beat is on the path until it is dropped
+invariant "output buffer entries balance after a beat fault"
+  (faults > 0 & !lostDue & !northCopy) -> outputCredits() = BufferDepth;
+
+invariant "output buffer never overflows"
+  bufferCount <= BufferDepth;
+
+invariant "no output buffer entry is lost once the drain ends"
+  (hubIdle() & engineIdle() & !arbiterBusy & !drainPathBusy()) -> arbiterFree = BufferDepth;
 
 invariant "only a draining lane has drain credits on the way"
   forall l: Lane do
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -39,11 +39,15 @@
 tile_protocol: tools
 	$(call generate,tile_protocol,tile_protocol,)
 	$(call expect_pass,tile_protocol)
-	$(call generate,tile_protocol_late_count,tile_protocol,s/^  HubMode: 0;/  HubMode: 1;/)
+	$(call generate,tile_protocol_two_faults,tile_protocol,s/^  FaultMax: 1;/  FaultMax: 2;/;s/^  SampleMax: 3;/  SampleMax: 2;/)
+	$(call expect_pass,tile_protocol_two_faults)
+	$(call generate,tile_protocol_late_count,tile_protocol,s/^  HubMode: 0;/  HubMode: 1;/;s/^  FaultMax: 1;/  FaultMax: 0;/)
 	$(call expect_pass,tile_protocol_late_count)
+	$(call generate,tile_protocol_no_echo,tile_protocol,s/^  Echo: 1;/  Echo: 0;/)
+	$(call expect_error,tile_protocol_no_echo,output buffer entries balance after a beat fault)
 	$(call generate,tile_protocol_drain_end_done,tile_protocol,s/^  DrainEnd: 1;/  DrainEnd: 0;/)
 	$(call expect_error,tile_protocol_drain_end_done,beat carries the tag of another tile)
-	$(call generate,tile_protocol_north_direct,tile_protocol,s/^  NorthLate: 1;/  NorthLate: 0;/)
+	$(call generate,tile_protocol_north_direct,tile_protocol,s/^  NorthLate: 1;/  NorthLate: 0;/;s/^  Echo: 1;/  Echo: 0;/;s/^  FaultMax: 1;/  FaultMax: 0;/)
 	$(call expect_error,tile_protocol_north_direct,beats of two lanes meet in the north station merge)
 	$(call generate,tile_protocol_open_limit,tile_protocol,s/^  HubMode: 0;/  HubMode: 2;/)
 	$(call expect_error,tile_protocol_open_limit,deadlock)
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -57,9 +57,9 @@
 path. The hub may take any number of beats
 between two edges, which covers every pattern of grd_ready.
 
-========================  =====  ====================
+========================  =====  ============================
 Parameter                 Model  Block
-========================  =====  ====================
+========================  =====  ============================
 lanes                     2      4
 tags                      3      128
 open tiles                2      4
@@ -68,9 +68,11 @@
 staging depth             2      STAGE_DEPTH, 2 to 6
 samples held by a lane    2      chosen in the RTL
 beats per tile            3      512
-output buffer entries     2      16
+output buffer entries     2      11
 tag queue entries         2      2
-========================  =====  ====================
+credit echo stages        4      8 behind the credit register
+beat faults per reset     1, 2   any number
+========================  =====  ============================
 
 A message that its receiver does not expect in its state is an error. This
 covers a sample of another tile or after ``last``, a grant to a lane that is
@@ -85,17 +87,24 @@
              finished.
 data         Every beat enters the output buffer with its own tile's tag and
              carries the count of samples that tile was sent. The hub takes
-             every beat exactly once, in order, and the beats of two tiles
-             never interleave.
+             every beat that was not lost exactly once, in order, and the
+             beats of two tiles never interleave.
 drain path   No two beats meet in a station merge (single_drain in the RTL).
              Every beat finds a tag in the queue, and no grant finds the queue
              full.
 order        Drains are granted in the order in which drn_req rose.
-credits      The staging credits and the output-buffer credits each add up to
-             their depth in every state. No grant goes to a lane with credits
-             on the way, no lane ends a drain with credits on the way, and
-             only a draining lane, or one whose grant is on the way, has
-             credits on the way.
+credits      The staging credits add up to their depth in every state, and the
+             output-buffer credits (free entries, buffered beats, and credits
+             and beats on the way) in every state with no beat fault since
+             the last core reset. No grant goes to a lane with credits on the way, no lane
+             ends a drain with credits on the way, and only a draining lane,
+             or one whose grant is on the way, has credits on the way.
+beat faults  After a beat fault the output-buffer credits add up to the depth
+             in every state in which no lost beat is still due and no
+             repeated beat is on the path, which includes every state with
+             no beat in flight. The buffer never holds more beats than its
+             depth. Once the hub and every lane are idle and the drain path
+             is empty, every entry is free.
 progress     No reachable state is stuck, and from every reachable state the
              hub can stop opening tiles and every open tile can drain.
 ===========  ==================================================================
@@ -109,6 +118,45 @@
 deadlock either. rumur checks liveness in that form, so the model shows that
 no tile can be trapped, not that a fair run drains it.
 
+Beat faults
+~~~~~~~~~~~
+
+The arbiter has the credit echo of release 4.1, a shift register with one
+stage per edge of the round trip. Each edge shifts in whether it issued a
+credit, and the stage that leaves the register marks the edge at which that
+credit's beat is due at the buffer write. A due beat that does not arrive
+frees its entry at that edge, and a beat that arrives when none is due is
+dropped. In the RTL the echo has eight stages behind the credit register
+(ECHO_DELAY), which makes the same round trip of nine edges.
+
+Two fault rules can fire between any two edges:
+
+- A beat is lost. The beat in the north station merge disappears. Every
+  beat passes this register, and a loss further up the path leaves the same
+  gap at the buffer write.
+- A beat is repeated. The north station merge keeps its beat for one more
+  edge when no other beat follows it there. An empty register behind the
+  merge means that no beat is due one edge after the original, so the copy
+  reaches the buffer write when none is due.
+
+The rules fire at most FaultMax times between two core resets, once in
+``tile_protocol`` and twice in ``tile_protocol_two_faults``, which has two
+samples per tile to stay well within its time limit. A core reset clears the
+echo and the fault count with the rest of the engine.
+
+Only unmarked beats are lost. The tag of a tile whose marked beat is lost is
+freed once the drain is empty or, if the next tile is already granted, by
+beat 1 of that tile. With 512 beats that beat leaves long before the next
+grant, but with three beats it does not, and the tag queue would overflow at
+a size that the RTL never reaches. The reference model covers the labels
+after a lost marked beat (drain_stream).
+
+The hub expects the beats of a tile in order without the ones that were
+lost, and every other check is unchanged. With Echo 0 the arbiter is that of
+release 4.0, which writes every beat that arrives and frees an entry only
+when its beat is taken. ``tile_protocol_no_echo`` keeps this arbiter and
+must fail on the balance of entries after a beat fault.
+
 The model does not cover the following:
 
 - RUN, the configuration handshake and the APB.
@@ -124,11 +172,19 @@
   word (the lane pipeline model covers it) and throughput.
 - A second lane in each pair. The two lanes of a pair have the same paths,
   so only a hand-over between the pairs can break the order.
+- Data values. A beat carries its tile, its number as the lane sent it and
+  the sample count of its tile.
+- The labels beyond the tag queue. The beat numbers that the grid output
+  register gives after a lost beat, and the tags after a lost marked beat,
+  are left to the reference model.
+- Faults on the sample side, on grants and credits, more than two beat
+  faults between resets, and a copy that arrives in an edge at which
+  another beat is due. Such a copy would be written in that beat's place.
 
 The tag queue holds at most two tags because a third grant would need the
 second drain's last credit while the first drain's last beat is still on
 its way, which takes more free entries than the buffer has. This holds with
-3 beats and 2 entries in the model as with 512 beats and 16 entries in the
+3 beats and 2 entries in the model as with 512 beats and 11 entries in the
 RTL, but the model checks only the former.
 
 Lane pipeline
@@ -240,7 +296,11 @@
 fail. The RTL assertions beats_in_order and single_drain check the same
 order at the exact latencies in every bench run. In the drain-order cases of
 ``+test=backpressure`` every later drain is granted with the last credit of
-the one before.
+the one before. With the credit echo the short north round trip fails
+sooner, at the first beat of any north drain. That beat arrives one edge
+before it is due and is dropped, and the output-buffer credits no longer add
+up. The variant therefore also sets Echo 0 and FaultMax 0, which keeps the
+merge conflict above.
 
 Fifth tile. A hub that opens a tile beyond the limit while every open tile
 still has samples to send deadlocks the block. The new tile's first sample
@@ -261,6 +321,22 @@
 tile in the cycle after the last sample of the oldest open tile and checks
 that every tile drains without loss.
 
+Beat faults. The arbiter of release 4.0 (``tile_protocol_no_echo``) keeps
+the entry of a lost beat for good:
+
+.. code-block:: text
+
+   lane 0 requests a drain for tile A and is granted
+   credits for beats 0 and 1 reserve both entries
+   beat 0 is lost in the north station merge
+   the edge at which beat 0 was due frees nothing
+   with beat 1 in the merge, one entry is neither free, filled nor on its way
+
+A repeated beat fails the same check in that arbiter, at the edge that
+writes the copy into an entry that no credit reserved. With the credit echo
+no counterexample is found, with one fault at full size or with two faults
+at two samples per tile.
+
 The lane pipeline shows no counterexample as specified. Its three seeded
 faults reproduce the known hazard cases. Entries that keep the last two
 updates across bubbles, a drain or a reset (``lane_pipeline_stale_entries``)
@@ -278,18 +354,23 @@
 ==============================  ========  =========  ===========  ======
 Run                             Result    States     Rules fired  Time
 ==============================  ========  =========  ===========  ======
-tile_protocol                   pass      481,290    2,610,122    17 s
-tile_protocol_late_count        pass      2,442,048  14,283,739   88 s
-tile_protocol_drain_end_done    error     170,561    884,641      3 s
-tile_protocol_north_direct      error     97,942     484,564      2 s
-tile_protocol_open_limit        deadlock  16,343     65,405       1 s
+tile_protocol                   pass      2,375,370  13,431,934   130 s
+tile_protocol_two_faults        pass      772,296    4,222,487    35 s
+tile_protocol_late_count        pass      2,442,048  14,283,739   115 s
+tile_protocol_no_echo           error     9,370      34,250       0 s
+tile_protocol_drain_end_done    error     564,513    3,074,650    12 s
+tile_protocol_north_direct      error     109,599    543,150      2 s
+tile_protocol_open_limit        deadlock  23,714     90,011       0 s
 lane_pipeline                   pass      594,886    3,037,978    8 s
-lane_pipeline_stale_entries     error     232,561    1,009,001    2 s
-lane_pipeline_masked_write      error     234,046    588,553      2 s
-lane_pipeline_one_entry         error     1,998      4,250        0 s
+lane_pipeline_stale_entries     error     225,144    988,391      2 s
+lane_pipeline_masked_write      error     352,172    974,693      3 s
+lane_pipeline_one_entry         error     505        1,067        0 s
 ==============================  ========  =========  ===========  ======
 
-``make model`` takes 2 min 31 s in all, with generation and compilation. The
-longest run uses less than a third of its limit, so no size has been cut
-down. The counts of a run that ends in an error depend on the thread
-schedule and change from run to run.
+``make model`` takes 6 min 9 s in all, with generation and compilation, and
+the times above were taken with other jobs sharing the machine. The longest
+run uses less than half of its limit. To stay within it,
+``tile_protocol_two_faults`` has two samples per tile, and
+``tile_protocol_late_count`` runs without beat faults. The counts of a run
+that ends in an error depend on the thread schedule and change from run to
+run.
