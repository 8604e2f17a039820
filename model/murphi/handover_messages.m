-- read ID and corner-turn handover, message level

const
  IDS: 3;
  STEPS: 2;
  PARTITIONS: 2;
  TAGS: 4;
  QUEUE: 3;
  SLOTS: IDS;
  MERGE_HALVES: 2;
  HOLDERS: 1 + SLOTS * PARTITIONS;

  -- fault switches, all true in the design
  CHECK_LANDED: true;
  FREE_AT_WRITE: true;
  POP_AT_HANDSHAKE: true;

type
  id_t: scalarset(IDS);
  step_t: 0..STEPS-1;
  part_t: 0..PARTITIONS-1;
  tag_t: 0..TAGS-1;
  half_t: 0..1;
  slot_t: 0..SLOTS-1;
  fill_count_t: 0..STEPS;
  beat_count_t: 0..SLOTS;
  pending_t: 0..QUEUE*STEPS;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  merge_index_t: 0..MERGE_HALVES-1;
  merge_count_t: 0..MERGE_HALVES;

  -- the frame store returns the address it read, so data names its group and step
  data_t: record
    part: part_t;
    tag: tag_t;
    step: step_t;
  end;

  beat_t: record
    id: id_t;
    step: step_t;
    data: data_t;
    error_response: boolean;
  end;

  entry_t: record
    part: part_t;
    step: step_t;
  end;

  half_state_t: enum { EMPTY, FILLING, FULL, READING };
  lanes_state_t: enum { IDLE, BUSY, DRAIN };

  partition_t: record
    half: array [half_t] of half_state_t;
    bank: array [half_t] of array [step_t] of data_t;
    fill: half_t;
    count: fill_count_t;
    read: half_t;
    lanes: lanes_state_t;
    lanes_tag: tag_t;
    beats: array [slot_t] of beat_t;
    beat_count: beat_count_t;
    filled: tag_t;
    emptied: tag_t;
  end;

  view_t: record
    ready: boolean;
    pending: pending_t;
    started: tag_t;
    queue: array [queue_index_t] of tag_t;
    queue_count: queue_count_t;
  end;

  packet_t: record
    part: part_t;
    tag: tag_t;
  end;

var
  table: array [id_t] of entry_t;
  store: array [id_t] of data_t;
  partition: array [part_t] of partition_t;
  top: array [part_t] of view_t;
  merged: array [merge_index_t] of packet_t;
  merged_count: merge_count_t;
  next_part: part_t;
  issue_part: part_t;
  issue_tag: tag_t;
  issue_left: fill_count_t;

function fill_ready(p: part_t): boolean;
begin
  return partition[p].half[partition[p].fill] = EMPTY;
end;

function other(h: half_t): half_t;
begin
  return 1 - h;
end;

procedure free_id(id: id_t; p: part_t);
begin
  undefine table[id];
  assert top[p].pending > 0 "landing with no beat pending";
  top[p].pending := top[p].pending - 1;
  -- the top's copy of fill_ready is void from the group's last landing until
  -- it is sampled again, which stands for the wait of the cycle model
  if top[p].pending = 0 then
    undefine top[p].ready;
  endif;
end;

procedure pop_group(p: part_t; tag: tag_t);
begin
  alias v: top[p] do
    assert v.queue_count > 0 "group queue underflow";
    assert v.queue[0] = tag "spectrum labelled with another group";
    for k: queue_index_t do
      if k + 1 < v.queue_count then
        v.queue[k] := v.queue[k + 1];
      endif;
    end;
    v.queue_count := v.queue_count - 1;
    undefine v.queue[v.queue_count];
  end;
end;

startstate "core reset"
begin
  undefine table;
  undefine store;
  for p: part_t do
    undefine partition[p];
    partition[p].half[0] := EMPTY;
    partition[p].half[1] := EMPTY;
    partition[p].fill := 0;
    partition[p].count := 0;
    partition[p].read := 0;
    partition[p].lanes := IDLE;
    partition[p].beat_count := 0;
    partition[p].filled := 0;
    partition[p].emptied := 0;
    undefine top[p];
    top[p].pending := 0;
    top[p].started := 0;
    top[p].queue_count := 0;
  end;
  undefine merged;
  merged_count := 0;
  next_part := 0;
  issue_part := 0;
  issue_tag := 0;
  issue_left := 0;
end;

-- gather

rule "start group"
  issue_left = 0
  & !isundefined(top[next_part].ready)
  & top[next_part].ready
  & (top[next_part].pending = 0 | !CHECK_LANDED)
==>
var p: part_t;
begin
  p := next_part;
  assert top[p].queue_count < QUEUE "group queue overflow";
  top[p].queue[top[p].queue_count] := top[p].started;
  top[p].queue_count := top[p].queue_count + 1;
  top[p].pending := top[p].pending + STEPS;
  issue_part := p;
  issue_tag := top[p].started;
  issue_left := STEPS;
  top[p].started := (top[p].started + 1) % TAGS;
  next_part := (p + 1) % PARTITIONS;
end;

