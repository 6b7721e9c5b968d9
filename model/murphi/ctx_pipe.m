-- Context pipeline of Catamarca-RAE, one rule firing per core cycle

const
  STREAMS: 5;
  BANKS: 2;
  FWD_DEPTH: 2;
  HOLD_LIMIT: 3;

type
  Stream: 0..STREAMS-1;
  Bank: 0..BANKS-1;
  WindowIndex: 0..FWD_DEPTH-1;
  WindowCount: 0..FWD_DEPTH;
  Offer: enum { NoBeat, OneBeatPdu, FirstOfTwo, LastOfTwo };

  -- a first beat reads the context and a last beat writes it back
  Beat: record
    valid: boolean;
    sid: Stream;
    first: boolean;
    last: boolean;
  end;

  -- current marks a copy that holds the stream's newest context
  Stage: record
    beat: Beat;
    current: boolean;
  end;

  Result: record
    valid: boolean;
    sid: Stream;
  end;

  Entry: record
    sid: Stream;
    current: boolean;
  end;

var
  source_in_pdu: boolean;
  source_sid: Stream;

  in_ready: boolean;
  i0: Beat;
  skid: Beat;
  c1: Beat;
  c2: Stage;
  b3: Stage;
  b3_out: Result;

  -- window entries packed from entry 0
  window: array [WindowIndex] of Entry;
  window_count: WindowCount;

  bank_current: array [Stream] of boolean;
  hold_run: 0..HOLD_LIMIT;

-- streams 0 to 3 share bank 0, stream 4 has bank 1
function bank_of(sid: Stream): Bank;
begin
  if sid < STREAMS - 1 then
    return 0;
  end;
  return 1;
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

-- entry number pick of the bank, or its last entry
function window_find_bank(bank: Bank; pick: WindowIndex): WindowCount;
var
  found: WindowCount;
  seen: WindowCount;
begin
  found := FWD_DEPTH;
  seen := 0;
  for i: WindowIndex do
    if i < window_count then
      if bank_of(window[i].sid) = bank then
        if seen <= pick then
          found := i;
        end;
        seen := seen + 1;
      end;
    end;
  end;
  return found;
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

procedure clear_beat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.beat.valid := false;
end;

-- the stream's newest copy is pending in the B3 output register, the window or the bank
function stored_current(sid: Stream): boolean;
begin
  if b3_out.valid & b3_out.sid = sid then
    return true;
  end;
  if window_find(sid) < FWD_DEPTH then
    return window[window_find(sid)].current;
  end;
  return bank_current[sid];
end;

startstate
begin
  source_in_pdu := false;
  undefine source_sid;
  in_ready := true;
  clear_beat(i0);
  clear_beat(skid);
  clear_beat(c1);
  clear_stage(c2);
  clear_stage(b3);
  undefine b3_out;
  b3_out.valid := false;
  undefine window;
  window_count := 0;
  for s: Stream do
    bank_current[s] := true;
  end;
  hold_run := 0;
end;

-- drain_pick lets any entry of a bank drain first
ruleset offer: Offer; offer_sid: Stream; drain_pick: WindowIndex do
rule "cycle"
  (offer = NoBeat & offer_sid = 0) |
  (in_ready & !source_in_pdu & (offer = OneBeatPdu | offer = FirstOfTwo)) |
  (in_ready & source_in_pdu & offer = LastOfTwo & offer_sid = source_sid)
==>
var
  hit: WindowCount;
  out_hit: boolean;
  reading: boolean;
  read_bank: Bank;
  hold: boolean;
  live_hit: boolean;
  write_current: boolean;
  write_bank: Bank;
  written: WindowCount;
  bank_busy: array [Bank] of boolean;
  drained: WindowCount;
  incoming: Beat;
  next_c2: Stage;
  next_b3: Stage;
  next_out: Result;
