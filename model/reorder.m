const
  SLOTS : 2;
  WORDS : 2;
  TAGS : 3;
  LOCAL_RECORDS : 1;
  RETURNED_RECORDS : 2;
  SOUTH_DEPTH : 2;

  -- ghost round numbers since reset, a multiple of TAGS
  ROUNDS : 3;

  -- rejected alternatives, each false in one counterexample run
  DIRTY_AT_ISSUE : true;
  BYPASS_BOTH_WRITES : true;
  BYPASS_NEWEST_FIRST : true;
  RELEASE_WAITS_FOR_WRITES : true;
  RELEASE_NEEDS_CREDIT : true;
  CREDIT_COUNTS_BOTH_RECORDS : true;
  END_AT_LAST_READ_NEEDS_TWO : true;
  ROUND_END_IN_PIPELINE : true;
  READY_TWO_EDGES_LATE : true;
  READY_TAKEN_FROM_NEXT_SLOT : true;
  COPY_TAKEN_FROM_NEXT_SLOT : true;
  NEXT_VIEW_CLEARED_AT_RELEASE_END : true;
  NEXT_VIEW_AFTER_FIRST_READ : true;
  NEXT_READY_ONE_EDGE_LATE : true;

  UNDEFINED : 2;

type
  slot_t : 0..SLOTS-1;
  word_t : 0..WORDS-1;
  address_t : 0..SLOTS*WORDS-1;
  tag_t : 0..TAGS-1;
  round_t : 0..ROUNDS-1;
  distance_t : 0..ROUNDS-1;
  data_t : 0..UNDEFINED;
  bits_t : array [word_t] of boolean;

  beat_t : record
    valid : boolean;
    has_record : boolean;
    mark : boolean;
    word : word_t;
    round : round_t;
  end;

  stage_t : record
    valid : boolean;
    address : address_t;
    plain : boolean;
    data : data_t;
  end;

  write_t : record
    valid : boolean;
    address : address_t;
    data : data_t;
  end;

  -- a release pipeline entry: a word read, the round end, or both
  entry_t : record
    valid : boolean;
    has_word : boolean;
    data : data_t;
    round_end : boolean;
    round : round_t;
  end;

  slot_state_t : record
    live : boolean;
    round : round_t;
    local_last : boolean;
    done : boolean;
  end;

  table_entry_t : record
    valid : boolean;
    slot : slot_t;
  end;

var
  memory : array [address_t] of data_t;
  dirty : array [address_t] of boolean;

  local_in : beat_t;
  return_in : beat_t;

  -- issue_stage holds the word as the read flop will catch it at the next edge
  issue_stage : stage_t;
  write_stage : stage_t;
  last_write : write_t;
  older_write : write_t;

  release_word : 0..WORDS;
  -- One slot multiplexer selects the releasing slot until the first read and the next slot
  -- after it, and its value is registered in next_bits at every edge. Until the first read the
  -- release loads its copy from next_bits and its scan from the scan of next_bits, so both hold
  -- the dirty bits of two edges before. The copy then changes only at a read, which registers
  -- the scan of the rest. The slot's completion is taken two edges late, the next slot's one
  -- edge late and only once the multiplexer has turned to it.
  release_bits : bits_t;
  -- WORDS when no dirty word is left
  release_scan : 0..WORDS;
  release_single : boolean;
  release_started : boolean;
  release_seen : boolean;
  release_ready : boolean;
  next_bits : bits_t;
  next_ready : boolean;

  -- read_entry is issued at the edge before, data_entry pushes to the south buffer at this one
  read_entry : entry_t;
  data_entry : entry_t;
  south_count : 0..SOUTH_DEPTH;

  slot_state : array [slot_t] of slot_state_t;
  tag_table : array [tag_t] of table_entry_t;
  allocate_slot : slot_t;
  release_slot : slot_t;
  next_round : round_t;

  -- ghost
  expected : array [address_t] of 0..1;
  local_round : round_t;
  local_sent : 0..LOCAL_RECORDS;
  returned_sent : array [slot_t] of 0..RETURNED_RECORDS;
  returns_done : array [slot_t] of boolean;
  next_release : round_t;
  south_round : round_t;

function ahead(later : round_t; earlier : round_t) : distance_t;
begin
  return (later + ROUNDS - earlier) % ROUNDS;
end;

function address_of(s : slot_t; w : word_t) : address_t;
begin
  return s * WORDS + w;
end;

