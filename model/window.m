-- SIZES
const
  WINDOW: 8;                  -- slots
  HALF: 2;                    -- slots a dispatch beat
  BATCH: 2;                   -- lanes a batch
  RESERVE: 2;                 -- slots held for a batch
  RESERVE_LAST: 4;            -- slots held for a batch with a draw's last index
  -- Three stages is the fewest at which records of batches in flight can
  -- land unpaired, one to a word, which the record limit has to allow for.
  DEPTH: 3;                   -- stages from accept to the slot stage
  QUEUE: 2;                   -- slot-reference queue entries
  WORDS: 3;                   -- descriptor RAM words, two records each
  LIMIT: 3;                   -- batches allocated and unreleased, in flight included
  TAGS: 4;                    -- batch numbers, modulo

  ROWS: WINDOW / HALF;

type
  slot_t: 0..2*WINDOW-1;      -- with wrap bit
  used_t: 0..2*WINDOW;
  unique_t: 0..BATCH;
  take_t: 0..RESERVE_LAST;
  row_t: 0..ROWS-1;
  row_pointer_t: 0..2*ROWS-1;
  stage_t: 0..DEPTH-1;
  queue_t: 0..QUEUE;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  offer_t: 0..2*(BATCH+1);    -- 0 for no batch

  batch: record
    unique: unique_t;
    last: boolean;
    draw: boolean;
  end;

  stage: record
    valid: boolean;
    b: batch;
  end;

  release_record: record
    count: take_t;
    tag: tag_t;               -- checker only
  end;

  ram_half: record
    full: boolean;
    live: boolean;            -- checker only: written and not yet released
    r: release_record;
  end;

  read_half: record
    full: boolean;
    r: release_record;
  end;

  half_row: record
    draw: boolean;
    last: boolean;
    empty: boolean;           -- no slot allocated yet
  end;

-- STATE
var
  -- window
  head: slot_t;
  tail: slot_t;
  pipe: array [stage_t] of stage;
  source_draw: boolean;

  -- descriptor RAM
  ram: array [word_t] of array [half_t] of ram_half;
  write_word: word_t;
  holding_valid: boolean;
  holding: release_record;

  -- release path
  read_word: word_t;
  read_half_index: half_t;
  read_valid: boolean;        -- read register holds read_word
  read_data: array [half_t] of read_half;
  pending: count_t;           -- always-on pending-release counter

  -- outputs
  queue_count: queue_t;
  accepted: count_t;          -- accepted on pa_* and not yet released
  rows: array [row_t] of half_row;
  dispatch: row_pointer_t;

  -- checker
  alloc_tag: tag_t;
  release_tag: tag_t;
  vd_draw: boolean;
  vd_closed: boolean;

-- HELPERS
function distance(a: slot_t; b: slot_t): used_t;
begin
  return (a - b + 2*WINDOW) % (2*WINDOW);
end;

function row_start(): slot_t;
begin
  return (dispatch * HALF) % (2*WINDOW);
end;

function reservation(b: batch): take_t;
begin
  if b.last then
    return RESERVE_LAST;
  else
    return RESERVE;
  end;
end;

function in_flight(): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserved(): 0..DEPTH*RESERVE_LAST;
var
  n: 0..DEPTH*RESERVE_LAST;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid then
      n := n + reservation(pipe[s].b);
    end;
  end;
  return n;
end;

function unreleased(): count_t;
begin
  return (alloc_tag - release_tag + TAGS) % TAGS;
end;

function live_slots(): 0..2*WORDS*RESERVE_LAST+RESERVE_LAST;
var
  n: 0..2*WORDS*RESERVE_LAST+RESERVE_LAST;
begin
  n := 0;
  for w: word_t do
    for h: half_t do
      if ram[w][h].live then
        n := n + ram[w][h].r.count;
      end;
    end;
  end;
  if holding_valid then
    n := n + holding.count;
  end;
  return n;
end;

-- ACCEPT RULE
function can_accept(b: batch): boolean;
begin
  return distance(head, tail) + reserved() + reservation(b) <= WINDOW
       & distance(head, row_start()) + reserved() + reservation(b) <= WINDOW
       & unreleased() + in_flight() + 1 <= LIMIT
       & queue_count + in_flight() + 1 <= QUEUE;
end;

procedure write_word_now(second_valid: boolean; var second: release_record);
begin
  for h: half_t do
    if ram[write_word][h].live then
      error "release record overwritten before its release";
    end;
  end;
  ram[write_word][0].full := true;
  ram[write_word][0].live := true;
  ram[write_word][0].r := holding;
  ram[write_word][1].full := second_valid;
  ram[write_word][1].live := second_valid;
  if second_valid then
    ram[write_word][1].r := second;
  else
    undefine ram[write_word][1].r;
  end;
  write_word := (write_word + 1) % WORDS;
  holding_valid := false;
  undefine holding;
end;

procedure clear_read();
begin
  read_valid := false;
  undefine read_data;
end;

