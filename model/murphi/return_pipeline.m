-- return path and group start at the top, one rule per core cycle

const
  IDS: 3;
  STEPS: 2;
  PARTITIONS: 2;
  TAGS: 4;
  QUEUE: 3;
  -- lanes choices per cycle, 2 to the power PARTITIONS
  MASKS: 4;

  -- after the last bank write of a group in cycle t, the next group on that
  -- partition starts in cycle t + 1 + WAIT at the earliest
  WAIT: 1;

  -- the partition registers fill_ready from its next state, not its present one
  READY_FROM_NEXT: true;

  -- fault switches, the design has 4, true and true
  FREE_CYCLE: 4;
  READY_NEEDS_EMPTY: true;
  CHECK_LANDED: true;

type
  id_t: scalarset(IDS);
  step_t: 0..STEPS-1;
  part_t: 0..PARTITIONS-1;
  tag_t: 0..TAGS-1;
  half_t: 0..1;
  mask_t: 0..MASKS-1;
  free_index_t: 0..IDS-1;
  free_count_t: 0..IDS;
  fill_count_t: 0..STEPS;
  pending_t: 0..QUEUE*STEPS;
  wait_t: 0..WAIT;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  data_t: record
    part: part_t;
    tag: tag_t;
    step: step_t;
  end;

  entry_t: record
    part: part_t;
    step: step_t;
  end;

  input_t: record
    id: id_t;
    data: data_t;
  end;

  steer_t: record
    id: id_t;
    part: part_t;
    step: step_t;
    data: data_t;
  end;

  write_t: record
    step: step_t;
    data: data_t;
  end;

  landing_t: record
    id: id_t;
    part: part_t;
  end;

  half_state_t: enum { EMPTY, FILLING, FULL, READING };
  lanes_state_t: enum { IDLE, BUSY, DRAIN };

  partition_t: record
    beat: write_t;
    fill_ready: boolean;
    half: array [half_t] of half_state_t;
    bank: array [half_t] of array [step_t] of data_t;
    fill: half_t;
    count: fill_count_t;
    read: half_t;
    lanes: lanes_state_t;
    lanes_tag: tag_t;
    filled: tag_t;
    emptied: tag_t;
  end;

  view_t: record
    ready: boolean;
    pending: pending_t;
    since: wait_t;
    started: tag_t;
    queue: array [queue_index_t] of tag_t;
    queue_count: queue_count_t;
  end;

  state_t: record
    store: array [id_t] of data_t;
    input: input_t;
    steer: steer_t;
    landing: landing_t;
    table: array [id_t] of entry_t;
    free_list: array [free_index_t] of id_t;
    free_count: free_count_t;
    issue_part: part_t;
    issue_tag: tag_t;
    issue_left: fill_count_t;
    next_part: part_t;
    top: array [part_t] of view_t;
    partition: array [part_t] of partition_t;
  end;

var
  s: state_t;

function other(h: half_t): half_t;
begin
  return 1 - h;
end;

function advances(mask: mask_t; p: part_t): boolean;
var m: mask_t;
begin
  m := mask;
  for k: part_t do
    if k < p then
      m := m / 2;
    endif;
  end;
  return m % 2 = 1;
end;

function fill_ready(q: partition_t): boolean;
begin
  if READY_NEEDS_EMPTY then
    return q.half[q.fill] = EMPTY;
  else
    return q.half[q.fill] = EMPTY | q.half[q.fill] = FILLING;
  endif;
end;

procedure free_id(var n: state_t; id: id_t; p: part_t);
begin
  assert n.free_count < IDS "free list overflow";
  undefine n.table[id];
  n.free_list[n.free_count] := id;
  n.free_count := n.free_count + 1;
  assert n.top[p].pending > 0 "landing with no beat pending";
  n.top[p].pending := n.top[p].pending - 1;
  n.top[p].since := 0;
end;

procedure cycle(respond: boolean; var r: id_t; mask: mask_t; hold: boolean);
var o: state_t;
    n: state_t;
    landed: array [part_t] of boolean;
    p: part_t;
    id: id_t;
