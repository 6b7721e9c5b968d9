-- Record framing of one Catamarca-RAE stream, as messages from I0 to B3

-- lengths count units of a quarter of the record limit
const
  LIMIT: 4;
  MAX_PLEN: 6;
  MAX_BEAT: 2;
  CHANNEL_DEPTH: 2;
  MAX_FLUSH_REQUESTS: 2;

type
  Units: 0..LIMIT;
  Length: 1..MAX_PLEN;
  Taken: 0..MAX_PLEN;
  BeatUnits: 1..MAX_BEAT;
  ChannelIndex: 0..CHANNEL_DEPTH-1;
  ChannelCount: 0..CHANNEL_DEPTH;

  RecordState: enum { NoRecord, Open, InError };
  PduState: enum { Between, Forwarding, Dropping };
  MessageKind: enum { FirstBeat, NextBeat, IdleFlush, StreamWrite };

  Message: record
    kind: MessageKind;
    units: BeatUnits;
    last: boolean;
    plen: Length;
    header_ok: boolean;
    coalesce: boolean;
    clear_error: boolean;
  end;

var
  -- I0 side
  source_in_pdu: boolean;
  flush_requests: 0..MAX_FLUSH_REQUESTS;
  age_marked: boolean;
  open_bit: boolean;

  channel: array [ChannelIndex] of Message;
  channel_count: ChannelCount;

  -- B3 side
  record_state: RecordState;
  count: Units;
  coalesce: boolean;
  pdu: PduState;
  plen: Length;
  taken: Taken;

  -- egress and DMA observer
  egress_open: boolean;
  egress_count: Units;
  pdu_forwarded: Taken;

procedure send(message: Message);
begin
  assert channel_count < CHANNEL_DEPTH "channel overrun";
  channel[channel_count] := message;
  channel_count := channel_count + 1;
end;

procedure receive(var message: Message);
begin
  message := channel[0];
  for i: ChannelIndex do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

procedure send_descriptor(length: Units; error_flag: boolean);
begin
  if length = 0 then
    assert error_flag "empty descriptor without error flag";
    assert !egress_open "empty descriptor for an open record";
  else
    assert egress_open "descriptor for a record never opened";
    assert egress_count = length "descriptor length differs from egress";
    egress_open := false;
    undefine egress_count;
  end;
end;

procedure close_record(error_flag: boolean);
begin
  assert record_state = Open "close without open record";
  send_descriptor(count, error_flag);
  record_state := NoRecord;
  undefine count;
end;

procedure place_units(units: BeatUnits);
begin
  for unit := 1 to units do
    if record_state = NoRecord then
      record_state := Open;
      count := 0;
      assert !egress_open "record opened twice";
      egress_open := true;
      egress_count := 0;
    end;
    count := count + 1;
    taken := taken + 1;
    assert egress_open "byte outside a record";
    egress_count := egress_count + 1;
    pdu_forwarded := pdu_forwarded + 1;

    -- rule 3
    if count = LIMIT & taken < plen then
      close_record(false);
    end;
  end;
end;

-- a beat that ends short or late against PLEN
function length_error(units: BeatUnits; last: boolean): boolean;
begin
  return (last & taken + units < plen) | taken + units > plen | (!last & taken + units = plen);
end;

procedure framing_error();
begin
  if record_state = Open then
    close_record(true);
  else
    send_descriptor(0, true);
  end;
  record_state := InError;
end;

procedure end_beat(last: boolean);
begin
  if last then
    pdu := Between;
    undefine plen;
    undefine taken;
    undefine pdu_forwarded;
  end;
end;

procedure end_pdu();
begin
  assert pdu_forwarded = plen "PDU bytes lost or repeated";

  -- rule 4
  if record_state = Open & !coalesce then
    close_record(false);
  end;
  end_beat(true);
end;

procedure drop_from(last: boolean);
begin
  pdu := Dropping;
  undefine plen;
  undefine taken;
  undefine pdu_forwarded;
  end_beat(last);
end;

