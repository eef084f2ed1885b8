-- sizes
const
  LaneCount: 2;
  TagCount: 3;
  OpenMax: 2;
  SampleMin: 2;
  SampleMax: 3;
  SkidDepth: 2;
  StageDepth: 2;
  LaneHold: 2;
  BeatCount: 3;
  BufferDepth: 2;
  TagDepth: 2;
  ForwardMax: 2;

-- variants
-- HubMode 0 keeps the hub contract. HubMode 1 stops counting a tile as open
-- at its last sample, and HubMode 2 opens tiles beyond OpenMax at any time.
-- DrainEnd 1 grants the next drain with the last credit of the current one
-- and queues the tags, as built. DrainEnd 0 ends a drain when the lane's
-- tile_done reaches the arbiter, which then overwrites its one tag register.
-- NorthLate 1 keeps the north station's extra grant and credit register, and
-- NorthLate 0 removes it.
  HubMode: 0;
  DrainEnd: 1;
  NorthLate: 1;

type
  Lane: 0..LaneCount-1;
  Tag: scalarset(TagCount);
  SampleIndex: 0..SampleMax-1;
  SampleCount: 0..SampleMax;
  Beat: 0..BeatCount-1;
  BeatTotal: 0..BeatCount;
  Credits: 0..BufferDepth;
  CreditTotal: 0..2 * BufferDepth + LaneCount * (ForwardMax + 1) + 2;

  Sample: record
    tag: Tag;
    index: SampleIndex;
    last: boolean;
  end;

  -- drain path register, with the tile the beat came from
  DrainSlot: record
    full: boolean;
    beat: Beat;
    owner: Tag;
    samples: SampleCount;
  end;

  -- grant and credit register on the way to a lane
  ForwardSlot: record
    grant: boolean;
    credit: boolean;
  end;

  -- output buffer entry, tag as read from the arbiter's queue
  GridBeat: record
    tag: Tag;
    beat: Beat;
    owner: Tag;
    samples: SampleCount;
  end;

  HubTile: record
    open: boolean;
    sent: SampleCount;
    lastSent: boolean;
    taken: BeatTotal;
  end;

  DispatchState: enum { DispatchFree, DispatchOpen, DispatchClosed };

  DispatchEntry: record
    state: DispatchState;
    tag: Tag;
    credits: 0..StageDepth;
  end;

  LaneState: enum { LaneFree, LaneAccumulate, LaneRequest, LaneDrain, LaneClear };

  LaneEntry: record
    state: LaneState;
    tag: Tag;
    samples: SampleCount;
    lastSeen: boolean;
    pending: 0..LaneHold;
    reads: BeatTotal;
  end;

var
  -- hub
  hubTile: array[Tag] of HubTile;
  hubDraining: boolean;
  hubDrainTag: Tag;
  quiet: boolean;

  -- input skid buffer
  skid: array[0..SkidDepth-1] of Sample;
  skidCount: 0..SkidDepth;

  -- dispatcher and pair station
  dispatch: array[Lane] of DispatchEntry;
  stationFull: boolean;
  stationLane: Lane;
  stationSample: Sample;

  -- staging FIFOs and credit returns
  stage: array[Lane] of array[0..StageDepth-1] of Sample;
  stageCount: array[Lane] of 0..StageDepth;
  creditReturn: array[Lane] of 0..StageDepth;

  -- lanes
  lane: array[Lane] of LaneEntry;

  -- drain path, advanced only by the clock edge
  forward: array[Lane] of array[0..ForwardMax-1] of ForwardSlot;
  laneOut: array[Lane] of DrainSlot;
  southMerge: DrainSlot;
  northMerge: DrainSlot;

  -- tile_done on its way
  doneToDispatch: array[Lane] of boolean;
  doneToArbiter: array[Lane] of boolean;

  -- drain arbiter and output buffer
  arbiterBusy: boolean;
  arbiterLane: Lane;
  arbiterCredits: BeatTotal;
  arbiterFree: Credits;
  arbiterOldest: Lane;
  tagQueue: array[0..TagDepth-1] of Tag;
  tagCount: 0..TagDepth;
  buffer: array[0..BufferDepth-1] of GridBeat;
  bufferCount: 0..BufferDepth;

  -- order in which drain requests rose
  requestOrder: array[0..LaneCount-1] of Lane;
  requestCount: 0..LaneCount;