function slot_of_address(a : address_t) : slot_t;
begin
  return a / WORDS;
end;

function slot_of_round(r : round_t) : slot_t;
begin
  for s : slot_t do
    if slot_state[s].live then
      if slot_state[s].round = r then
        return s;
      end;
    end;
  end;
  error "round without a slot";
end;

function xor_record(base : data_t) : data_t;
begin
  if base = UNDEFINED then
    return UNDEFINED;
  end;
  return 1 - base;
end;

function beat_needs_read(b : beat_t) : boolean;
begin
  if !b.has_record | !tag_table[b.round % TAGS].valid then
    return false;
  end;
  return dirty[address_of(tag_table[b.round % TAGS].slot, b.word)];
end;

function release_eligible() : boolean;
var s : slot_t;
begin
  s := release_slot;
  if !release_ready then
    return false;
  end;
  if RELEASE_WAITS_FOR_WRITES then
    if issue_stage.valid & slot_of_address(issue_stage.address) = s then
      return false;
    end;
    if write_stage.valid & slot_of_address(write_stage.address) = s then
      return false;
    end;
  end;
  return true;
end;

-- the registered scan of the release's copy; WORDS when no dirty word is left
function next_dirty_word() : 0..WORDS;
begin
  return release_scan;
end;

function entry_records(e : entry_t) : 0..2;
var n : 0..2;
begin
  if !e.valid then
    return 0;
  end;
  if !CREDIT_COUNTS_BOTH_RECORDS then
    return 1;
  end;
  n := 0;
  if e.has_word then
    n := n + 1;
  end;
  if e.round_end then
    n := n + 1;
  end;
  return n;
end;

-- south entries held and on their way, plus the ones asked for
function south_room(wanted : 1..2) : boolean;
begin
  return south_count + entry_records(read_entry) + entry_records(data_entry) + wanted <= SOUTH_DEPTH;
end;

function lowest_word(bits : bits_t) : 0..WORDS;
begin
  for v : word_t do
    if bits[v] then
      return v;
    end;
  end;
  return WORDS;
end;

function at_most_one(bits : bits_t) : boolean;
var n : 0..WORDS;
begin
  n := 0;
  for v : word_t do
    if bits[v] then
      n := n + 1;
    end;
  end;
  return n <= 1;
end;

function release_can_read() : boolean;
begin
  if !release_eligible() | next_dirty_word() = WORDS then
    return false;
  end;
  return !RELEASE_NEEDS_CREDIT | south_room(1);
end;

function slot_complete(s : slot_t) : boolean;
begin
  return slot_state[s].live & slot_state[s].local_last & slot_state[s].done;
end;

procedure clear_beat(var b : beat_t);
begin
  b.valid := false;
  undefine b.has_record;
  undefine b.mark;
  undefine b.word;
  undefine b.round;
end;

procedure clear_stage(var st : stage_t);
begin
  st.valid := false;
  undefine st.address;
  undefine st.plain;
  undefine st.data;
end;

procedure clear_write(var wr : write_t);
begin
  wr.valid := false;
  undefine wr.address;
  undefine wr.data;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.has_word;
  undefine e.data;
  undefine e.round_end;
  undefine e.round;
end;

procedure clear_slot(s : slot_t);
begin
  slot_state[s].live := false;
  undefine slot_state[s].round;
  undefine slot_state[s].local_last;
  undefine slot_state[s].done;
  for w : word_t do
    undefine expected[address_of(s, w)];
  end;
  returned_sent[s] := 0;
  returns_done[s] := false;
end;

procedure push_south();
begin
  assert south_count < SOUTH_DEPTH "south buffer overflow";
  south_count := south_count + 1;
end;

-- words and round ends reach the buffer in release order, which the buffer keeps
procedure push_word(r : round_t);
begin
  assert r = south_round "word queued after its round end";
  push_south();
end;

procedure push_round_end(r : round_t);
begin
  assert r = south_round "round ends queued out of order";
  push_south();
  south_round := (south_round + 1) % ROUNDS;
end;