-- CANONICAL FORM
-- Nothing depends on absolute positions, so each state is stored shifted:
-- slots by the oldest undispatched half row, RAM words by the read pointer,
-- batch numbers by the next release and draw parity by the source's draw.
-- Released records are dead data and are cleared.
procedure normalize();
var
  slot_shift: slot_t;
  row_shift: row_t;
  word_shift: word_t;
  tag_shift: tag_t;
  old_rows: array [row_t] of half_row;
  old_ram: array [word_t] of array [half_t] of ram_half;
begin
  slot_shift := row_start();
  row_shift := dispatch % ROWS;
  head := (head - slot_shift + 2*WINDOW) % (2*WINDOW);
  tail := (tail - slot_shift + 2*WINDOW) % (2*WINDOW);
  dispatch := 0;
  old_rows := rows;
  for r: row_t do
    rows[r] := old_rows[(r + row_shift) % ROWS];
  end;

  for w: word_t do
    if !ram[w][0].live & !ram[w][1].live then
      for h: half_t do
        ram[w][h].full := false;
        undefine ram[w][h].r;
      end;
    end;
  end;
  word_shift := read_word;
  old_ram := ram;
  for w: word_t do
    ram[w] := old_ram[(w + word_shift) % WORDS];
  end;
  write_word := (write_word - word_shift + WORDS) % WORDS;
  read_word := 0;

  tag_shift := release_tag;
  for w: word_t do
    for h: half_t do
      if ram[w][h].live then
        ram[w][h].r.tag := (ram[w][h].r.tag - tag_shift + TAGS) % TAGS;
      end;
    end;
  end;
  if holding_valid then
    holding.tag := (holding.tag - tag_shift + TAGS) % TAGS;
  end;
  if read_valid then
    for h: half_t do
      if !isundefined(read_data[h].r.tag) then
        read_data[h].r.tag := (read_data[h].r.tag - tag_shift + TAGS) % TAGS;
      end;
    end;
  end;
  alloc_tag := (alloc_tag - tag_shift + TAGS) % TAGS;
  release_tag := 0;

  if source_draw then
    source_draw := false;
    vd_draw := !vd_draw;
    for st: stage_t do
      if pipe[st].valid then
        pipe[st].b.draw := !pipe[st].b.draw;
      end;
    end;
    for r: row_t do
      if !isundefined(rows[r].draw) then
        rows[r].draw := !rows[r].draw;
      end;
    end;
  end;
end;

startstate "reset"
begin
  head := 0;
  tail := 0;
  for s: stage_t do
    pipe[s].valid := false;
    undefine pipe[s].b;
  end;
  source_draw := false;
  for w: word_t do
    for h: half_t do
      ram[w][h].full := false;
      ram[w][h].live := false;
      undefine ram[w][h].r;
    end;
  end;
  write_word := 0;
  holding_valid := false;
  undefine holding;
  read_word := 0;
  read_half_index := 0;
  clear_read();
  pending := 0;
  queue_count := 0;
  accepted := 0;
  undefine rows;
  dispatch := 0;
  alloc_tag := 0;
  release_tag := 0;
  vd_draw := true;
  vd_closed := true;
end;