-- functions

function north(l: Lane): boolean;
begin
  return l < LaneCount / 2;
end;

-- registers from the arbiter's credit register to the lane's input
function forwardLength(l: Lane): 1..ForwardMax;
begin
  if north(l) then
    return 1 + NorthLate;
  endif;
  return 1;
end;

function sampleReady(): boolean;
begin
  return skidCount < SkidDepth & forall l: Lane do lane[l].state != LaneClear end;
end;

function openCount(): 0..TagCount;
var n: 0..TagCount;
begin
  n := 0;
  for t: Tag do
    if hubTile[t].open & (HubMode != 1 | !hubTile[t].lastSent) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function mayOpen(): boolean;
begin
  return HubMode = 2 | openCount() < OpenMax;
end;

-- LaneCount means no lane
function mappedLane(t: Tag): 0..LaneCount;
begin
  for l: Lane do
    if dispatch[l].state != DispatchFree & dispatch[l].tag = t then
      return l;
    endif;
  endfor;
  return LaneCount;
end;

function freeLane(): 0..LaneCount;
begin
  for l: Lane do
    if dispatch[l].state = DispatchFree & lane[l].state != LaneClear then
      return l;
    endif;
  endfor;
  return LaneCount;
end;

-- lane that takes the sample at the head of the skid buffer, or LaneCount
function dispatchTarget(): 0..LaneCount;
var l: 0..LaneCount;
begin
  if skidCount = 0 | stationFull then
    return LaneCount;
  endif;
  l := mappedLane(skid[0].tag);
  if l = LaneCount then
    l := freeLane();
    if l = LaneCount then
      return LaneCount;
    endif;
  elsif dispatch[l].state = DispatchClosed then
    return LaneCount;
  endif;
  if dispatch[l].credits = 0 then
    return LaneCount;
  endif;
  return l;
end;

function grantOnTheWay(l: Lane): boolean;
begin
  return exists i: 0..ForwardMax-1 do forward[l][i].grant end;
end;

function creditsOnTheWay(l: Lane): 0..ForwardMax;
var n: 0..ForwardMax;
begin
  n := 0;
  for i: 0..ForwardMax-1 do
    if forward[l][i].credit then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function requesting(l: Lane): boolean;
begin
  return lane[l].state = LaneRequest & !grantOnTheWay(l);
end;

function beatsOnTheWay(): 0..LaneCount + 2;
var n: 0..LaneCount + 2;
begin
  n := 0;
  for l: Lane do
    if laneOut[l].full then
      n := n + 1;
    endif;
  endfor;
  if southMerge.full then
    n := n + 1;
  endif;
  if northMerge.full then
    n := n + 1;
  endif;
  return n;
end;

function outputCredits(): CreditTotal;
var n: CreditTotal;
begin
  n := arbiterFree + bufferCount + beatsOnTheWay();
  for l: Lane do
    n := n + creditsOnTheWay(l);
  endfor;
  return n;
end;

function mayIssue(): boolean;
begin
  return arbiterBusy & arbiterCredits > 0 & arbiterFree > 0;
end;

function mayGrant(): boolean;
begin
  return !isundefined(arbiterOldest)
    & (!arbiterBusy | (DrainEnd = 1 & mayIssue() & arbiterCredits = 1));
end;

-- an edge that would change nothing is left out
function drainPathBusy(): boolean;
begin
  return mayIssue() | mayGrant() | beatsOnTheWay() > 0
    | exists l: Lane do grantOnTheWay(l) | creditsOnTheWay(l) > 0 end;
end;

function hubIdle(): boolean;
begin
  return forall t: Tag do !hubTile[t].open end;
end;

function engineIdle(): boolean;
begin
  return forall l: Lane do lane[l].state = LaneFree end;
end;