begin
  -- C1 window compare and read
  reading := false;
  hold := false;
  undefine read_bank;
  clear_stage(next_c2);
  if c1.valid then
    next_c2.beat := c1;
    if c1.first then
      hit := window_find(c1.sid);
      out_hit := b3_out.valid & b3_out.sid = c1.sid;
      reading := hit = FWD_DEPTH & !out_hit;
      read_bank := bank_of(c1.sid);
      if reading & b3_out.valid & window_count = FWD_DEPTH then
        hold := bank_of(b3_out.sid) = read_bank;
      end;
      reading := reading & !hold;
      if out_hit then
        next_c2.current := true;
      elsif hit < FWD_DEPTH then
        next_c2.current := window[hit].current;
      else
        next_c2.current := bank_current[c1.sid];
      end;
    end;
  end;

  -- C2 select: B3 result, B3 output register, then what C1 found
  clear_stage(next_b3);
  live_hit := false;
  if c2.beat.valid then
    next_b3 := c2;
    if c2.beat.first then
      live_hit := b3.beat.valid & b3.beat.last & b3.beat.sid = c2.beat.sid;
      if b3_out.valid & b3_out.sid = c2.beat.sid then
        next_b3.current := true;
      end;
    end;
  end;

  -- B3 update on a PDU's last beat, every other copy becomes stale
  undefine next_out;
  next_out.valid := false;
  write_current := true;
  if b3.beat.valid then
    if b3.beat.first then
      assert b3.current "stale context";
    end;
    if b3.beat.last then
      next_out.valid := true;
      next_out.sid := b3.beat.sid;
      bank_current[b3.beat.sid] := false;
      written := window_find(b3.beat.sid);
      if written < FWD_DEPTH then
        window[written].current := false;
      end;
      if next_c2.beat.valid & next_c2.beat.first & next_c2.beat.sid = b3.beat.sid then
        next_c2.current := false;
      end;
      if next_b3.beat.valid & next_b3.beat.first & next_b3.beat.sid = b3.beat.sid then
        next_b3.current := live_hit;
      end;
      write_current := !(b3_out.valid & b3_out.sid = b3.beat.sid);
    end;
  end;

  -- write back from the B3 output register
  for b: Bank do
    bank_busy[b] := reading & read_bank = b;
  end;
  if b3_out.valid then
    write_bank := bank_of(b3_out.sid);
    written := window_find(b3_out.sid);
    if reading & read_bank = write_bank then
      if written < FWD_DEPTH then
        window[written].current := write_current;
      else
        assert window_count < FWD_DEPTH "window overrun";
        window[window_count].sid := b3_out.sid;
        window[window_count].current := write_current;
        window_count := window_count + 1;
      end;
    else
      bank_current[b3_out.sid] := write_current;
      bank_busy[write_bank] := true;
      if written < FWD_DEPTH then
        window_remove(written);
      end;
    end;
  end;

  -- drain into idle banks
  for b: Bank do
    if !bank_busy[b] then
      drained := window_find_bank(b, drain_pick);
      if drained < FWD_DEPTH then
        bank_current[window[drained].sid] := window[drained].current;
        window_remove(drained);
      end;
    end;
  end;

  -- advance
  clear_beat(incoming);
  if offer != NoBeat then
    incoming.valid := true;
    incoming.sid := offer_sid;
    incoming.first := offer != LastOfTwo;
    incoming.last := offer != FirstOfTwo;
    source_in_pdu := offer = FirstOfTwo;
    if source_in_pdu then
      source_sid := offer_sid;
    else
      undefine source_sid;
    end;
  end;
  if hold then
    clear_stage(next_c2);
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
      clear_beat(skid);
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

invariant "newest context kept"
  forall s: Stream do
    stored_current(s)
  end;

liveness "pipeline drains"
  !source_in_pdu & !i0.valid & !c1.valid & !c2.beat.valid & !b3.beat.valid & !b3_out.valid & window_count = 0;
