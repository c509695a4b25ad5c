const
  SLOTS : 2;
  TAGS : 3;
  GENERATIONS : 2;
  PARTITIONS : 2;
  BINS : 2;
  DECODER_JOBS : 3;

  -- ghost round numbers since reset, a multiple of TAGS
  ROUNDS : 6;

  -- rejected alternatives, each false in one counterexample run
  DISCARD_OLD_ANSWERS : true;
  NEW_JOB_ON_GENERATION : true;
  OPEN_AT_FIRST_BEAT : true;
  RELEASE_AFTER_JOBS_SENT : true;
  OUTER_TAG_SELECTS_SLOT : true;

type
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  generation_t : 0..GENERATIONS-1;
  partition_t : 0..PARTITIONS-1;
  bin_t : 0..BINS-1;
  job_kind_t : 0..BINS;
  round_t : 0..ROUNDS-1;
  distance_t : 0..ROUNDS-1;
  entry_t : scalarset(DECODER_JOBS);

  slot_state_t : record
    live : boolean;
    round : round_t;
    lasts : 0..PARTITIONS;
    jobs_sent : boolean;
    open : array [job_kind_t] of boolean;
  end;

  table_entry_t : record
    valid : boolean;
    slot : slot_t;
  end;

  decoder_job_t : record
    valid : boolean;
    kind : job_kind_t;
    generation : generation_t;
    round : round_t;
    before_reset : boolean;
  end;

var
  generation : generation_t;

  -- reorder
  slot_state : array [slot_t] of slot_state_t;
  tag_table : array [tag_t] of table_entry_t;
  allocate_slot : slot_t;
  release_slot : slot_t;

  -- distributor, partitions, tracker, dispatcher
  next_round : round_t;
  next_release : round_t;
  partition_round : array [partition_t] of round_t;
  closed_round : round_t;
  dispatch_round : round_t;
  dispatch_kind : job_kind_t;
  dispatch_in_job : boolean;

  -- decoder
  decoder : array [entry_t] of decoder_job_t;
  decoder_in_job : boolean;
  decoder_job_generation : generation_t;

  resets_stopped : boolean;

function ahead(later : round_t; earlier : round_t) : distance_t;
begin
  return (later + ROUNDS - earlier) % ROUNDS;
end;

function job_key(escalated : boolean; bin : bin_t) : job_kind_t;
begin
  if escalated then
    return BINS;
  end;
  return bin;
end;

procedure clear_slot(s : slot_t);
begin
  slot_state[s].live := false;
  undefine slot_state[s].round;
  undefine slot_state[s].lasts;
  undefine slot_state[s].jobs_sent;
  undefine slot_state[s].open;
end;

procedure clear_entry(e : entry_t);
begin
  decoder[e].valid := false;
  undefine decoder[e].kind;
  undefine decoder[e].generation;
  undefine decoder[e].round;
  undefine decoder[e].before_reset;
end;

procedure clear_core();
begin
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
  next_release := 0;
  for p : partition_t do
    partition_round[p] := 0;
  end;
  closed_round := 0;
  dispatch_round := 0;
  dispatch_kind := 0;
  dispatch_in_job := false;
end;

procedure open_job();
var t : tag_t;
    s : slot_t;
begin
  t := dispatch_round % TAGS;
  assert tag_table[t].valid "job sent for a tag without a slot";
  s := tag_table[t].slot;
  assert slot_state[s].round = dispatch_round "job opened in another round's slot";
  assert !slot_state[s].open[dispatch_kind] "job opened twice";
  slot_state[s].open[dispatch_kind] := true;
end;

procedure finish_job();
var t : tag_t;
    s : slot_t;
begin
  if !OPEN_AT_FIRST_BEAT then
    open_job();
  end;
  dispatch_in_job := false;
  if dispatch_kind = BINS then
    t := dispatch_round % TAGS;
    assert tag_table[t].valid "jobs sent for a tag without a slot";
    s := tag_table[t].slot;
    assert slot_state[s].round = dispatch_round "jobs sent marked in another round's slot";
    slot_state[s].jobs_sent := true;
    dispatch_round := (dispatch_round + 1) % ROUNDS;
    dispatch_kind := 0;
  else
    dispatch_kind := dispatch_kind + 1;
  end;
end;

procedure receive_local(p : partition_t; last : boolean);
var r : round_t;
    t : tag_t;
    s : slot_t;
