const
  SLOT_COUNT: 2;
  LAYER_COUNT: 2;
  WIRE_COUNT: 2;
  QUALITY_COUNT: 2;
  QUEUE_DEPTH: 2;

type
  Slot: scalarset(SLOT_COUNT);
  Generation: 0..1;
  Layer: 0..LAYER_COUNT - 1;
  Wire: 0..WIRE_COUNT - 1;
  Quality: 0..QUALITY_COUNT - 1;
  Hits: 0..LAYER_COUNT;
  Count: -LAYER_COUNT..2 * LAYER_COUNT;
  Depth: 0..QUEUE_DEPTH;

  -- layout 0: both entries on one layer (wires 0 and 1)
  -- layout 1: one entry on each layer (wire 0)
  Layout: 0..1;

  Kind: enum { claim, displace, close };

  Message: record
    kind: Kind;
    slot: Slot;
    generation: Generation;
    wire: Wire;
    quality: Quality;
    won: boolean;
  end;

  Queue: record
    length: Depth;
    item: array [0..QUEUE_DEPTH - 1] of Message;
  end;

  Entry: record
    owner: Slot;
    quality: Quality;
  end;

  -- the generation is a tag for checking only, the bank never reads it
  ClaimRecord: record
    held: boolean;
    wire: Wire;
    generation: Generation;
  end;

  Phase: enum { idle, open, closing };

  Occupancy: record
    phase: Phase;
    count: Count;
    result_due: array [Layer] of boolean;
    closes_due: Hits;
    wins: Hits;
    losses: Hits;
  end;

var
  layout: Layout;
  sram: array [Layer] of array [Wire] of Entry;
  claim_record: array [Slot] of array [Layer] of ClaimRecord;
  request: array [Layer] of Queue;
  response: array [Layer] of Queue;
  occupancy: array [Slot] of array [Generation] of Occupancy;
  current: array [Slot] of Generation;

-- queues

function room(queue: Queue; needed: Depth): boolean;
begin
  return queue.length + needed <= QUEUE_DEPTH;
end;

procedure push(var queue: Queue; message: Message);
begin
  assert queue.length < QUEUE_DEPTH "queue overflow";
  queue.item[queue.length] := message;
  queue.length := queue.length + 1;
end;

procedure pop(var queue: Queue);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue.length then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.length := queue.length - 1;
  undefine queue.item[queue.length];
end;

function reply_space(kind: Kind): Depth;
begin
  if kind = claim then
    return 2;
#ifdef FAULT_CLOSE_SHORTCUT
  elsif kind = close then
    return 0;
#endif
  else
    return 1;
  end;
end;

function entry_used(layer: Layer; wire: Wire): boolean;
begin
  if layout = 0 then
    return layer = 0;
  else
    return wire = 0;
  end;
end;

function holder_count(layer: Layer; wire: Wire): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: Slot do
    if claim_record[s][layer].held & claim_record[s][layer].wire = wire then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_records(s: Slot; g: Generation): Hits;
var n: Hits;
begin
  n := 0;
  for layer: Layer do
    if claim_record[s][layer].held & claim_record[s][layer].generation = g then
      n := n + 1;
    end;
  end;
  return n;
end;

-- count changes still travelling towards the slot
function count_in_flight(s: Slot; g: Generation): Count;
var n: Count;
begin
  n := 0;
  for layer: Layer do
    for i: 0..QUEUE_DEPTH - 1 do
      if i < response[layer].length then
        alias m: response[layer].item[i] do
          if m.slot = s & m.generation = g then
            if m.kind = claim then
              if m.won then n := n + 1; end;
            elsif m.kind = displace then
              n := n - 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

-- start: any SRAM contents, every claim record clear