-- ONE GCLK CYCLE
-- Every choice of the cycle's inputs is a rule: the batch offered to the
-- decoder (none, or its unique count and last flag), pa_ready, pa_release and
-- vd_ready. Each block reads the state from the start of the cycle.
ruleset offer: offer_t; pa_ready: boolean; pa_release: boolean; vd_ready: boolean do
  rule "cycle"
    true
  ==>
  var
    port_busy: boolean;
    entering: stage;
    new_head: used_t;
    take: take_t;
    slot: slot_t;
    row: row_t;
    r: release_record;
    created: release_record;
    have_record: boolean;
    oldest_row: slot_t;
    next_tail: slot_t;
    next_pending: count_t;
    next_accepted: count_t;
    next_queue: queue_t;
  begin
    next_tail := tail;
    next_pending := pending;
    next_accepted := accepted;
    next_queue := queue_count;
    port_busy := holding_valid;
    oldest_row := row_start();

    -- input batch
    entering.valid := false;
    undefine entering.b;
    if offer > 0 then
      entering.b.unique := (offer - 1) / 2;
      entering.b.last := (offer - 1) % 2 = 1;
      entering.b.draw := source_draw;
      if can_accept(entering.b) then
        entering.valid := true;
      else
        undefine entering.b;
      end;
    end;

    -- pa_release into the pending counter
    if pa_release & accepted > 0 then
      next_accepted := next_accepted - 1;
      next_pending := next_pending + 1;
    end;

    -- pa_* handshake
    if queue_count > 0 & pa_ready then
      next_queue := next_queue - 1;
      next_accepted := next_accepted + 1;
    end;

    -- release path: one release a cycle, the RAM port after its writes
    if pending > 0 then
      if read_valid then
        if !read_data[read_half_index].full then
          error "read pointer on an empty half";
        end;
        r := read_data[read_half_index].r;
        if r.tag != release_tag | !ram[read_word][read_half_index].live then
          error "release took another batch's record";
        end;
        ram[read_word][read_half_index].live := false;
        undefine ram[read_word][read_half_index].r;
        undefine read_data[read_half_index].r;
        next_tail := (tail + r.count) % (2*WINDOW);
        next_pending := next_pending - 1;
        release_tag := (release_tag + 1) % TAGS;
        if read_half_index = 0 & read_data[1].full then
          read_half_index := 1;
        else
          read_half_index := 0;
          read_word := (read_word + 1) % WORDS;
          clear_read();
        end;
      elsif holding_valid & read_word = write_word & read_half_index = 0 then
        error "release needs the record still in the holding register";
      elsif !port_busy then
        if !ram[read_word][read_half_index].live then
          error "release before its record is in the RAM";
        end;
        read_valid := true;
        for h: half_t do
          read_data[h].full := ram[read_word][h].full;
          if ram[read_word][h].full then
            read_data[h].r := ram[read_word][h].r;
          else
            undefine read_data[h].r;
          end;
        end;
      end;
    end;

    -- vd_* dispatch of the oldest completed half row
    if distance(head, oldest_row) >= HALF & vd_ready then
      row := dispatch % ROWS;
      if rows[row].draw != vd_draw then
        if !vd_closed then
          error "draw ended without a vd_last beat";
        end;
      elsif vd_closed then
        error "beat after the draw's vd_last beat";
      end;
      if rows[row].empty & !rows[row].last then
        error "empty dispatch beat without vd_last";
      end;
      vd_draw := rows[row].draw;
      vd_closed := rows[row].last;
      undefine rows[row];
      dispatch := (dispatch + 1) % (2*ROWS);
    end;

    -- slot stage
    have_record := false;
    if pipe[DEPTH-1].valid then
      alias b: pipe[DEPTH-1].b do
        new_head := head + b.unique;
        if b.last | b.unique = 0 then
          new_head := ((new_head + HALF - 1) / HALF) * HALF;
        end;
        if b.last & b.unique = 0 & head % HALF = 0 then
          new_head := head + HALF;
        end;
        take := new_head - head;
        if take > reservation(b) then
          error "batch takes more slots than it reserved";
        end;

        for k: 0..RESERVE_LAST-1 do
          if k < take then
            slot := (head + k) % (2*WINDOW);
            row := (slot / HALF) % ROWS;
            if slot % HALF = 0 then
              if distance(slot, oldest_row) >= WINDOW then
                error "half row written before it was dispatched";
              end;
              rows[row].draw := b.draw;
              rows[row].last := false;
              rows[row].empty := true;
            elsif rows[row].draw != b.draw then
              error "half row mixes draws";
            end;
            if k < b.unique then
              rows[row].empty := false;
            end;
          end;
        end;
        if b.last then
          rows[((new_head - 1) / HALF) % ROWS].last := true;
        end;

        head := new_head % (2*WINDOW);
        created.count := take;
        created.tag := alloc_tag;
        alloc_tag := (alloc_tag + 1) % TAGS;
        have_record := true;
        if next_queue = QUEUE then
          error "slot-reference queue overflow";
        end;
        next_queue := next_queue + 1;
      end;
    end;

    -- release record pairing
    if holding_valid then
      write_word_now(have_record, created);
    elsif have_record then
      holding_valid := true;
      holding := created;
    end;

    -- pipeline advance
    for s: stage_t do
      if s > 0 then
        pipe[DEPTH - s] := pipe[DEPTH - s - 1];
      end;
    end;
    pipe[0] := entering;
    if entering.valid & entering.b.last then
      source_draw := !source_draw;
    end;

    tail := next_tail;
    pending := next_pending;
    accepted := next_accepted;
    queue_count := next_queue;
    normalize();
  end;
end;

-- WINDOW
invariant "head - tail within the window"
  distance(head, tail) <= WINDOW;

invariant "window holds exactly the unreleased records' slots"
  distance(head, tail) = live_slots();

invariant "list holds no more than the window"
  distance(head, row_start()) <= WINDOW;

invariant "records within the limit"
  unreleased() <= LIMIT;

-- COLLISIONS REACHED
cover "window credit stops the decoder"
  distance(head, tail) + reserved() + RESERVE > WINDOW & unreleased() + in_flight() < LIMIT;

cover "record limit stops the decoder"
  unreleased() + in_flight() = LIMIT & distance(head, tail) + reserved() + RESERVE_LAST <= WINDOW;

cover "queue stops the decoder"
  queue_count + in_flight() = QUEUE & unreleased() + in_flight() < LIMIT;

cover "read waits for a record write"
  pending > 0 & !read_valid & holding_valid;

cover "half-filled word in use"
  exists w: word_t do ram[w][0].live & !ram[w][1].full end;

cover "reader skips an empty half"
  read_valid & read_half_index = 0 & !read_data[1].full & pending > 0;

cover "closing beat waiting"
  exists r: row_t do !isundefined(rows[r].empty) & rows[r].empty & rows[r].last end;

-- DEADLOCK
liveness "window returns to empty"
  head = tail & queue_count = 0 & accepted = 0 & pending = 0
  & forall s: stage_t do !pipe[s].valid end;
