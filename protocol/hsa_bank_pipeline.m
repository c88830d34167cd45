const
  WINDOW: 6;
  SLOT_COUNT: 3;
  WIRE_COUNT: 1;
  QUALITY_COUNT: 2;
  LINE_LENGTH: WINDOW + 5;

  -- delay line taps, as positions in the cycle before the edge that acts
  FIRST_UPDATE: 4;
#if defined(FAULT_EARLY_CLEAR)
  EVEN_CLEAR: WINDOW - 1;
  ODD_CLEAR: WINDOW - 1;
#elif defined(FAULT_LATE_CLEAR)
  EVEN_CLEAR: WINDOW + 4;
  ODD_CLEAR: WINDOW + 4;
#else
  EVEN_CLEAR: WINDOW + 2;
  ODD_CLEAR: WINDOW + 3;
#endif
  DECISION: WINDOW + 4;
  LAST_BUSY: WINDOW - 2;

type
  Slot: scalarset(SLOT_COUNT);
  Layer: 0..1;
  Wire: 0..WIRE_COUNT - 1;
  Hit: 0..WIRE_COUNT;
  Quality: 0..QUALITY_COUNT - 1;
  Count: -2..4;
  Position: 0..LINE_LENGTH - 1;

  Tag: record
    valid: boolean;
    slot: Slot;
    final: Count;
  end;

  Access: record
    valid: boolean;
    slot: Slot;
    layer: Layer;
    wire: Wire;
    quality: Quality;
    expect_live: boolean;
    expect_owner: Slot;
    expect_win: boolean;
  end;

  Entry: record
    owner: Slot;
    quality: Quality;
  end;

  Lookup: record
    access: Access;
    data: Entry;
  end;

  WriteBack: record
    valid: boolean;
    layer: Layer;
    wire: Wire;
    data: Entry;
  end;

  Update: record
    increment: boolean;
    winner: Slot;
    decrement: boolean;
    loser: Slot;
  end;

  ClaimRecord: record
    held: boolean;
    wire: Wire;
  end;

var
  line: array [Position] of Tag;
  entry_even: Access;
  entry_odd: Access;
  odd_wait: Access;
  request: Access;
  read: Lookup;
  compare: Lookup;
  bypass_new: WriteBack;
  bypass_old: WriteBack;
  update: Update;
  sram: array [Layer] of array [Wire] of Entry;
  claim_record: array [Slot] of array [Layer] of ClaimRecord;
  count: array [Slot] of Count;

  -- sequential reference, every lookup served at its P0
  reference_record: array [Slot] of array [Layer] of ClaimRecord;
  reference_quality: array [Slot] of Quality;
  reference_count: array [Slot] of Count;

-- functions

function at(position: Position; s: Slot): boolean;
begin
  return line[position].valid & line[position].slot = s;
end;

function busy(s: Slot): boolean;
begin
  return exists k: 0..LAST_BUSY do at(k, s) end;
end;

function counting(s: Slot; first: Position; last: Position): boolean;
begin
  return exists k: Position do k >= first & k <= last & at(k, s) end;
end;

function held_records(s: Slot): 0..2;
var n: 0..2;
begin
  n := 0;
  for layer: Layer do
    if claim_record[s][layer].held then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure idle_access(var a: Access);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_record(var r: ClaimRecord);
begin
  r.held := false;
  undefine r.wire;
end;

-- reference: window close at P0 + WINDOW, then the new candidate in arrival order

procedure reference_lookup(s: Slot; layer: Layer; wire: Wire; quality: Quality; var a: Access);
var
  live: boolean;
  owner: Slot;
begin
  live := false;
  for o: Slot do
    if reference_record[o][layer].held & reference_record[o][layer].wire = wire then
      assert !live "reference has two owners for one hit";
      live := true;
      owner := o;
    end;
  end;

  a.valid := true;
  a.slot := s;
  a.layer := layer;
  a.wire := wire;
  a.quality := quality;
  a.expect_live := live;
  if live then
    a.expect_owner := owner;
    a.expect_win := quality > reference_quality[owner];
  else
    a.expect_win := true;
  end;

  if a.expect_win then
    if live then
      clear_record(reference_record[owner][layer]);
      reference_count[owner] := reference_count[owner] - 1;
    end;
    reference_record[s][layer].held := true;
    reference_record[s][layer].wire := wire;
    reference_count[s] := reference_count[s] + 1;
  end;