ruleset start_layout: Layout; owner0: Slot; owner1: Slot; quality0: Quality; quality1: Quality do
startstate "power-up"
begin
  layout := start_layout;
  for layer: Layer do
    for wire: Wire do
      undefine sram[layer][wire];
    end;
  end;
  sram[0][0].owner := owner0;
  sram[0][0].quality := quality0;
  if layout = 0 then
    sram[0][1].owner := owner1;
    sram[0][1].quality := quality1;
  else
    sram[1][0].owner := owner1;
    sram[1][0].quality := quality1;
  end;

  for s: Slot do
    current[s] := 0;
    for layer: Layer do
      claim_record[s][layer].held := false;
      undefine claim_record[s][layer].wire;
      undefine claim_record[s][layer].generation;
    end;
    for g: Generation do
      undefine occupancy[s][g];
      occupancy[s][g].phase := idle;
    end;
  end;

  for layer: Layer do
    undefine request[layer];
    request[layer].length := 0;
    undefine response[layer];
    response[layer].length := 0;
  end;
end;
end;

-- allocation: a slot takes a new candidate once the window of its previous occupant has closed

ruleset s: Slot; even_hit: 0..WIRE_COUNT; odd_hit: 0..WIRE_COUNT; quality: Quality do
rule "allocate"
  (occupancy[s][current[s]].phase != open
#ifdef FAULT_EARLY_REALLOCATION
   | occupancy[s][current[s]].phase = open
#endif
  )
  & occupancy[s][1 - current[s]].phase = idle
  & room(request[0], 1) & room(request[1], 1)
  & (even_hit = 0 | entry_used(0, even_hit - 1))
  & (odd_hit = 0 | entry_used(1, odd_hit - 1))
==>
var
  g: Generation;
  message: Message;
begin
  g := 1 - current[s];
  current[s] := g;
  alias o: occupancy[s][g] do
    o.phase := open;
    o.count := 0;
    o.closes_due := 0;
    o.wins := 0;
    o.losses := 0;
    for layer: Layer do
      o.result_due[layer] := false;
    end;
  end;

  undefine message;
  message.kind := claim;
  message.slot := s;
  message.generation := g;
  message.quality := quality;
  if even_hit > 0 then
    message.wire := even_hit - 1;
    push(request[0], message);
    occupancy[s][g].result_due[0] := true;
  end;
  if odd_hit > 0 then
    message.wire := odd_hit - 1;
    push(request[1], message);
    occupancy[s][g].result_due[1] := true;
  end;
end;
end;

-- window close: the clear goes down every layer behind the claims already sent

ruleset s: Slot; g: Generation do
rule "close window"
  occupancy[s][g].phase = open
  & room(request[0], 1) & room(request[1], 1)
==>
var message: Message;
begin
  undefine message;
  message.kind := close;
  message.slot := s;
  message.generation := g;
  for layer: Layer do
    push(request[layer], message);
  end;
  occupancy[s][g].phase := closing;
  occupancy[s][g].closes_due := LAYER_COUNT;
end;
end;

-- bank: one request per step, in arrival order per layer

ruleset layer: Layer do
rule "bank"
  request[layer].length > 0 & room(response[layer], reply_space(request[layer].item[0].kind))
==>
var
  m: Message;
  reply: Message;
  owner: Slot;
  live: boolean;
  win: boolean;
