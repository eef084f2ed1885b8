-- sizes
const
  WordCount: 4;
  UpdateMax: 6;

-- variants
-- Fault 0 is the hazard unit as specified. Fault 1 keeps the last two
-- updates in the entries across bubbles, drain start and reset. Fault 2 lets
-- a masked slot enable both ports. Fault 3 forwards from one entry only.
  Fault: 0;

type
  Word: 0..WordCount-1;
  UpdateId: 0..UpdateMax-1;
  UpdateTotal: 0..UpdateMax;
  Parity: 0..1;

  -- contents of a word: the updates it includes, by tile parity
  Sum: array[Parity] of array[UpdateId] of boolean;

  SlotKind: enum { SlotBubble, SlotMasked, SlotUpdate };
  Phase: enum { PhaseAccumulate, PhaseFlush, PhaseDrain, PhaseClear };

  -- a port A read in flight
  ReadStage: record
    valid: boolean;
    word: Word;
    update: UpdateId;
    data: Sum;
    undefinedRead: boolean;
  end;

  HazardEntry: record
    valid: boolean;
    word: Word;
    sum: Sum;
  end;

var
  memory: array[Word] of Sum;
  phase: Phase;

  -- update pipeline: address registered at e0, DOUT captured at e1
  addressStage: ReadStage;
  dataStage: ReadStage;
  hazard: array[0..1] of HazardEntry;

  -- drain and clear
  drainAddress: ReadStage;
  drainData: ReadStage;
  nextBeat: 0..WordCount;
  clearWord: 0..WordCount;

  -- current tile
  parity: Parity;
  updates: UpdateTotal;
  expected: array[Word] of Sum;

procedure emptySum(var s: Sum);
begin
  for p: Parity do
    for u: UpdateId do
      s[p][u] := false;
    endfor;
  endfor;
end;

function isEmpty(s: Sum): boolean;
begin
  return forall p: Parity do forall u: UpdateId do !s[p][u] end end;
end;

procedure idleStage(var s: ReadStage);
begin
  s.valid := false;
  undefine s.word;
  undefine s.update;
  undefine s.data;
  undefine s.undefinedRead;
end;

procedure idleEntry(var e: HazardEntry);
begin
  e.valid := false;
  undefine e.word;
  undefine e.sum;
end;

procedure newTile();
begin
  parity := 1 - parity;
  updates := 0;
  for w: Word do
    emptySum(expected[w]);
  endfor;
  phase := PhaseAccumulate;
end;

procedure resetPipeline();
begin
  idleStage(addressStage);
  idleStage(dataStage);
  if Fault != 1 then
    idleEntry(hazard[0]);
    idleEntry(hazard[1]);
  endif;
  idleStage(drainAddress);
  idleStage(drainData);
  undefine nextBeat;
end;

-- one rising edge of clk
procedure clockEdge(kind: SlotKind; word: Word; drainRead: boolean; readNew: boolean);
var
  writeValid: boolean;
  writeWord: Word;
  writeData: Sum;
  clearValid: boolean;
  clearTarget: Word;
  selected: Sum;
  entry: HazardEntry;
  nextAddress: ReadStage;
  nextDrain: ReadStage;
