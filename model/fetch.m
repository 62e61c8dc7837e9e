-- SIZES
const
  IDS: 2;                     -- AXI IDs in use
  BEATS: 2;                   -- beats a burst
  SEQS: 4;                    -- burst numbers, modulo
  WRITE_DEPTH: 2;             -- reorder-buffer write buffer
  PACE: 2;                    -- in-order beats waiting that hold rready low

type
  id_t: scalarset(IDS);
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  seq_t: 0..SEQS-1;
  depth_t: 0..WRITE_DEPTH;
  entry_t: 0..WRITE_DEPTH-1;
  waiting_t: 0..IDS*BEATS;

  beat_data: record
    seq: seq_t;
    beat: beat_t;
    failed: boolean;
  end;

  rob_slot: record
    full: boolean;
    data: beat_data;
  end;

  buffered_beat: record
    id: id_t;
    beat: beat_t;
    data: beat_data;
  end;

-- STATE
var
  -- fetch unit
  issue_seq: seq_t;
  id_open: array [id_t] of boolean;        -- owned until its last beat drains
  id_seq: array [id_t] of seq_t;
  id_received: array [id_t] of count_t;
  burst_id: array [seq_t] of id_t;
  burst_last: array [seq_t] of boolean;    -- burst ends its draw

  -- AR channel
  ar_valid: boolean;
  ar_id: id_t;
  ar_seq: seq_t;

  -- interconnect
  slave_open: array [id_t] of boolean;
  slave_seq: array [id_t] of seq_t;
  slave_sent: array [id_t] of count_t;

  -- R channel
  r_valid: boolean;
  r_id: id_t;
  r_data: beat_data;
  r_last: boolean;

  -- reorder buffer
  rob: array [id_t] of array [beat_t] of rob_slot;
  write_buffer: array [entry_t] of buffered_beat;
  write_count: depth_t;

  -- in-order drain to the decoder
  drain_seq: seq_t;
  drain_beat: beat_t;
  draw_failed: boolean;

  -- checker
  sent_error: array [seq_t] of array [beat_t] of boolean;
  expect_failed: boolean;
  reset_taken: boolean;

-- HELPERS
function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function waiting_in_order(): waiting_t;
var
  n: waiting_t;
  s: seq_t;
  b: beat_t;
  more: boolean;
begin
  n := 0;
  s := drain_seq;
  b := drain_beat;
  more := true;
  while more do
    if s = issue_seq then
      more := false;
    elsif !rob[burst_id[s]][b].full then
      more := false;
    else
      n := n + 1;
      if b = BEATS - 1 then
        b := 0;
        s := next_seq(s);
      else
        b := b + 1;
      end;
      if n = IDS * BEATS then
        more := false;
      end;
    end;
  end;
  return n;
end;

function r_ready(): boolean;
begin
  return write_count < WRITE_DEPTH & waiting_in_order() < PACE;
end;

procedure write_slot(id: id_t; beat: beat_t; data: beat_data);
begin
  if rob[id][beat].full then
    error "beat written into a slot that still holds one";
  end;
  rob[id][beat].full := true;
  rob[id][beat].data := data;
end;

procedure clear_all();
begin
  issue_seq := 0;
  drain_seq := 0;
  drain_beat := 0;
  draw_failed := false;
  expect_failed := false;
  ar_valid := false;
  undefine ar_id;
  undefine ar_seq;
  r_valid := false;
  undefine r_id;
  undefine r_data;
  undefine r_last;
  write_count := 0;
  undefine write_buffer;
  undefine burst_id;
  undefine burst_last;
  undefine sent_error;
  for i: id_t do
    id_open[i] := false;
    undefine id_seq[i];
    undefine id_received[i];
    slave_open[i] := false;
    undefine slave_seq[i];
    undefine slave_sent[i];
    for b: beat_t do
      rob[i][b].full := false;
      undefine rob[i][b].data;
    end;
  end;
end;

startstate "reset"
begin
  clear_all();
  reset_taken := false;
end;

-- FETCH: REQUEST A BURST ON A FREE ID
ruleset id: id_t; last: boolean do
  rule "issue"
    !ar_valid & !id_open[id]
  ==>
  begin
    ar_valid := true;
    ar_id := id;
    ar_seq := issue_seq;
    id_open[id] := true;
    id_seq[id] := issue_seq;
    id_received[id] := 0;
    burst_id[issue_seq] := id;
    burst_last[issue_seq] := last;
    issue_seq := next_seq(issue_seq);
  end;
end;

-- INTERCONNECT: ACCEPT AR
rule "ar handshake"
  ar_valid
==>
begin
  if slave_open[ar_id] then
    error "AR on an ID whose burst is still open";
  end;
  slave_open[ar_id] := true;
  slave_seq[ar_id] := ar_seq;
  slave_sent[ar_id] := 0;
  ar_valid := false;
  undefine ar_id;
  undefine ar_seq;
end;