procedure hubSend(t: Tag; last: boolean);
begin
  skid[skidCount].tag := t;
  skid[skidCount].index := hubTile[t].sent;
  skid[skidCount].last := last;
  skidCount := skidCount + 1;
  hubTile[t].sent := hubTile[t].sent + 1;
  hubTile[t].lastSent := last;
end;

procedure clearLane(l: Lane; state: LaneState);
begin
  lane[l].state := state;
  undefine lane[l].tag;
  undefine lane[l].samples;
  undefine lane[l].lastSeen;
  lane[l].pending := 0;
  undefine lane[l].reads;
end;

procedure emptySlot(var s: DrainSlot);
begin
  s.full := false;
  undefine s.beat;
  undefine s.owner;
  undefine s.samples;
end;

procedure emptyForward(l: Lane);
begin
  for i: 0..ForwardMax-1 do
    forward[l][i].grant := false;
    forward[l][i].credit := false;
  endfor;
end;

-- core reset, engine and hub stream state together
procedure coreReset();
begin
  for t: Tag do
    hubTile[t].open := false;
    undefine hubTile[t].sent;
    undefine hubTile[t].lastSent;
    undefine hubTile[t].taken;
  endfor;
  hubDraining := false;
  undefine hubDrainTag;

  undefine skid;
  skidCount := 0;

  for l: Lane do
    dispatch[l].state := DispatchFree;
    undefine dispatch[l].tag;
    dispatch[l].credits := StageDepth;
    undefine stage[l];
    stageCount[l] := 0;
    creditReturn[l] := 0;
    clearLane(l, LaneClear);
    emptyForward(l);
    emptySlot(laneOut[l]);
    doneToDispatch[l] := false;
    doneToArbiter[l] := false;
  endfor;
  stationFull := false;
  undefine stationLane;
  undefine stationSample;
  emptySlot(southMerge);
  emptySlot(northMerge);

  arbiterBusy := false;
  undefine arbiterLane;
  arbiterCredits := 0;
  arbiterFree := BufferDepth;
  undefine arbiterOldest;
  undefine tagQueue;
  tagCount := 0;
  undefine buffer;
  bufferCount := 0;

  undefine requestOrder;
  requestCount := 0;
end;

-- lane side of a clock edge, the grant before the credit of the same edge
procedure laneGrant(l: Lane);
begin
  if lane[l].state != LaneRequest then
    error "grant to a lane that is not requesting";
  endif;
  lane[l].state := LaneDrain;
  lane[l].reads := 0;
end;

procedure laneRead(l: Lane);
begin
  if lane[l].state != LaneDrain then
    error "drain credit to a lane that is not draining";
  endif;
  if lane[l].reads = BeatCount then
    error "lane got more credits than beats";
  endif;
  laneOut[l].full := true;
  laneOut[l].beat := lane[l].reads;
  laneOut[l].owner := lane[l].tag;
  laneOut[l].samples := lane[l].samples;
  lane[l].reads := lane[l].reads + 1;
end;

procedure enterBuffer(b: DrainSlot);
begin
  if tagCount = 0 then
    error "beat enters the output buffer with no tag queued";
  endif;
  if bufferCount = BufferDepth then
    error "output buffer overflow";
  endif;
  buffer[bufferCount].tag := tagQueue[0];
  buffer[bufferCount].beat := b.beat;
  buffer[bufferCount].owner := b.owner;
  buffer[bufferCount].samples := b.samples;
  bufferCount := bufferCount + 1;

  if DrainEnd = 1 & b.beat = BeatCount - 1 then
    for i: 0..TagDepth-2 do
      if i + 1 < tagCount then
        tagQueue[i] := tagQueue[i + 1];
      endif;
    endfor;
    undefine tagQueue[tagCount - 1];
    tagCount := tagCount - 1;
  endif;
end;