startstate
begin
  source_in_pdu := false;
  flush_requests := 0;
  age_marked := false;
  open_bit := false;
  undefine channel;
  channel_count := 0;
  record_state := NoRecord;
  undefine count;
  coalesce := false;
  pdu := Between;
  undefine plen;
  undefine taken;
  egress_open := false;
  undefine egress_count;
  undefine pdu_forwarded;
end;

-- TCP engine and I0

ruleset plen_offered: Length; units: BeatUnits; last: boolean; header_ok: boolean do
rule "first beat"
  !source_in_pdu & channel_count < CHANNEL_DEPTH
==>
var
  message: Message;
begin
  undefine message;
  message.kind := FirstBeat;
  message.units := units;
  message.last := last;
  message.plen := plen_offered;
  message.header_ok := header_ok;
  send(message);
  source_in_pdu := !last;
end;
end;

ruleset units: BeatUnits; last: boolean do
rule "next beat"
  source_in_pdu & channel_count < CHANNEL_DEPTH
==>
var
  message: Message;
begin
  undefine message;
  message.kind := NextBeat;
  message.units := units;
  message.last := last;
  send(message);
  source_in_pdu := !last;
end;
end;

rule "age sweep queues a flush"
  open_bit & !age_marked & flush_requests < MAX_FLUSH_REQUESTS
==>
begin
  flush_requests := flush_requests + 1;
  age_marked := true;
end;

rule "flush slot"
  !source_in_pdu & flush_requests > 0 & channel_count < CHANNEL_DEPTH
==>
var
  message: Message;
begin
  undefine message;
  message.kind := IdleFlush;
  send(message);
  flush_requests := flush_requests - 1;
end;

ruleset coalesce_value: boolean; clear_error: boolean do
rule "stream write slot"
  !source_in_pdu & channel_count < CHANNEL_DEPTH
==>
var
  message: Message;
begin
  undefine message;
  message.kind := StreamWrite;
  message.coalesce := coalesce_value;
  message.clear_error := clear_error;
  send(message);
end;
end;

-- B3

rule "B3 handles a message"
  channel_count > 0
==>
var
  message: Message;
begin
  receive(message);
  switch message.kind
  case FirstBeat:
    assert pdu = Between "first beat inside a PDU";
    if record_state = InError then
      drop_from(message.last);
    elsif !message.header_ok then
      framing_error();
      drop_from(message.last);
    else
      plen := message.plen;
      taken := 0;
      pdu_forwarded := 0;
      if length_error(message.units, message.last) then
        framing_error();
        drop_from(message.last);
      else
        -- rule 2
        if record_state = Open & count + plen > LIMIT then
          close_record(false);
        end;
        place_units(message.units);
        pdu := Forwarding;
        if message.last then
          end_pdu();
        end;
      end;
    end;

  case NextBeat:
    assert pdu != Between "beat with no PDU in progress";
    if pdu = Dropping then
      end_beat(message.last);
    elsif length_error(message.units, message.last) then
      framing_error();
      drop_from(message.last);
    else
      place_units(message.units);
      if message.last then
        end_pdu();
      end;
    end;

  case IdleFlush:
    assert pdu = Between "flush inside a PDU";
    if record_state = Open then
      close_record(false);
    end;

  case StreamWrite:
    assert pdu = Between "stream write inside a PDU";
    if record_state = Open then
      close_record(false);
    end;
    coalesce := message.coalesce;
    if message.clear_error & record_state = InError then
      record_state := NoRecord;
    end;
  end;

  -- age cleared, open bit recorded
  age_marked := false;
  open_bit := record_state = Open;
end;

invariant "record within the limit"
  egress_open -> egress_count <= LIMIT;

-- rule 3 closes a full record inside a PDU at once, so only a PDU that ends at the limit leaves it open
invariant "full record open only between PDUs"
  record_state = Open -> (count < LIMIT | pdu = Between);

liveness "every record closes and the error state clears"
  channel_count = 0 & !source_in_pdu & flush_requests = 0 & record_state = NoRecord & !egress_open;