ruleset i: id_t do
  rule "issue read"
    issue_left > 0 & isundefined(table[i].part)
  ==>
  begin
    if !isundefined(store[i].tag) then
      error "ID issued while the frame store still holds its read";
    endif;
    table[i].part := issue_part;
    table[i].step := STEPS - issue_left;
    store[i].part := issue_part;
    store[i].tag := issue_tag;
    store[i].step := STEPS - issue_left;
    issue_left := issue_left - 1;
  end;
end;

ruleset p: part_t do
  rule "sample fill_ready"
    isundefined(top[p].ready) | top[p].ready != fill_ready(p)
  ==>
  begin
    top[p].ready := fill_ready(p);
  end;
end;

-- frame store in any order and latency, then the ID table read

ruleset i: id_t; error_response: boolean do
  -- the guard on the beat path only bounds the fault runs, which free IDs early
  rule "respond and steer"
    !isundefined(store[i].tag)
    & partition[store[i].part].beat_count < SLOTS
  ==>
  var e: entry_t;
  begin
    if isundefined(table[i].part) then
      error "response for a free ID";
    endif;
    e := table[i];

    alias q: partition[e.part] do
      q.beats[q.beat_count].id := i;
      q.beats[q.beat_count].step := e.step;
      q.beats[q.beat_count].data := store[i];
      q.beats[q.beat_count].error_response := error_response;
      q.beat_count := q.beat_count + 1;
    end;
    undefine store[i];

    if !FREE_AT_WRITE then
      free_id(i, e.part);
    endif;
  end;
end;

-- partition

ruleset p: part_t do
  alias q: partition[p] do

    rule "write beat"
      q.beat_count > 0
    ==>
    var b: beat_t;
    begin
      b := q.beats[0];
      for k: slot_t do
        if k < SLOTS - 1 then
          q.beats[k] := q.beats[k + 1];
        endif;
      end;
      undefine q.beats[SLOTS - 1];
      q.beat_count := q.beat_count - 1;

      if q.half[q.fill] = FULL | q.half[q.fill] = READING then
        error "beat for a half that is full or being read";
      endif;
      if !isundefined(q.bank[q.fill][b.step].tag) then
        error "step written twice in one fill";
      endif;
      assert b.data.part = p & b.data.tag = q.filled & b.data.step = b.step
        "beat landed outside its own group and step";

      q.bank[q.fill][b.step] := b.data;
      q.half[q.fill] := FILLING;
      q.count := q.count + 1;
      if q.count = STEPS then
        q.half[q.fill] := FULL;
        q.fill := other(q.fill);
        q.count := 0;
        q.filled := (q.filled + 1) % TAGS;
      endif;

      if FREE_AT_WRITE then
        free_id(b.id, p);
      endif;
    end;

    rule "lanes take half"
      q.lanes = IDLE & q.half[q.read] = FULL
    ==>
    begin
      for s: step_t do
        if isundefined(q.bank[q.read][s].tag) then
          error "lanes read a half with a step missing";
        endif;
        assert q.bank[q.read][s].part = p
          & q.bank[q.read][s].tag = q.emptied
          & q.bank[q.read][s].step = s
          "lanes read another group";
      end;
      q.half[q.read] := READING;
      q.lanes := BUSY;
      q.lanes_tag := q.emptied;
    end;

    rule "lanes release half"
      q.lanes = BUSY
    ==>
    begin
      assert q.half[q.read] = READING "lanes lost their half";
      q.half[q.read] := EMPTY;
      undefine q.bank[q.read];
      q.read := other(q.read);
      q.emptied := (q.emptied + 1) % TAGS;
      q.lanes := DRAIN;
    end;

    -- the top pops its queue on the handshake of the group's last spectrum word
    rule "last spectrum"
      q.lanes = DRAIN
      & (POP_AT_HANDSHAKE | merged_count < MERGE_HALVES)
    ==>
    begin
      if POP_AT_HANDSHAKE then
        pop_group(p, q.lanes_tag);
      else
        merged[merged_count].part := p;
        merged[merged_count].tag := q.lanes_tag;
        merged_count := merged_count + 1;
      endif;
      undefine q.lanes_tag;
      q.lanes := IDLE;
    end;

  end;
end;

-- stream side of the merge buffer

rule "last packet streamed"
  merged_count > 0
==>
var packet: packet_t;
begin
  packet := merged[0];
  for k: merge_index_t do
    if k + 1 < merged_count then
      merged[k] := merged[k + 1];
    endif;
  end;
  merged_count := merged_count - 1;
  undefine merged[merged_count];
  pop_group(packet.part, packet.tag);
end;

-- properties

function holders(i: id_t): 0..HOLDERS;
var n: 0..HOLDERS;
begin
  n := 0;
  if !isundefined(store[i].tag) then
    n := n + 1;
  endif;
  if FREE_AT_WRITE then
    for p: part_t do
      for s: slot_t do
        if s < partition[p].beat_count then
          if partition[p].beats[s].id = i then
            n := n + 1;
          endif;
        endif;
      end;
    end;
  endif;
  return n;
end;

invariant "an ID is held by one read at most"
  forall i: id_t do
    holders(i) <= 1
  end;

invariant "every read in flight holds its ID"
  forall i: id_t do
    holders(i) = 0 | !isundefined(table[i].part)
  end;

liveness "every started group drains"
  issue_left = 0
  & merged_count = 0
  & forall p: part_t do top[p].queue_count = 0 & top[p].pending = 0 end;