procedure grantOldest();
var l: Lane;
begin
  l := arbiterOldest;
  if !requesting(l) then
    error "arbiter's oldest request is not pending";
  endif;

  if requestCount = 0 | requestOrder[0] != l then
    error "drain granted out of request order";
  endif;
  for i: 0..LaneCount-2 do
    if i + 1 < requestCount then
      requestOrder[i] := requestOrder[i + 1];
    endif;
  endfor;
  undefine requestOrder[requestCount - 1];
  requestCount := requestCount - 1;

  undefine arbiterOldest;
  for k: Lane do
    if k != l & requesting(k) then
      arbiterOldest := k;
    endif;
  endfor;

  if dispatch[l].state != DispatchClosed then
    error "grant to a lane whose tile is still open";
  endif;
  if creditsOnTheWay(l) > 0 then
    error "grant to a lane with drain credits on the way";
  endif;
  arbiterBusy := true;
  arbiterLane := l;
  arbiterCredits := BeatCount;
  forward[l][0].grant := true;

  if DrainEnd = 0 then
    tagQueue[0] := dispatch[l].tag;
    tagCount := 1;
  else
    if tagCount = TagDepth then
      error "tag queue overflow";
    endif;
    tagQueue[tagCount] := dispatch[l].tag;
    tagCount := tagCount + 1;
  endif;
end;

startstate
begin
  quiet := false;
  coreReset();
end;

-- hub

ruleset t: Tag; last: boolean do
  rule "hub opens a tile"
    !quiet & !hubTile[t].open & mayOpen() & sampleReady()
    & (last -> SampleMin <= 1)
    & (!last -> SampleMax > 1)
  ==>
  begin
    hubTile[t].open := true;
    hubTile[t].sent := 0;
    hubTile[t].taken := 0;
    hubSend(t, last);
  end;

  rule "hub sends a sample"
    hubTile[t].open & !hubTile[t].lastSent & sampleReady()
    & (last -> hubTile[t].sent + 1 >= SampleMin)
    & (!last -> hubTile[t].sent + 1 < SampleMax)
  ==>
  begin
    hubSend(t, last);
  end;
end;

-- grd_ready is free, so the hub may take any number of beats between edges
rule "hub takes a beat"
  bufferCount > 0
==>
var entry: GridBeat;
begin
  entry := buffer[0];
  for i: 0..BufferDepth-2 do
    if i + 1 < bufferCount then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  undefine buffer[bufferCount - 1];
  bufferCount := bufferCount - 1;
  arbiterFree := arbiterFree + 1;

  if !hubTile[entry.tag].open then
    error "beat of a tag that has no open tile";
  endif;
  if entry.tag != entry.owner then
    error "beat carries the tag of another tile";
  endif;
  if hubDraining & hubDrainTag != entry.tag then
    error "beats of two tiles interleaved";
  endif;
  if entry.beat != hubTile[entry.tag].taken then
    error "beat out of order or repeated";
  endif;
  if !hubTile[entry.tag].lastSent | entry.samples != hubTile[entry.tag].sent then
    error "tile drained without all of its samples";
  endif;

  if entry.beat = BeatCount - 1 then
    hubTile[entry.tag].open := false;
    undefine hubTile[entry.tag].sent;
    undefine hubTile[entry.tag].lastSent;
    undefine hubTile[entry.tag].taken;
    hubDraining := false;
    undefine hubDrainTag;
  else
    hubTile[entry.tag].taken := entry.beat + 1;
    hubDraining := true;
    hubDrainTag := entry.tag;
  endif;
end;

rule "core reset"
  !quiet
==>
begin
  coreReset();
end;

-- liveness is checked from the quiet states: the hub opens no tile and the
-- core stays out of reset, so every open tile has to drain on its own
rule "hub stops opening tiles"
  !quiet
==>
begin
  quiet := true;
end;

rule "hub resumes"
  quiet & hubIdle() & engineIdle()
==>
begin
  quiet := false;
end;

-- dispatcher and pair station

rule "dispatcher sends a sample"
  dispatchTarget() != LaneCount
==>
var l: Lane;
    s: Sample;