begin
  r := partition_round[p];
  t := r % TAGS;
  assert tag_table[t].valid "local correction for a tag without a slot";
  s := tag_table[t].slot;
  assert slot_state[s].round = r "local correction landed in another round's slot";
  if last then
    assert slot_state[s].lasts < PARTITIONS "round-last mark counted twice";
    slot_state[s].lasts := slot_state[s].lasts + 1;
    partition_round[p] := (r + 1) % ROUNDS;
  end;
end;

-- genuine: the decoder holds the job and it was issued since the last core reset
procedure receive_return(escalated : boolean; bin : bin_t; t : tag_t; g : generation_t;
                         inner : tag_t; has_record : boolean; done : boolean;
                         genuine : boolean; r : round_t);
var key : job_kind_t;
    s : slot_t;
    target : slot_t;
begin
  if g != generation then
    assert !genuine "live answer dropped as stale";
    return;
  end;
  cover "return while an answer from before a reset is still held"
    exists e : entry_t do decoder[e].valid & decoder[e].before_reset end;

  key := job_key(escalated, bin);
  if !(tag_table[t].valid & slot_state[tag_table[t].slot].open[key]) then
    assert !genuine "live answer dropped as unmatched";
    cover "return for no outstanding job dropped" true;
    return;
  end;

  s := tag_table[t].slot;
  assert genuine "stale or unknown return matched an outstanding job";
  assert slot_state[s].round = r "return matched a job of another round";
  if has_record then
    if OUTER_TAG_SELECTS_SLOT then
      target := s;
    else
      assert tag_table[inner].valid "correction dropped for a tag without a slot";
      target := tag_table[inner].slot;
    end;
    assert slot_state[target].round = r "correction landed in another round's slot";
  end;
  if done then
    cover "job done before the last beat of its job"
      dispatch_in_job & dispatch_round = r & dispatch_kind = key;
    cover "escalated job done with another bin in its bin field" escalated & bin != 0;
    slot_state[s].open[key] := false;
  end;
end;

ruleset g : generation_t do
  startstate "power up"
  begin
    generation := g;
    clear_core();
    for e : entry_t do
      clear_entry(e);
    end;
    decoder_in_job := false;
    undefine decoder_job_generation;
    resets_stopped := false;
  end;
end;

-- slot allocation when a round leaves the window
rule "distributor allocates a slot"
  !slot_state[allocate_slot].live
==>
var t : tag_t;
begin
  t := next_round % TAGS;
  assert !tag_table[t].valid "tag allocated while still live";
  slot_state[allocate_slot].live := true;
  slot_state[allocate_slot].round := next_round;
  slot_state[allocate_slot].lasts := 0;
  slot_state[allocate_slot].jobs_sent := false;
  for k : job_kind_t do
    slot_state[allocate_slot].open[k] := false;
  end;
  tag_table[t].valid := true;
  tag_table[t].slot := allocate_slot;
  allocate_slot := (allocate_slot + 1) % SLOTS;
  next_round := (next_round + 1) % ROUNDS;
end;

-- local corrections
ruleset p : partition_t do
  rule "partition sends a correction"
    ahead(next_round, partition_round[p]) > 0
  ==>
  begin
    receive_local(p, false);
  end;

  rule "partition sends its round-last beat"
    ahead(next_round, partition_round[p]) > 0
  ==>
  begin
    receive_local(p, true);
  end;
end;

rule "tracker closes a round"
  ahead(next_round, closed_round) > 0
==>
begin
  closed_round := (closed_round + 1) % ROUNDS;
end;

-- jobs
rule "dispatcher skips an empty bin"
  ahead(closed_round, dispatch_round) > 0 & !dispatch_in_job & dispatch_kind < BINS
==>
begin
  dispatch_kind := dispatch_kind + 1;
end;

ruleset e : entry_t; single : boolean do
  rule "dispatcher sends the first beat of a job"
    ahead(closed_round, dispatch_round) > 0 & !dispatch_in_job & !decoder[e].valid
  ==>
  begin
    if decoder_in_job & (!NEW_JOB_ON_GENERATION | decoder_job_generation = generation) then
      assert !NEW_JOB_ON_GENERATION "new job taken as the rest of an unfinished one";
      if single then
        decoder_in_job := false;
        undefine decoder_job_generation;
      end;
    else
      decoder[e].valid := true;
      decoder[e].kind := dispatch_kind;
      decoder[e].generation := generation;
      decoder[e].round := dispatch_round;
      decoder[e].before_reset := false;
      if single then
        decoder_in_job := false;
        undefine decoder_job_generation;
      else
        decoder_in_job := true;
        decoder_job_generation := generation;
      end;
    end;

    if OPEN_AT_FIRST_BEAT then
      open_job();
    end;
    if single then
      finish_job();
    else
      dispatch_in_job := true;
    end;
  end;