-- INTERCONNECT: RETURN A BEAT, ANY ID, IN ORDER WITHIN IT
ruleset id: id_t; failing: boolean do
  rule "r beat"
    !r_valid & slave_open[id]
  ==>
  begin
    r_valid := true;
    r_id := id;
    r_data.seq := slave_seq[id];
    r_data.beat := slave_sent[id];
    r_data.failed := failing;
    r_last := slave_sent[id] = BEATS - 1;
    sent_error[slave_seq[id]][slave_sent[id]] := failing;
    if slave_sent[id] = BEATS - 1 then
      slave_open[id] := false;
      undefine slave_seq[id];
      undefine slave_sent[id];
    else
      slave_sent[id] := slave_sent[id] + 1;
    end;
  end;
end;

-- FETCH: CAPTURE R, DIRECT OR THROUGH THE WRITE BUFFER
ruleset collision: boolean do
  rule "r handshake"
    r_valid & r_ready()
  ==>
  var
    beat: beat_t;
  begin
    if !id_open[r_id] then
      error "R beat on an ID with no open burst";
    end;
    if id_received[r_id] = BEATS then
      error "R beat after the burst's last";
    end;
    beat := id_received[r_id];
    if r_last != (beat = BEATS - 1) then
      error "rlast out of place";
    end;
    id_received[r_id] := id_received[r_id] + 1;

    -- a beat never passes one held in the write buffer
    if collision | write_count > 0 then
      write_buffer[write_count].id := r_id;
      write_buffer[write_count].beat := beat;
      write_buffer[write_count].data := r_data;
      write_count := write_count + 1;
    else
      write_slot(r_id, beat, r_data);
    end;

    r_valid := false;
    undefine r_id;
    undefine r_data;
    undefine r_last;
  end;
end;

rule "write buffer to bank"
  write_count > 0
==>
begin
  write_slot(write_buffer[0].id, write_buffer[0].beat, write_buffer[0].data);
  for e: entry_t do
    if e < write_count - 1 then
      write_buffer[e] := write_buffer[e + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_buffer[write_count];
end;

-- DECODER: TAKE THE NEXT BEAT IN ADDRESS ORDER
rule "drain"
  drain_seq != issue_seq & rob[burst_id[drain_seq]][drain_beat].full
==>
var
  id: id_t;
  data: beat_data;
  marked: boolean;
begin
  id := burst_id[drain_seq];
  data := rob[id][drain_beat].data;
  if data.seq != drain_seq | data.beat != drain_beat then
    error "drain out of address order";
  end;
  if data.failed != sent_error[drain_seq][drain_beat] then
    error "response lost or moved to another beat";
  end;

  -- marking: from the failing beat on, in address order
  marked := draw_failed | data.failed;
  expect_failed := expect_failed | sent_error[drain_seq][drain_beat];
  if marked != expect_failed then
    error "beat marked wrongly after an error response";
  end;
  draw_failed := marked;

  rob[id][drain_beat].full := false;
  undefine rob[id][drain_beat].data;
  undefine sent_error[drain_seq][drain_beat];

  if drain_beat = BEATS - 1 then
    id_open[id] := false;
    undefine id_seq[id];
    undefine id_received[id];
    if burst_last[drain_seq] then
      draw_failed := false;
      expect_failed := false;
    end;
    undefine burst_id[drain_seq];
    undefine burst_last[drain_seq];
    drain_seq := next_seq(drain_seq);
    drain_beat := 0;
  else
    drain_beat := drain_beat + 1;
  end;
end;

-- GCLK RESET, INTERCONNECT INCLUDED
-- Taken once, so that deadlock and liveness are judged on the states after
-- it without reset as a way out.
rule "gclk reset"
  !reset_taken
==>
begin
  clear_all();
  reset_taken := true;
end;

-- OWNERSHIP
invariant "interconnect and fetch agree on each open ID"
  forall i: id_t do
    slave_open[i] -> (id_open[i] & slave_seq[i] = id_seq[i])
  end;

invariant "a slot holds a beat of the burst that owns its ID"
  forall i: id_t do
    forall b: beat_t do
      rob[i][b].full ->
        (id_open[i] & rob[i][b].data.seq = id_seq[i] & rob[i][b].data.beat = b
         & b < id_received[i])
    end
  end;

invariant "each outstanding burst owns its own ID"
  forall i: id_t do
    id_open[i] -> burst_id[id_seq[i]] = i
  end;

-- COLLISIONS REACHED
cover "two IDs open with beats interleaved"
  forall i: id_t do id_open[i] & id_received[i] = 1 end;

cover "later burst complete before the earlier one starts"
  exists i: id_t do
    id_open[i] & id_seq[i] != drain_seq & id_received[i] = BEATS
    & id_received[burst_id[drain_seq]] = 0
  end;

cover "rready held low by in-order beats"
  r_valid & write_count < WRITE_DEPTH & waiting_in_order() >= PACE;

cover "write buffer full"
  write_count = WRITE_DEPTH;

cover "error response on a later burst before the earlier drains"
  exists i: id_t do
    id_open[i] & id_seq[i] != drain_seq & id_received[i] > 0
    & sent_error[id_seq[i]][0]
  end;

-- DEADLOCK
liveness "every open burst drains"
  forall i: id_t do !id_open[i] end;