begin
  l := dispatchTarget();
  s := skid[0];
  for i: 0..SkidDepth-2 do
    if i + 1 < skidCount then
      skid[i] := skid[i + 1];
    endif;
  endfor;
  undefine skid[skidCount - 1];
  skidCount := skidCount - 1;

  if dispatch[l].state = DispatchFree then
    dispatch[l].tag := s.tag;
  endif;
  if s.last then
    dispatch[l].state := DispatchClosed;
  else
    dispatch[l].state := DispatchOpen;
  endif;
  dispatch[l].credits := dispatch[l].credits - 1;

  stationFull := true;
  stationLane := l;
  stationSample := s;
end;

rule "pair station delivers"
  stationFull
==>
var l: Lane;
begin
  l := stationLane;
  if stageCount[l] = StageDepth then
    error "staging FIFO overflow";
  endif;
  stage[l][stageCount[l]] := stationSample;
  stageCount[l] := stageCount[l] + 1;
  stationFull := false;
  undefine stationLane;
  undefine stationSample;
end;

ruleset l: Lane do
  rule "staging credit returns"
    creditReturn[l] > 0
  ==>
  begin
    creditReturn[l] := creditReturn[l] - 1;
    dispatch[l].credits := dispatch[l].credits + 1;
  end;

  rule "tile_done reaches the dispatcher"
    doneToDispatch[l]
  ==>
  begin
    if dispatch[l].state != DispatchClosed then
      error "tile_done from a lane whose tile is not closed";
    endif;
    doneToDispatch[l] := false;
    dispatch[l].state := DispatchFree;
    undefine dispatch[l].tag;
  end;
end;

-- lanes

ruleset l: Lane do
  rule "lane takes a sample"
    stageCount[l] > 0 & lane[l].pending < LaneHold
    & (lane[l].state = LaneFree | lane[l].state = LaneAccumulate)
  ==>
  var s: Sample;
  begin
    s := stage[l][0];
    for i: 0..StageDepth-2 do
      if i + 1 < stageCount[l] then
        stage[l][i] := stage[l][i + 1];
      endif;
    endfor;
    undefine stage[l][stageCount[l] - 1];
    stageCount[l] := stageCount[l] - 1;
    creditReturn[l] := creditReturn[l] + 1;

    if lane[l].state = LaneFree then
      if s.index != 0 then
        error "free lane got a sample from the middle of a tile";
      endif;
      lane[l].state := LaneAccumulate;
      lane[l].tag := s.tag;
      lane[l].samples := 0;
      lane[l].lastSeen := false;
    else
      if s.tag != lane[l].tag then
        error "lane got a sample of another tile";
      endif;
      if lane[l].lastSeen then
        error "lane got a sample after the last one of its tile";
      endif;
      if s.index != lane[l].samples then
        error "samples of a tile out of order";
      endif;
    endif;
    lane[l].samples := lane[l].samples + 1;
    lane[l].lastSeen := s.last;
    lane[l].pending := lane[l].pending + 1;
  end;

  rule "lane writes a sample's updates"
    lane[l].pending > 0
  ==>
  begin
    lane[l].pending := lane[l].pending - 1;
  end;

  rule "lane requests a drain"
    lane[l].state = LaneAccumulate & lane[l].lastSeen & lane[l].pending = 0
  ==>
  begin
    lane[l].state := LaneRequest;
    if isundefined(arbiterOldest) then
      arbiterOldest := l;
    endif;
    requestOrder[requestCount] := l;
    requestCount := requestCount + 1;
  end;

  -- The words are cleared behind the reads, and only the last clear is
  -- seen here. It is not tied to the clock, so a lane can be free again
  -- while its last beats are still on the drain path.
  rule "lane clears its last word"
    lane[l].state = LaneDrain & lane[l].reads = BeatCount
  ==>
  begin
    if creditsOnTheWay(l) > 0 then
      error "lane ends a drain with drain credits on the way";
    endif;
    clearLane(l, LaneFree);
    doneToDispatch[l] := true;
    doneToArbiter[l] := DrainEnd = 0;
  end;

  rule "lane finishes its clear after reset"
    lane[l].state = LaneClear
  ==>
  begin
    clearLane(l, LaneFree);
  end;

  rule "tile_done reaches the arbiter"
    doneToArbiter[l]
  ==>
  begin
    if !arbiterBusy | arbiterLane != l then
      error "tile_done from a lane that holds no grant";
    endif;
    doneToArbiter[l] := false;
    arbiterBusy := false;
    undefine arbiterLane;
  end;