begin
  -- forward select, add, port B write
  writeValid := false;
  idleEntry(entry);
  if dataStage.valid then
    if hazard[0].valid & hazard[0].word = dataStage.word then
      selected := hazard[0].sum;
    elsif Fault != 3 & hazard[1].valid & hazard[1].word = dataStage.word then
      selected := hazard[1].sum;
    else
      if dataStage.undefinedRead then
        error "undefined read of a word used in a sum";
      endif;
      selected := dataStage.data;
    endif;
    if selected[parity][dataStage.update] then
      error "update added twice";
    endif;
    selected[parity][dataStage.update] := true;
    writeValid := true;
    writeWord := dataStage.word;
    writeData := selected;
    entry.valid := true;
    entry.word := dataStage.word;
    entry.sum := selected;
  endif;

  -- drained beat leaves, port B clears its word
  clearValid := false;
  if drainData.valid then
    if drainData.undefinedRead then
      error "undefined read of a word drained";
    endif;
    if drainData.data != expected[drainData.word] then
      error "drained word differs from the sum of its updates";
    endif;
    if writeValid then
      error "port B written by an update and a clear at one edge";
    endif;
    clearValid := true;
    clearTarget := drainData.word;
  endif;

  -- port A registers the read address
  idleStage(nextAddress);
  if kind = SlotUpdate | (Fault = 2 & kind = SlotMasked) then
    if updates = UpdateMax then
      error "update slot beyond the tile's updates";
    endif;
    nextAddress.valid := true;
    nextAddress.word := word;
    nextAddress.update := updates;
    nextAddress.undefinedRead := (writeValid & writeWord = word) | (clearValid & clearTarget = word);
    nextAddress.data := memory[word];
    if readNew & writeValid & writeWord = word then
      nextAddress.data := writeData;
    endif;
    if kind = SlotUpdate then
      expected[word][parity][updates] := true;
    endif;
    updates := updates + 1;
  endif;

  idleStage(nextDrain);
  if drainRead then
    if nextAddress.valid then
      error "port A read by an update and the drain at one edge";
    endif;
    nextDrain.valid := true;
    nextDrain.word := nextBeat;
    nextDrain.undefinedRead := (writeValid & writeWord = nextBeat) | (clearValid & clearTarget = nextBeat);
    nextDrain.data := memory[nextBeat];
    nextBeat := nextBeat + 1;
  endif;

  -- SRAM writes
  if writeValid then
    memory[writeWord] := writeData;
  endif;
  if clearValid then
    emptySum(memory[clearTarget]);
  endif;

  -- hazard entries shift every cycle
  if Fault != 1 | entry.valid then
    hazard[1] := hazard[0];
    hazard[0] := entry;
  endif;

  dataStage := addressStage;
  addressStage := nextAddress;
  drainData := drainAddress;
  drainAddress := nextDrain;
end;

startstate
begin
  for w: Word do
    emptySum(memory[w]);
  endfor;
  parity := 0;
  idleEntry(hazard[0]);
  idleEntry(hazard[1]);
  resetPipeline();
  clearWord := 0;
  undefine updates;
  undefine expected;
  phase := PhaseClear;
end;

-- accumulation
-- the read-during-write value is left open between old and new data
ruleset kind: SlotKind; word: Word; readNew: boolean do
  rule "update cycle"
    phase = PhaseAccumulate
    & (kind = SlotUpdate -> updates < UpdateMax)
    & (kind = SlotMasked & Fault = 2 -> updates < UpdateMax)
    & ((kind = SlotBubble | (kind = SlotMasked & Fault != 2)) -> word = 0)
  ==>
  begin
    clockEdge(kind, word, false, readNew);
  end;
end;

rule "last sample leaves the sequencer"
  phase = PhaseAccumulate & updates > 0
==>
begin
  phase := PhaseFlush;
end;

ruleset readNew: boolean do
  rule "flush cycle"
    phase = PhaseFlush
  ==>
  begin
    clockEdge(SlotBubble, 0, false, readNew);
  end;
end;

-- drain, granted once the last update has been written
rule "drain starts"
  phase = PhaseFlush & !addressStage.valid & !dataStage.valid
==>
begin
  phase := PhaseDrain;
  nextBeat := 0;
  if Fault != 1 then
    idleEntry(hazard[0]);
    idleEntry(hazard[1]);
  endif;
end;

ruleset drainRead: boolean; readNew: boolean do
  rule "drain cycle"
    phase = PhaseDrain & (drainRead -> nextBeat < WordCount)
  ==>
  begin
    clockEdge(SlotBubble, 0, drainRead, readNew);
  end;
end;

rule "tile_done"
  phase = PhaseDrain & nextBeat = WordCount & !drainAddress.valid & !drainData.valid
==>
begin
  if !forall w: Word do isEmpty(memory[w]) end then
    error "tile memory not clear after the drain";
  endif;
  undefine nextBeat;
  newTile();
end;

-- core reset and the clear after it
-- the clear rewrites every word, so a write at the reset edge is left out
rule "core reset"
  phase != PhaseClear | clearWord > 0
==>
begin
  resetPipeline();
  clearWord := 0;
  undefine updates;
  undefine expected;
  phase := PhaseClear;
end;

rule "clear cycle after reset"
  phase = PhaseClear & clearWord < WordCount
==>
begin
  emptySum(memory[clearWord]);
  clearWord := clearWord + 1;
end;

rule "clear after reset ends"
  phase = PhaseClear & clearWord = WordCount
==>
begin
  if !forall w: Word do isEmpty(memory[w]) end then
    error "tile memory not clear after reset";
  endif;
  clearWord := 0;
  newTile();
end;

invariant "no value from another tile in memory"
  phase != PhaseClear
  -> forall w: Word do forall u: UpdateId do !memory[w][1 - parity][u] end end;