end;

-- one clock edge

procedure clock(arrive: boolean; s: Slot; even_hit: Hit; odd_hit: Hit; quality: Quality);
var
  a: Access;
  data: Entry;
  live: boolean;
  win: boolean;
  result: Update;
  final: Count;
  next_count: array [Slot] of Count;
  increment: boolean;
  decrement: boolean;
begin
  -- compare, with the two write-backs ahead served newest first
  undefine result;
  result.increment := false;
  result.decrement := false;
  a := compare.access;
  if a.valid then
    data := compare.data;
    if bypass_new.valid & bypass_new.layer = a.layer & bypass_new.wire = a.wire then
      data := bypass_new.data;
#ifndef FAULT_ONE_BYPASS
    elsif bypass_old.valid & bypass_old.layer = a.layer & bypass_old.wire = a.wire then
      data := bypass_old.data;
#endif
    end;
    live := claim_record[data.owner][a.layer].held
            & claim_record[data.owner][a.layer].wire = a.wire;
    win := !live | a.quality > data.quality;

    assert live = a.expect_live "live owner differs from the reference";
    assert !live | data.owner = a.expect_owner "owner differs from the reference";
    assert win = a.expect_win "outcome differs from the reference";

    if win then
      result.increment := true;
      result.winner := a.slot;
      if live then
        result.decrement := true;
        result.loser := data.owner;
      end;
    end;
  end;

  -- counts, from the results latched one edge earlier
  for t: Slot do
    increment := update.increment & update.winner = t;
    decrement := update.decrement & update.loser = t;
    undefine next_count[t];
    if at(DECISION, t) then
      if at(FIRST_UPDATE, t) then
        final := count[t] - (decrement ? 1 : 0);
      else
        final := count[t] + (increment ? 1 : 0) - (decrement ? 1 : 0);
      end;
      assert final = line[DECISION].final "decision differs from the reference";
    end;
    if at(FIRST_UPDATE, t) then
      -- the next occupant starts from zero whatever the old count was
      if decrement & !at(DECISION, t) then
        error "retraction arrives after the decision of its slot";
      end;
      next_count[t] := (increment ? 1 : 0);
    elsif counting(t, FIRST_UPDATE + 1, DECISION - 1) then
      next_count[t] := count[t] + (increment ? 1 : 0) - (decrement ? 1 : 0);
    elsif !at(DECISION, t) & (increment | decrement) then
      error "count update for a slot with no candidate";
    end;
    if counting(t, FIRST_UPDATE, WINDOW + 2) then
      assert next_count[t] = held_records(t) "count differs from the held records of the cycle before";
    end;
  end;
  count := next_count;
  update := result;

  -- claim records: close taps and displacement clear, then the set, which wins
  for t: Slot do
    if at(EVEN_CLEAR, t) then
      clear_record(claim_record[t][0]);
    end;
    if at(ODD_CLEAR, t) then
      clear_record(claim_record[t][1]);
    end;
  end;
  if a.valid then
    if win then
      if live then
        clear_record(claim_record[data.owner][a.layer]);
      end;
      claim_record[a.slot][a.layer].held := true;
      claim_record[a.slot][a.layer].wire := a.wire;
    end;
  end;

  -- read for the request register, ahead of the port B write at the same edge
  bypass_old := bypass_new;
  undefine bypass_new;
  bypass_new.valid := false;
  compare := read;
  undefine read;
  read.access := request;
  if request.valid then
    read.data := sram[request.layer][request.wire];
  end;

  -- port B write-back
  if a.valid then
    if win then
      sram[a.layer][a.wire].owner := a.slot;
      sram[a.layer][a.wire].quality := a.quality;
      bypass_new.valid := true;
      bypass_new.layer := a.layer;
      bypass_new.wire := a.wire;
      bypass_new.data.owner := a.slot;
      bypass_new.data.quality := a.quality;
    end;
  end;

  -- request register: even layer one cycle after P0, odd layer two
  assert !(entry_even.valid & odd_wait.valid) "two requests for one bank in one cycle";
  if entry_even.valid then
    request := entry_even;
  else
    request := odd_wait;
  end;
  odd_wait := entry_odd;

  -- reference: windows that close at this P0
  for t: Slot do
    if at(WINDOW - 1, t) then
      line[WINDOW - 1].final := reference_count[t];
      undefine reference_count[t];
      undefine reference_quality[t];
      clear_record(reference_record[t][0]);
      clear_record(reference_record[t][1]);
    end;
  end;

  -- delay line of (valid, slot) from P0
  for k := LINE_LENGTH - 1 to 1 by -1 do
    line[k] := line[k - 1];
  end;
  undefine line[0];
  line[0].valid := arrive;
  idle_access(entry_even);
  idle_access(entry_odd);

  if arrive then
    line[0].slot := s;
    reference_count[s] := 0;
    reference_quality[s] := quality;
    if even_hit > 0 then
      reference_lookup(s, 0, even_hit - 1, quality, entry_even);
    end;
    if odd_hit > 0 then
      reference_lookup(s, 1, odd_hit - 1, quality, entry_odd);
    end;
  end;