end;

rule "dispatcher sends the last beat of a job"
  dispatch_in_job
==>
begin
  assert decoder_in_job | !NEW_JOB_ON_GENERATION "last beat outside a job";
  decoder_in_job := false;
  undefine decoder_job_generation;
  finish_job();
end;

-- answers, late and in any order; the bin of an escalated return is not looked at
ruleset e : entry_t; bin : bin_t; inner : tag_t do
  rule "decoder returns a correction"
    decoder[e].valid & (decoder[e].kind = BINS | decoder[e].kind = bin)
    & (OUTER_TAG_SELECTS_SLOT -> inner = 0)
  ==>
  begin
    receive_return(decoder[e].kind = BINS, bin, decoder[e].round % TAGS, decoder[e].generation,
                   inner, true, false, !decoder[e].before_reset, decoder[e].round);
  end;

  ruleset with_record : boolean do
    rule "decoder returns job done"
      decoder[e].valid & (decoder[e].kind = BINS | decoder[e].kind = bin)
      & (OUTER_TAG_SELECTS_SLOT -> inner = 0)
    ==>
    begin
      cover "answer from before a core reset dropped as stale"
        decoder[e].before_reset & decoder[e].generation != generation;
      receive_return(decoder[e].kind = BINS, bin, decoder[e].round % TAGS, decoder[e].generation,
                     inner, with_record, true, !decoder[e].before_reset, decoder[e].round);
      clear_entry(e);
    end;
  end;
end;

ruleset e : entry_t do
  rule "decoder discards a job of an old generation"
    decoder[e].valid & decoder[e].generation != generation
  ==>
  begin
    clear_entry(e);
  end;
end;

-- stale returns come from the jobs held across a reset
ruleset t : tag_t; escalated : boolean; bin : bin_t do
  rule "decoder sends a return for no outstanding job"
    (escalated -> bin = 0)
    & !(tag_table[t].valid & slot_state[tag_table[t].slot].open[job_key(escalated, bin)])
  ==>
  begin
    receive_return(escalated, bin, t, generation, 0, true, true, false, 0);
  end;
end;

-- release in round order
rule "reorder releases the oldest round"
  slot_state[release_slot].live
  & slot_state[release_slot].lasts = PARTITIONS
  & (slot_state[release_slot].jobs_sent | !RELEASE_AFTER_JOBS_SENT)
  & forall k : job_kind_t do !slot_state[release_slot].open[k] end
==>
var r : round_t;
begin
  r := slot_state[release_slot].round;
  assert r = next_release "rounds released out of order";
  assert ahead(dispatch_round, r) > 0 "round released before its jobs were sent";
  for e : entry_t do
    assert !(decoder[e].valid & !decoder[e].before_reset & decoder[e].round = r)
      "round released with a job unanswered";
  end;
  for p : partition_t do
    assert ahead(partition_round[p], r) > 0 "round released before a partition's last mark";
  end;
  cover "release while the next round has an outstanding job"
    exists k : job_kind_t do
      slot_state[(release_slot + 1) % SLOTS].live & slot_state[(release_slot + 1) % SLOTS].open[k]
    end;
  tag_table[r % TAGS].valid := false;
  undefine tag_table[r % TAGS].slot;
  clear_slot(release_slot);
  release_slot := (release_slot + 1) % SLOTS;
  next_release := (next_release + 1) % ROUNDS;
end;

-- core reset clears the block, not the decoder
rule "core reset"
  !resets_stopped
==>
begin
  cover "core reset in the middle of a job" dispatch_in_job;
  clear_core();
  generation := (generation + 1) % GENERATIONS;
  for e : entry_t do
    if decoder[e].valid then
      decoder[e].before_reset := true;
      if DISCARD_OLD_ANSWERS & decoder[e].generation = generation then
        clear_entry(e);
      end;
    end;
  end;
  -- an unfinished job is dropped as well before its generation comes round again
  if decoder_in_job then
    if decoder_job_generation = generation then
      decoder_in_job := false;
      undefine decoder_job_generation;
    end;
  end;
end;

rule "core resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

invariant "every live round holds its own tag"
  forall s : slot_t do
    slot_state[s].live ->
      (tag_table[slot_state[s].round % TAGS].valid & tag_table[slot_state[s].round % TAGS].slot = s)
  end;

invariant "slots live in round order"
  forall s : slot_t do
    slot_state[s].live -> ahead(slot_state[s].round, next_release) = (s + SLOTS - release_slot) % SLOTS
  end;

liveness "every round is released"
  resets_stopped & forall s : slot_t do !slot_state[s].live end;