begin
  o := s;
  n := s;

  -- gather, issue or start, unless held by the scene control
  if hold then
  elsif o.issue_left > 0 then
    if o.free_count > 0 then
      id := o.free_list[0];
      if !isundefined(o.table[id].part) then
        error "free list hands out a held ID";
      endif;
      if !isundefined(o.store[id].tag) then
        error "ID issued while the frame store still holds its read";
      endif;
      for k: free_index_t do
        if k + 1 < o.free_count then
          n.free_list[k] := o.free_list[k + 1];
        endif;
      end;
      n.free_count := o.free_count - 1;
      undefine n.free_list[n.free_count];
      n.table[id].part := o.issue_part;
      n.table[id].step := STEPS - o.issue_left;
      n.store[id].part := o.issue_part;
      n.store[id].tag := o.issue_tag;
      n.store[id].step := STEPS - o.issue_left;
      n.issue_left := o.issue_left - 1;
    endif;
  else
    p := o.next_part;
    if o.top[p].ready
      & (o.top[p].pending = 0 | !CHECK_LANDED)
      & o.top[p].since >= WAIT
    then
      assert o.top[p].queue_count < QUEUE "group queue overflow";
      n.top[p].queue[o.top[p].queue_count] := o.top[p].started;
      n.top[p].queue_count := o.top[p].queue_count + 1;
      n.top[p].pending := o.top[p].pending + STEPS;
      n.top[p].started := (o.top[p].started + 1) % TAGS;
      n.issue_part := p;
      n.issue_tag := o.top[p].started;
      n.issue_left := STEPS;
      n.next_part := (p + 1) % PARTITIONS;
    endif;
  endif;

  -- cycle 1, R input register
  if respond then
    n.input.id := r;
    n.input.data := o.store[r];
    undefine n.store[r];
  else
    undefine n.input;
  endif;

  -- cycle 2, ID table read and steer register
  if isundefined(o.input.id) then
    undefine n.steer;
  else
    if isundefined(o.table[o.input.id].part) then
      error "response for a free ID";
    endif;
    n.steer.id := o.input.id;
    n.steer.part := o.table[o.input.id].part;
    n.steer.step := o.table[o.input.id].step;
    n.steer.data := o.input.data;
  endif;

  -- cycle 3, partition input register and the top's landing delay
  for k: part_t do
    undefine n.partition[k].beat;
    landed[k] := false;
  end;
  undefine n.landing;
  if !isundefined(o.steer.id) then
    n.partition[o.steer.part].beat.step := o.steer.step;
    n.partition[o.steer.part].beat.data := o.steer.data;
    n.landing.id := o.steer.id;
    n.landing.part := o.steer.part;
    if FREE_CYCLE = 3 then
      free_id(n, o.steer.id, o.steer.part);
      landed[o.steer.part] := true;
    endif;
  endif;

  -- cycle 4, bank write and ID free
  if FREE_CYCLE = 4 & !isundefined(o.landing.id) then
    free_id(n, o.landing.id, o.landing.part);
    landed[o.landing.part] := true;
  endif;

  for k: part_t do
    alias q: o.partition[k]; m: n.partition[k] do
      if !isundefined(q.beat.step) then
        if q.half[q.fill] = FULL | q.half[q.fill] = READING then
          error "beat for a half that is full or being read";
        endif;
        if !isundefined(q.bank[q.fill][q.beat.step].tag) then
          error "step written twice in one fill";
        endif;
        assert q.beat.data.part = k
          & q.beat.data.tag = q.filled
          & q.beat.data.step = q.beat.step
          "beat landed outside its own group and step";
        m.bank[q.fill][q.beat.step] := q.beat.data;
        m.half[q.fill] := FILLING;
        m.count := q.count + 1;
        if m.count = STEPS then
          m.half[q.fill] := FULL;
          m.fill := other(q.fill);
          m.count := 0;
          m.filled := (q.filled + 1) % TAGS;
        endif;
      endif;

      n.top[k].ready := q.fill_ready;

      if !landed[k] & o.top[k].since < WAIT then
        n.top[k].since := o.top[k].since + 1;
      endif;

      -- lanes
      if advances(mask, k) then
        if q.lanes = IDLE & q.half[q.read] = FULL then
          for t: step_t do
            if isundefined(q.bank[q.read][t].tag) then
              error "lanes read a half with a step missing";
            endif;
            assert q.bank[q.read][t].part = k
              & q.bank[q.read][t].tag = q.emptied
              & q.bank[q.read][t].step = t
              "lanes read another group";
          end;
          m.half[q.read] := READING;
          m.lanes := BUSY;
          m.lanes_tag := q.emptied;
        elsif q.lanes = BUSY then
          m.half[q.read] := EMPTY;
          undefine m.bank[q.read];
          m.read := other(q.read);
          m.emptied := (q.emptied + 1) % TAGS;
          m.lanes := DRAIN;
        elsif q.lanes = DRAIN then
          alias v: n.top[k] do
            assert v.queue_count > 0 "group queue underflow";
            assert v.queue[0] = q.lanes_tag "spectrum labelled with another group";
            for j: queue_index_t do
              if j + 1 < v.queue_count then
                v.queue[j] := v.queue[j + 1];
              endif;
            end;
            v.queue_count := v.queue_count - 1;
            undefine v.queue[v.queue_count];
          end;
          undefine m.lanes_tag;
          m.lanes := IDLE;
        endif;
      endif;

      if READY_FROM_NEXT then
        m.fill_ready := fill_ready(m);
      else
        m.fill_ready := fill_ready(q);
      endif;
    end;
  end;

  s := n;