end;

-- power-up: any SRAM contents, every record clear

ruleset owner00: Slot; owner01: Slot; owner10: Slot; owner11: Slot;
        quality00: Quality; quality01: Quality; quality10: Quality; quality11: Quality do
startstate "power-up"
begin
  sram[0][0].owner := owner00;
  sram[0][0].quality := quality00;
  sram[1][0].owner := owner10;
  sram[1][0].quality := quality10;
  if WIRE_COUNT > 1 then
    sram[0][1].owner := owner01;
    sram[0][1].quality := quality01;
    sram[1][1].owner := owner11;
    sram[1][1].quality := quality11;
  end;

  for k: Position do
    undefine line[k];
    line[k].valid := false;
  end;
  idle_access(entry_even);
  idle_access(entry_odd);
  idle_access(odd_wait);
  idle_access(request);
  undefine read;
  read.access.valid := false;
  undefine compare;
  compare.access.valid := false;
  undefine bypass_new;
  bypass_new.valid := false;
  undefine bypass_old;
  bypass_old.valid := false;
  undefine update;
  update.increment := false;
  update.decrement := false;

  for t: Slot do
    undefine count[t];
    undefine reference_quality[t];
    undefine reference_count[t];
    for layer: Layer do
      clear_record(claim_record[t][layer]);
      clear_record(reference_record[t][layer]);
    end;
  end;
end;
end;

-- one rule per clock edge

-- the slot argument of an idle edge is ignored
ruleset s: Slot do
rule "no candidate"
  true
==>
begin
  clock(false, s, 0, 0, 0);
end;
end;

ruleset s: Slot; even_hit: Hit; odd_hit: Hit; quality: Quality do
rule "candidate"
  !line[0].valid & !busy(s)
==>
begin
  clock(true, s, even_hit, odd_hit, quality);
end;
end;

-- ownership and progress

invariant "at most one live owner per hit"
  forall layer: Layer do
    forall wire: Wire do
      forall s: Slot do
        forall t: Slot do
          (claim_record[s][layer].held & claim_record[s][layer].wire = wire
           & claim_record[t][layer].held & claim_record[t][layer].wire = wire)
          -> s = t
        end
      end
    end
  end;

invariant "a held record names its entry owner"
  forall s: Slot do
    forall layer: Layer do
      claim_record[s][layer].held
      -> sram[layer][claim_record[s][layer].wire].owner = s
    end
  end;

invariant "a free slot is ready whenever a candidate may arrive"
  line[0].valid | exists s: Slot do !busy(s) end;