end;

-- clock edge of the drain path
-- Every register moves at once, so a beat takes the same number of edges
-- from its credit to the output buffer on every lane, and no beat can pass
-- another. Registers are updated from the output side back, so each one
-- takes the old value of the one before it.
rule "clock edge"
  drainPathBusy()
==>
var issue: boolean;
    grant: boolean;
    last: 1..ForwardMax;
    slot: DrainSlot;
begin
  issue := mayIssue();
  grant := mayGrant();

  -- output buffer write
  if northMerge.full then
    enterBuffer(northMerge);
  endif;

  -- north station merge
  emptySlot(slot);
  for l: Lane do
    if north(l) & laneOut[l].full then
      if slot.full then
        error "beats of two lanes meet in the north station merge";
      endif;
      slot := laneOut[l];
    endif;
  endfor;
  if southMerge.full then
    if slot.full then
      error "beats of two lanes meet in the north station merge";
    endif;
    slot := southMerge;
  endif;
  northMerge := slot;

  -- south station merge
  emptySlot(slot);
  for l: Lane do
    if !north(l) & laneOut[l].full then
      if slot.full then
        error "beats of two lanes meet in the south station merge";
      endif;
      slot := laneOut[l];
    endif;
  endfor;
  southMerge := slot;

  -- lanes and stations
  for l: Lane do
    emptySlot(laneOut[l]);
    last := forwardLength(l);
    if forward[l][last - 1].grant then
      laneGrant(l);
    endif;
    if forward[l][last - 1].credit then
      laneRead(l);
    endif;
    for i: 1..ForwardMax-1 do
      if i < last then
        forward[l][last - i] := forward[l][last - i - 1];
      endif;
    endfor;
    forward[l][0].grant := false;
    forward[l][0].credit := false;
  endfor;

  -- arbiter, the last credit to the old lane and the grant to the new one
  if issue then
    forward[arbiterLane][0].credit := true;
    arbiterFree := arbiterFree - 1;
    arbiterCredits := arbiterCredits - 1;
    if DrainEnd = 1 & arbiterCredits = 0 then
      arbiterBusy := false;
      undefine arbiterLane;
    endif;
  endif;
  if grant then
    grantOldest();
  endif;
end;

-- ownership

invariant "a tag maps to at most one lane"
  forall a: Lane do forall b: Lane do
    (a != b & dispatch[a].state != DispatchFree & dispatch[b].state != DispatchFree)
    -> dispatch[a].tag != dispatch[b].tag
  end end;

invariant "a lane holds only the tile the dispatcher gave it"
  forall l: Lane do
    (lane[l].state = LaneAccumulate | lane[l].state = LaneRequest | lane[l].state = LaneDrain)
    -> (dispatch[l].state != DispatchFree & dispatch[l].tag = lane[l].tag)
  end;

invariant "no sample waits for a lane that holds a finished tile"
  forall l: Lane do
    (lane[l].state = LaneRequest | lane[l].state = LaneDrain)
    -> (stageCount[l] = 0 & !(stationFull & stationLane = l))
  end;

invariant "hub keeps its open limit"
  HubMode = 2 | openCount() <= OpenMax;

-- credit accounting

invariant "staging credits balance"
  forall l: Lane do
    dispatch[l].credits + stageCount[l] + creditReturn[l]
    + (stationFull & stationLane = l ? 1 : 0) = StageDepth
  end;

invariant "output buffer credits balance"
  outputCredits() = BufferDepth;

invariant "only a draining lane has drain credits on the way"
  forall l: Lane do
    creditsOnTheWay(l) > 0 -> (lane[l].state = LaneDrain | grantOnTheWay(l))
  end;

-- progress

liveness "every open tile drains"
  quiet & hubIdle() & engineIdle();