startstate "power up"
  begin
    for a : address_t do
      memory[a] := UNDEFINED;
      dirty[a] := false;
    end;
    clear_beat(local_in);
    clear_beat(return_in);
    clear_stage(issue_stage);
    clear_stage(write_stage);
    clear_write(last_write);
    clear_write(older_write);
    release_word := 0;
    for w : word_t do
      release_bits[w] := false;
    end;
    release_scan := WORDS;
    release_single := false;
    release_started := false;
    release_seen := false;
    release_ready := false;
    for w : word_t do
      next_bits[w] := false;
    end;
    next_ready := false;
    clear_entry(read_entry);
    clear_entry(data_entry);
    south_count := 0;
    for s : slot_t do
      clear_slot(s);
    end;
    for t : tag_t do
      tag_table[t].valid := false;
      undefine tag_table[t].slot;
    end;
    allocate_slot := 0;
    release_slot := 0;
    next_round := 0;
    local_round := 0;
    local_sent := 0;
    next_release := 0;
    south_round := 0;
  end;

rule "distributor allocates a slot"
  !slot_state[allocate_slot].live
==>
var t : tag_t;
begin
  t := next_round % TAGS;
  assert !tag_table[t].valid "tag allocated while still live";
  for w : word_t do
    assert !dirty[address_of(allocate_slot, w)] "slot allocated with a dirty word";
    expected[address_of(allocate_slot, w)] := 0;
  end;
  slot_state[allocate_slot].live := true;
  slot_state[allocate_slot].round := next_round;
  slot_state[allocate_slot].local_last := false;
  slot_state[allocate_slot].done := false;
  tag_table[t].valid := true;
  tag_table[t].slot := allocate_slot;
  allocate_slot := (allocate_slot + 1) % SLOTS;
  next_round := (next_round + 1) % ROUNDS;
end;

-- kind 1 record, 2 record with the mark, 3 mark alone
ruleset w : word_t; kind : 1..3 do
  rule "partition offers a local beat"
    !local_in.valid & ahead(next_round, local_round) > 0
    & (kind != 3 -> local_sent < LOCAL_RECORDS) & (kind = 3 -> w = 0)
  ==>
  var s : slot_t;
  begin
    s := slot_of_round(local_round);
    local_in.valid := true;
    local_in.has_record := kind != 3;
    local_in.mark := kind != 1;
    local_in.word := w;
    local_in.round := local_round;
    if kind != 3 then
      expected[address_of(s, w)] := 1 - expected[address_of(s, w)];
      local_sent := local_sent + 1;
    end;
    if kind != 1 then
      local_round := (local_round + 1) % ROUNDS;
      local_sent := 0;
    end;
  end;
end;

ruleset s : slot_t; w : word_t; kind : 1..3 do
  rule "decoder offers a return"
    !return_in.valid & slot_state[s].live & !returns_done[s]
    & (kind != 3 -> returned_sent[s] < RETURNED_RECORDS) & (kind = 3 -> w = 0)
  ==>
  begin
    return_in.valid := true;
    return_in.has_record := kind != 3;
    return_in.mark := kind != 1;
    return_in.word := w;
    return_in.round := slot_state[s].round;
    if kind != 3 then
      expected[address_of(s, w)] := 1 - expected[address_of(s, w)];
      returned_sent[s] := returned_sent[s] + 1;
    end;
    if kind != 1 then
      returns_done[s] := true;
    end;
  end;
end;

rule "south takes a word"
  south_count > 0
==>
begin
  south_count := south_count - 1;
end;

function can_issue(b : beat_t; read_release : boolean) : boolean;
begin
  return b.valid & !(read_release & beat_needs_read(b));
end;