end;

startstate "core reset"
var k: free_count_t;
begin
  undefine s;
  k := 0;
  for i: id_t do
    s.free_list[k] := i;
    k := k + 1;
  end;
  s.free_count := IDS;
  s.issue_part := 0;
  s.issue_tag := 0;
  s.issue_left := 0;
  s.next_part := 0;
  for p: part_t do
    s.top[p].ready := false;
    s.top[p].pending := 0;
    s.top[p].since := WAIT;
    s.top[p].started := 0;
    s.top[p].queue_count := 0;
    s.partition[p].fill_ready := false;
    s.partition[p].half[0] := EMPTY;
    s.partition[p].half[1] := EMPTY;
    s.partition[p].fill := 0;
    s.partition[p].count := 0;
    s.partition[p].read := 0;
    s.partition[p].lanes := IDLE;
    s.partition[p].filled := 0;
    s.partition[p].emptied := 0;
  end;
end;

ruleset r: id_t; mask: mask_t; hold: boolean do
  rule "cycle with a response"
    !isundefined(s.store[r].tag)
  ==>
  var id: id_t;
  begin
    id := r;
    cycle(true, id, mask, hold);
  end;
end;

ruleset mask: mask_t; hold: boolean do
  rule "cycle without a response"
  var id: id_t;
  begin
    undefine id;
    cycle(false, id, mask, hold);
  end;
end;

-- properties

function places(i: id_t): 0..IDS+1;
var n: 0..IDS+1;
begin
  n := 0;
  for k: free_index_t do
    if k < s.free_count then
      if s.free_list[k] = i then
        n := n + 1;
      endif;
    endif;
  end;
  if !isundefined(s.table[i].part) then
    n := n + 1;
  endif;
  return n;
end;

function holders(i: id_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if !isundefined(s.store[i].tag) then
    n := n + 1;
  endif;
  if !isundefined(s.input.id) then
    if s.input.id = i then
      n := n + 1;
    endif;
  endif;
  if !isundefined(s.steer.id) then
    if s.steer.id = i then
      n := n + 1;
    endif;
  endif;
  if !isundefined(s.landing.id) & FREE_CYCLE = 4 then
    if s.landing.id = i then
      n := n + 1;
    endif;
  endif;
  return n;
end;

invariant "every ID is either free once or held"
  forall i: id_t do
    places(i) = 1
  end;

invariant "an ID is held by one read at most"
  forall i: id_t do
    holders(i) <= 1
  end;

invariant "every read in flight holds its ID"
  forall i: id_t do
    holders(i) = 0 | !isundefined(s.table[i].part)
  end;

liveness "every started group drains"
  s.issue_left = 0
  & forall p: part_t do s.top[p].queue_count = 0 & s.top[p].pending = 0 end;
