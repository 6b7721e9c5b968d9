-- Context pipeline of Catamarca-RAE, one rule firing per core cycle

const
  STREAMS: 3;
  BANKS: 2;
  FWD_DEPTH: 2;
  COUNT_MODULUS: 4;
  HOLD_LIMIT: 2;

type
  Stream: 0..STREAMS-1;
  Bank: 0..BANKS-1;
  Context: 0..COUNT_MODULUS-1;
  WindowIndex: 0..FWD_DEPTH-1;
  WindowCount: 0..FWD_DEPTH;
  Kind: enum { Pdu, StreamWrite };
  Offer: enum { NoOffer, OfferPdu, OfferStreamWrite };

  Slot: record
    valid: boolean;
    kind: Kind;
    sid: Stream;
  end;

  -- C2 and B3 carry the context found for the slot
  CarriedSlot: record
    valid: boolean;
    kind: Kind;
    sid: Stream;
    found: boolean;
    context: Context;
  end;

  Result: record
    valid: boolean;
    sid: Stream;
    context: Context;
  end;

  Entry: record
    sid: Stream;
    context: Context;
  end;

var
  in_ready: boolean;
  i0: Slot;
  skid: Slot;
  c1: Slot;
  c2: CarriedSlot;
  b3: CarriedSlot;
  b3_out: Result;

  -- window in age order, entry 0 oldest
  window: array [WindowIndex] of Entry;
  window_count: WindowCount;

  ram: array [Stream] of Context;

  -- ghost state
  truth: array [Stream] of Context;
  hold_run: 0..HOLD_LIMIT;

function bank_of(sid: Stream): Bank;
begin
  return sid % BANKS;
end;

function window_find(sid: Stream): WindowCount;
begin
  for i: WindowIndex do
    if i < window_count then
      if window[i].sid = sid then
        return i;
      end;
    end;
  end;
  return FWD_DEPTH;
end;

function window_find_bank(bank: Bank): WindowCount;
begin
  for i: WindowIndex do
    if i < window_count then
      if bank_of(window[i].sid) = bank then
        return i;
      end;
    end;
  end;
  return FWD_DEPTH;
end;

procedure window_remove(index: WindowIndex);
begin
  for i: WindowIndex do
    if i >= index & i + 1 < window_count then
      window[i] := window[i + 1];
    end;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure clear_slot(var slot: Slot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_carried(var slot: CarriedSlot);
begin
  undefine slot;
  slot.valid := false;
end;

function update(kind: Kind; context: Context): Context;
begin
  if kind = Pdu then
    return (context + 1) % COUNT_MODULUS;
  end;
  return 0;
end;

startstate
begin
  in_ready := true;
  clear_slot(i0);
  clear_slot(skid);
  clear_slot(c1);
  clear_carried(c2);
  clear_carried(b3);
  undefine b3_out;
  b3_out.valid := false;
  undefine window;
  window_count := 0;
  for s: Stream do
    ram[s] := 0;
    truth[s] := 0;
  end;
  hold_run := 0;
end;

ruleset offer: Offer; offer_sid: Stream do
rule "cycle"
  (offer = NoOffer & offer_sid = 0) | (offer != NoOffer & in_ready)
==>
var
  hit: WindowCount;
  in_flight: boolean;
  reading: boolean;
  read_bank: Bank;
  yield: boolean;
  context: Context;
  write_bank: Bank;
  written: WindowCount;
  ram_busy: array [Bank] of boolean;
  drained: WindowCount;
  incoming: Slot;
  next_c2: CarriedSlot;
  next_b3: CarriedSlot;
  next_out: Result;
begin
  -- C1 window compare and read
  reading := false;
  undefine hit;
  undefine read_bank;
  if c1.valid then
    hit := window_find(c1.sid);
    in_flight := (c2.valid & c2.sid = c1.sid) | (b3.valid & b3.sid = c1.sid);
    reading := hit = FWD_DEPTH & !in_flight;
    read_bank := bank_of(c1.sid);
  end;

  -- C1 capture
  clear_carried(next_c2);
  if c1.valid then
    next_c2.valid := true;
    next_c2.kind := c1.kind;
    next_c2.sid := c1.sid;
    next_c2.found := false;
    if hit < FWD_DEPTH then
      next_c2.found := true;
      next_c2.context := window[hit].context;
    elsif reading then
      next_c2.found := true;
      next_c2.context := ram[c1.sid];
    end;
  end;
  -- B3 context update
  yield := false;
  for b: Bank do
    ram_busy[b] := reading & read_bank = b;
  end;
  clear_carried(next_b3);
  undefine next_out;
  next_out.valid := false;
  if b3.valid then
    if b3_out.valid & b3_out.sid = b3.sid then
      context := b3_out.context;
    else
      assert b3.found "B3 has no context";
      context := b3.context;
    end;
    assert context = truth[b3.sid] "stale context";
    context := update(b3.kind, context);
    truth[b3.sid] := context;
    next_out.valid := true;
    next_out.sid := b3.sid;
    next_out.context := context;

    -- write back
    write_bank := bank_of(b3.sid);
    if reading & read_bank = write_bank & window_count = FWD_DEPTH then
      yield := true;
      reading := false;
      ram_busy[write_bank] := false;
    end;
    written := window_find(b3.sid);
    if reading & read_bank = write_bank then
      if written < FWD_DEPTH then
        window[written].context := context;
      else
        window[window_count].sid := b3.sid;
        window[window_count].context := context;
        window_count := window_count + 1;
      end;
    else
      assert !ram_busy[write_bank] "two accesses to one bank";
      ram[b3.sid] := context;
      ram_busy[write_bank] := true;
      if written < FWD_DEPTH then
        window_remove(written);
      end;
    end;
  end;

  -- drain into idle banks
  for b: Bank do
    if !ram_busy[b] then
      drained := window_find_bank(b);
      if drained < FWD_DEPTH then
        ram[window[drained].sid] := window[drained].context;
        window_remove(drained);
      end;
    end;
  end;

  -- C2 select
  if c2.valid then
    next_b3 := c2;
    if b3_out.valid & b3_out.sid = c2.sid then
      next_b3.found := true;
      next_b3.context := b3_out.context;
    end;
  end;

  -- advance
  incoming.valid := offer != NoOffer;
  if offer = NoOffer then
    clear_slot(incoming);
  else
    incoming.kind := (offer = OfferPdu ? Pdu : StreamWrite);
    incoming.sid := offer_sid;
  end;
  if yield then
    clear_carried(next_c2);
    if incoming.valid then
      if i0.valid then
        assert !skid.valid "skid buffer overrun";
        skid := incoming;
      else
        i0 := incoming;
      end;
    end;
    assert hold_run < HOLD_LIMIT "C1 held too long";
    hold_run := hold_run + 1;
  else
    c1 := i0;
    if skid.valid then
      i0 := skid;
      clear_slot(skid);
    else
      i0 := incoming;
    end;
    hold_run := 0;
  end;
  c2 := next_c2;
  b3 := next_b3;
  b3_out := next_out;
  in_ready := !skid.valid;
end;
end;

invariant "latest context stored"
  forall s: Stream do
    (window_find(s) < FWD_DEPTH ? window[window_find(s)].context : ram[s]) = truth[s]
  end;

liveness "pipeline drains"
  !i0.valid & !c1.valid & !c2.valid & !b3.valid & window_count = 0;