begin
  m := request[layer].item[0];
  pop(request[layer]);

  switch m.kind
  case claim:
    -- a slot claims a layer once per occupancy, so its record must be free
    if claim_record[m.slot][layer].held then
      error "claim from a slot whose record in this layer is held";
    end;
    owner := sram[layer][m.wire].owner;
    live := claim_record[owner][layer].held
            & claim_record[owner][layer].wire = m.wire;
    win := !live | m.quality > sram[layer][m.wire].quality;
    if win then
      if live then
        undefine reply;
        reply.kind := displace;
        reply.slot := owner;
        reply.generation := claim_record[owner][layer].generation;
        push(response[layer], reply);
        occupancy[owner][reply.generation].losses := occupancy[owner][reply.generation].losses + 1;
        claim_record[owner][layer].held := false;
        undefine claim_record[owner][layer].wire;
        undefine claim_record[owner][layer].generation;
      end;
      sram[layer][m.wire].owner := m.slot;
      sram[layer][m.wire].quality := m.quality;
      claim_record[m.slot][layer].held := true;
      claim_record[m.slot][layer].wire := m.wire;
      claim_record[m.slot][layer].generation := m.generation;
      occupancy[m.slot][m.generation].wins := occupancy[m.slot][m.generation].wins + 1;
    end;
    undefine reply;
    reply.kind := claim;
    reply.slot := m.slot;
    reply.generation := m.generation;
    reply.won := win;
    push(response[layer], reply);

  case close:
    if claim_record[m.slot][layer].held then
      if claim_record[m.slot][layer].generation != m.generation then
        error "close for another occupancy of the slot";
      end;
      claim_record[m.slot][layer].held := false;
      undefine claim_record[m.slot][layer].wire;
      undefine claim_record[m.slot][layer].generation;
    end;
#ifndef FAULT_CLOSE_SHORTCUT
    push(response[layer], m);
#else
    -- fault: the close reaches the slot ahead of the retractions queued in front of it
    if occupancy[m.slot][m.generation].phase != closing then
      error "close for a slot that is not closing";
    end;
    occupancy[m.slot][m.generation].closes_due := occupancy[m.slot][m.generation].closes_due - 1;
    if occupancy[m.slot][m.generation].closes_due = 0 then
      occupancy[m.slot][m.generation].phase := idle;
    end;
#endif

  else
    error "unexpected message at the bank";
  end;
end;
end;

-- response crossbar and retraction queue towards the slots

ruleset layer: Layer do
rule "deliver"
  response[layer].length > 0
==>
var m: Message;
begin
  m := response[layer].item[0];
  pop(response[layer]);

  alias o: occupancy[m.slot][m.generation] do
    switch m.kind
    case claim:
      if o.phase = idle | !o.result_due[layer] then
        error "claim result that the slot does not expect";
      end;
      o.result_due[layer] := false;
      if m.won then
        o.count := o.count + 1;
      end;

    case displace:
      -- the retraction decrements the displaced slot
      if o.phase = idle then
        error "retraction for a slot that has already decided";
      end;
      o.count := o.count - 1;

    case close:
      if o.phase != closing | o.closes_due = 0 then
        error "close that the slot does not expect";
      end;
      if o.result_due[layer] then
        error "close overtook a claim result";
      end;
      o.closes_due := o.closes_due - 1;
      if o.closes_due = 0 then
        -- decision
        assert o.count = o.wins - o.losses "decision missed a retraction or a win";
        undefine o;
        o.phase := idle;
      end;

    else
      error "unexpected message at the slots";
    end;
  end;
end;
end;

-- ownership

invariant "at most one live owner per entry"
  forall layer: Layer do
    forall wire: Wire do
      holder_count(layer, wire) <= 1
    end
  end;

invariant "a held record names its entry owner"
  forall s: Slot do
    forall layer: Layer do
      claim_record[s][layer].held
      -> sram[layer][claim_record[s][layer].wire].owner = s
    end
  end;

invariant "a held record belongs to an open or closing occupancy"
  forall s: Slot do
    forall layer: Layer do
      claim_record[s][layer].held
      -> occupancy[s][claim_record[s][layer].generation].phase != idle
    end
  end;

invariant "count equals held records while the window is open"
  forall s: Slot do
    forall g: Generation do
      occupancy[s][g].phase = open
      -> occupancy[s][g].count + count_in_flight(s, g) = held_records(s, g)
    end
  end;

-- no deadlock: every state can drain to idle

liveness "every slot can decide and the queues drain"
  forall s: Slot do
    forall g: Generation do
      occupancy[s][g].phase = idle
    end
  end
  & forall layer: Layer do
    request[layer].length = 0 & response[layer].length = 0
  end;