-- pick 0 issues nothing, 1 the local beat, 2 the return. The release read shares an edge with a
-- plain record only, since both reads use the one read port. Any arbitration that leaves no
-- port idle while it has work is allowed, records first among them.
ruleset pick : 0..2; read_release : boolean do
  rule "clock edge"
    (pick = 1 -> can_issue(local_in, read_release))
    & (pick = 2 -> can_issue(return_in, read_release))
    & (read_release -> release_can_read())
    & (pick = 0 -> !can_issue(local_in, read_release) & !can_issue(return_in, read_release))
    & (!read_release -> !release_can_read()
                        | (pick = 1 & beat_needs_read(local_in))
                        | (pick = 2 & beat_needs_read(return_in)))
  ==>
  var write_now : write_t;
      next_issue : stage_t;
      next_entry : entry_t;
      beat : beat_t;
      base : data_t;
      a : address_t;
      s : slot_t;
      w : 0..WORDS;
      was_eligible : boolean;
      room_for_one : boolean;
      room_for_both : boolean;
      last_read : boolean;
      ready_before : boolean;
      seen_before : boolean;
      next_complete : boolean;
      next_view_ready : boolean;
      started_before : boolean;
      copy_vector : bits_t;
      releasing : slot_t;
      following : slot_t;
      finished : boolean;
      dirty_before : array [address_t] of boolean;
  begin
    -- completion is taken two edges late, which holds only if it lasts until the release ends
    assert !release_ready | slot_complete(release_slot) "a slot seen complete is no longer complete";
    releasing := release_slot;
    following := (release_slot + 1) % SLOTS;
    ready_before := slot_complete(releasing);
    seen_before := release_seen;
    next_complete := slot_complete(following);
    if NEXT_READY_ONE_EDGE_LATE then
      next_view_ready := next_ready;
    else
      next_view_ready := next_complete & release_started;
    end;
    started_before := release_started;
    for v : word_t do
      if release_started then
        copy_vector[v] := dirty[address_of(following, v)];
      else
        copy_vector[v] := dirty[address_of(releasing, v)];
      end;
    end;
    finished := false;
    was_eligible := release_eligible();
    room_for_one := south_room(1);
    room_for_both := south_room(2);
    dirty_before := dirty;
    cover "release waits for its completion to be seen"
      ready_before & !was_eligible;
    cover "release held by a full south buffer"
      was_eligible & next_dirty_word() != WORDS & !release_can_read();
    cover "next slot seen complete while a release runs"
      next_ready & release_ready;

    -- the copy holds every dirty bit of the round and the scan is current
    if was_eligible then
      for v : word_t do
        if v >= release_word then
          assert release_bits[v] = dirty[address_of(releasing, v)] "the release's copy differs from the slot's dirty bits";
        end;
      end;
      assert release_scan = lowest_word(release_bits) "the release's scan differs from its copy";
      assert release_single = at_most_one(release_bits) "the release's last word taken from a stale copy";
    end;

    -- write stage
    if write_stage.valid then
      a := write_stage.address;
      if write_stage.plain then
        base := 0;
      elsif BYPASS_NEWEST_FIRST & last_write.valid & last_write.address = a then
        cover "both earlier writes to the word still unseen"
          older_write.valid & older_write.address = a;
        base := last_write.data;
      elsif BYPASS_BOTH_WRITES & older_write.valid & older_write.address = a then
        cover "bypass from the write before last" true;
        base := older_write.data;
      elsif last_write.valid & last_write.address = a then
        base := last_write.data;
      else
        base := write_stage.data;
      end;
      write_now.valid := true;
      write_now.address := a;
      write_now.data := xor_record(base);
      assert write_now.data != UNDEFINED "undefined word written";
      memory[a] := write_now.data;
      if !DIRTY_AT_ISSUE then
        dirty[a] := true;
      end;
    else
      clear_write(write_now);
    end;
    older_write := last_write;
    last_write := write_now;

    -- south buffer, the word first
    if data_entry.valid then
      if data_entry.has_word then
        assert data_entry.data != UNDEFINED "undefined word released";
        if data_entry.data != 0 then
          push_word(data_entry.round);
        end;
      end;
      if data_entry.round_end then
        cover "word and round end queued at one edge"
          data_entry.has_word & data_entry.data != 0;
        push_round_end(data_entry.round);
      end;
    end;
    data_entry := read_entry;
    clear_entry(next_entry);

    -- release read
    s := release_slot;
    last_read := false;
    if read_release then
      assert slot_state[s].live & slot_state[s].round = next_release "release read of a freed slot";
      w := next_dirty_word();
      assert w >= release_word "words released out of order";
      for skipped : word_t do
        if skipped >= release_word & skipped < w then
          assert expected[address_of(s, skipped)] = 0 "word with records skipped by the release";
        end;
      end;
      a := address_of(s, w);
      next_entry.valid := true;
      next_entry.has_word := true;
      next_entry.round_end := false;
      next_entry.round := slot_state[s].round;
      if write_now.valid & write_now.address = a then
        next_entry.data := UNDEFINED;
      else
        next_entry.data := memory[a];
      end;
      -- the slot is freed before the data is caught, so the word is checked at its read
      assert next_entry.data != UNDEFINED "undefined word released";
      assert next_entry.data = expected[a] "released word is not the xor of its records";
      cover "dirty word that xors to zero" next_entry.data = 0;
      cover "first read at the edge after the release before it ended"
        read_entry.valid & read_entry.round_end;
      -- the word is read once; its contents are never used again, so the model forgets them
      release_bits[w] := false;
      memory[a] := UNDEFINED;
      release_word := w + 1;
      last_read := release_single;
      cover "last read without room for the round end" last_read & !room_for_both;
    end;

    -- release end, at the last read or once no dirty word is left
    if was_eligible then
      if next_dirty_word() = WORDS then
        finished := room_for_one;
      elsif END_AT_LAST_READ_NEEDS_TWO then
        finished := last_read & room_for_both;
      else
        finished := last_read & room_for_one;
      end;
    end;
    if finished then
      for skipped : word_t do
        if skipped >= release_word then
          assert expected[address_of(s, skipped)] = 0 "word with records skipped by the release";
        end;
      end;
      assert slot_state[s].round = next_release "rounds released out of order";
      cover "round end in the entry of the last read" read_release;
      cover "round end in an entry of its own after a read" !read_release & release_word > 0;
      cover "release takes over a ready next slot" next_view_ready;
      cover "release ends at its first read" read_release & !started_before;
      if next_view_ready then
        assert slot_complete(following) "the next slot's view taken over while stale";
        for v : word_t do
          assert next_bits[v] = dirty_before[address_of(following, v)] "the next slot's copy taken over while stale";
        end;
      end;
      if ROUND_END_IN_PIPELINE then
        if !read_release then
          next_entry.valid := true;
          next_entry.has_word := false;
          next_entry.round := slot_state[s].round;
        end;
        next_entry.round_end := true;
      else
        push_round_end(slot_state[s].round);
      end;
      for v : word_t do
        dirty[address_of(s, v)] := false;
      end;
      tag_table[slot_state[s].round % TAGS].valid := false;
      undefine tag_table[slot_state[s].round % TAGS].slot;
      clear_slot(s);
      release_slot := (release_slot + 1) % SLOTS;
      release_word := 0;
      next_release := (next_release + 1) % ROUNDS;
    end;
    read_entry := next_entry;

    -- issue
    clear_stage(next_issue);
    if pick = 1 then
      beat := local_in;
      clear_beat(local_in);
    elsif pick = 2 then
      beat := return_in;
      clear_beat(return_in);
    end;
    if pick != 0 then
      assert tag_table[beat.round % TAGS].valid "record for a tag without a slot";
      s := tag_table[beat.round % TAGS].slot;
      assert slot_state[s].round = beat.round "record for another round's slot";
      if beat.has_record then
        a := address_of(s, beat.word);
        next_issue.valid := true;
        next_issue.address := a;
        next_issue.plain := !dirty_before[a];
        if !next_issue.plain then
          if write_now.valid & write_now.address = a then
            cover "record read at the edge that writes its word" true;
            next_issue.data := UNDEFINED;
          else
            next_issue.data := memory[a];
          end;
        end;
        if DIRTY_AT_ISSUE then
          dirty[a] := true;
        end;
      end;
      if beat.mark then
        if pick = 1 then
          assert !slot_state[s].local_last "round-last mark counted twice";
          slot_state[s].local_last := true;
        else
          assert !slot_state[s].done "job done counted twice";
          slot_state[s].done := true;
        end;
      end;
    end;

    cover "release read beside a plain record" read_release & next_issue.valid & next_issue.plain;

    write_stage := issue_stage;
    issue_stage := next_issue;

    -- the release's view
    if finished & COPY_TAKEN_FROM_NEXT_SLOT then
      release_bits := next_bits;
      release_scan := lowest_word(next_bits);
      release_single := at_most_one(next_bits);
    elsif read_release then
      release_scan := lowest_word(release_bits);
      release_single := at_most_one(release_bits);
    elsif !release_started then
      release_bits := next_bits;
      release_scan := lowest_word(next_bits);
      release_single := at_most_one(next_bits);
    end;
    release_started := (release_started | read_release) & !finished;
    if finished & READY_TAKEN_FROM_NEXT_SLOT then
      release_seen := next_view_ready;
      release_ready := next_view_ready;
    else
      release_seen := ready_before;
      if READY_TWO_EDGES_LATE then
        release_ready := seen_before;
      else
        release_ready := ready_before;
      end;
    end;

    -- The copy and its scan are loaded again at the next edge unless the release is ready, so
    -- they are dropped to store fewer states.
    if !release_started & !release_ready then
      undefine release_bits;
      undefine release_scan;
      undefine release_single;
    end;

    -- the next slot's view
    next_bits := copy_vector;
    next_ready := next_complete & (started_before | !NEXT_VIEW_AFTER_FIRST_READ)
                  & !(finished & NEXT_VIEW_CLEARED_AT_RELEASE_END);
  end;
end;
