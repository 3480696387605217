-- Row fetch table pipeline

const
  SLOTS: 2;
  ROWS: 3;
  SPEC: 1;
  JOBS: 2;
  READS: 2;
  WORDS: 2;
  PATIENCE: 6;

type
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  state_t: enum { FREE, HEAD, WAIT, FULL, PIXL, SKIP, DONE, FAIL };
  op_kind_t: enum { O_ALLOC, O_CONFIRM, O_HDR, O_DONE };
  job_kind_t: enum { J_HDR, J_FULL, J_PIX };
  kind_t: enum { K_HDR, K_PIX };

  entry_t: record
    row: row_t;
    state: state_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    slot: slot_t;
    row: row_t;
    pointer: count_t;
    good: boolean;
    taken: 0..2;
    age: 0..3;
    entry: entry_t;
  end;

  job_t: record
    kind: job_kind_t;
    slot: slot_t;
    row: row_t;
  end;

  read_t: record
    kind: kind_t;
    slot: slot_t;
    row: row_t;
    stale: boolean;
  end;

  beat_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    row: row_t;
    word: word_t;
    good: boolean;
    stale: boolean;
  end;

var
  -- slot table and pointers
  table: array[slot_t] of entry_t;
  fill_ptr: count_t;
  confirm_ptr: count_t;
  bound: count_t;
  tok_count: count_t;
  tok_limit: 0..ROWS+SPEC;
  window: 0..ROWS+SLOTS;
  running: boolean;
  flush: boolean;

  -- pipeline
  s1: op_t;
  s2: op_t;
  credits: 0..JOBS;
  returned: boolean;

  -- jobs and issue
  job_n: 0..JOBS;
  job_q: array[0..JOBS-1] of job_t;
  issue_busy: boolean;
  issue_job: job_t;
  issue_hdr_sent: boolean;

  -- reads in flight, in order
  read_n: 0..READS;
  read_q: array[0..READS-1] of read_t;
  read_beat: word_t;

  -- read data
  head: beat_t;
  fill: beat_t;
  fill_last: boolean;
  fill_error: boolean;
  row_error: boolean;
  done_valid: boolean;
  done_slot: slot_t;
  done_error: boolean;

  -- memory
  decoded: count_t;

  -- ghosts
  written: array[slot_t] of array[word_t] of boolean;
  header_good: array[slot_t] of boolean;
  drain: boolean;
  idle: 0..PATIENCE;

function busy(s: state_t): boolean;
begin
  return s = HEAD | s = FULL | s = PIXL | s = SKIP;
end;

function maxc(a: count_t; b: count_t): count_t;
begin
  if a > b then return a; else return b; endif;
end;

function reads_pending(): boolean;
begin
  return read_n > 0 | head.valid;
end;

procedure job_push(kind: job_kind_t; slot: slot_t; row: row_t);
begin
  assert job_n < JOBS "job queue overflow";
  job_q[job_n].kind := kind;
  job_q[job_n].slot := slot;
  job_q[job_n].row := row;
  job_n := job_n + 1;
end;

procedure job_pop();
begin
  for i: 0..JOBS-1 do
    if i + 1 < job_n then job_q[i] := job_q[i+1]; else undefine job_q[i]; endif;
  endfor;
  job_n := job_n - 1;
end;

procedure read_pop();
begin
  for i: 0..READS-1 do
    if i + 1 < read_n then read_q[i] := read_q[i+1]; else undefine read_q[i]; endif;
  endfor;
  read_n := read_n - 1;
end;

procedure kill(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_jobs();
begin
  job_n := 0;
  undefine job_q;
  issue_busy := false;
  undefine issue_job;
  undefine issue_hdr_sent;
  credits := JOBS;
  returned := false;
end;

procedure free_slot(s: slot_t);
begin
  table[s].state := FREE;
  undefine table[s].row;
  header_good[s] := false;
  for w: word_t do written[s][w] := false; endfor;
end;

startstate
begin
  for s: slot_t do free_slot(s); endfor;
  fill_ptr := 0;
  confirm_ptr := 0;
  bound := 0;
  tok_count := 0;
  tok_limit := SPEC;
  window := SLOTS - 1;
  running := true;
  flush := false;
  kill(s1);
  kill(s2);
  clear_jobs();
  read_n := 0;
  undefine read_q;
  read_beat := 0;
  clear_beat(head);
  clear_beat(fill);
  undefine fill_last;
  undefine fill_error;
  row_error := false;
  done_valid := false;
  undefine done_slot;
  undefine done_error;
  decoded := 0;
  drain := false;
  idle := 0;
end;

function settled(): boolean;
begin
  return !flush & !s1.valid & !s2.valid & job_n = 0 & !issue_busy & read_n = 0
    & !head.valid & !fill.valid & !done_valid
    & forall r: row_t do
        r < bound | r >= bound + SLOTS | r >= tok_count
        | ((table[r % SLOTS].state = DONE | table[r % SLOTS].state = FAIL) & table[r % SLOTS].row = r)
      endforall;
end;

ruleset decode: boolean; token: boolean; lanes: boolean; memory: boolean;
        slverr: boolean; ready: boolean do
rule "cycle"
  !drain | (!decode & !token & !lanes & memory & !slverr & ready)
==>
var e: entry_t;
var n: entry_t;
var write: boolean;
var give: 0..2;
var pick: op_t;
var r: count_t;
var pop_head: boolean;
var fill_take: boolean;
var handshake: boolean;
var interlock: boolean;
var fill0: count_t;
var confirm0: count_t;
var bound0: count_t;
var tok0: count_t;
var limit0: 0..ROWS+SPEC;
var window0: 0..ROWS+SLOTS;
var credits0: 0..JOBS;
var moved: boolean;
var waiting: boolean;
begin
  waiting := drain & !settled();
  -- registers as they stand at the start of the cycle
  fill0 := fill_ptr;
  confirm0 := confirm_ptr;
  bound0 := bound;
  tok0 := tok_count;
  limit0 := tok_limit;
  window0 := window;
  credits0 := credits;

  -- stage 2: compute and write
  write := false;
  give := 0;
  undefine n;
  if s2.valid then
    e := s2.entry;
    assert e = table[s2.slot] "stage 2 works on a stale entry";
    n := e;
    switch s2.kind
    case O_ALLOC:
      assert s2.pointer = fill_ptr "fill pointer changed under allocation";
      if e.state = DONE & e.row = s2.row then
        cover "allocation skips a resident row" true;
        fill_ptr := s2.row + 1;
        give := 2;
      elsif busy(e.state) then
        cover "allocation waits for a busy slot" true;
        give := 2;
      else
        n.row := s2.row;
        write := true;
        header_good[s2.slot] := false;
        for w: word_t do written[s2.slot][w] := false; endfor;
        if s2.row < tok_count then
          n.state := FULL;
          job_push(J_FULL, s2.slot, s2.row);
          give := 1;
        else
          n.state := HEAD;
          job_push(J_HDR, s2.slot, s2.row);
        endif;
        fill_ptr := s2.row + 1;
      endif;
    case O_CONFIRM:
      assert s2.pointer = confirm_ptr "confirm pointer changed under confirmation";
      if e.state = WAIT & e.row = s2.row then
        cover "token confirms a waiting row" true;
        n.state := FULL;
        write := true;
        job_push(J_FULL, s2.slot, s2.row);
        give := 1;
      else
        give := 2;
      endif;
      confirm_ptr := s2.row + 1;
    case O_HDR:
      assert e.state = HEAD | e.state = FULL "unexpected header";
      write := true;
      header_good[s2.slot] := s2.good;
      if e.state = HEAD then
        if s2.good then
          n.state := PIXL;
          job_push(J_PIX, s2.slot, e.row);
        elsif e.row < tok_count then
          cover "stale header of a row whose token came" true;
          n.state := FULL;
          job_push(J_FULL, s2.slot, e.row);
        else
          n.state := WAIT;
          give := 1;
        endif;
      else
        if s2.good then n.state := PIXL; else n.state := SKIP; endif;
      endif;
    case O_DONE:
      assert e.state = PIXL | e.state = SKIP "unexpected row end";
      write := true;
      if e.state = PIXL & s2.good then
        for w: word_t do
          assert written[s2.slot][w] "row complete before every word was written";
        endfor;
        assert header_good[s2.slot] "row complete without a matching header";
        assert s2.age >= 2 "ready raised too soon after the last word";
        cover "row complete" true;
        n.state := DONE;
      else
        cover "row failed" true;
        n.state := FAIL;
      endif;
    endswitch;
  endif;

  -- stage 1: read, with the stage 2 bypass
  if s1.valid then
    if write & s1.slot = s2.slot then
      cover "stage 2 result bypassed to stage 1" true;
      s1.entry := n;
    else
      s1.entry := table[s1.slot];
    endif;
  endif;
  if write then table[s2.slot] := n; endif;

  -- stage 0: select
  kill(pick);
  pop_head := false;
  interlock := (s1.valid & (s1.kind = O_ALLOC | s1.kind = O_CONFIRM))
             | (s2.valid & (s2.kind = O_ALLOC | s2.kind = O_CONFIRM));
  if done_valid then
    pick.valid := true;
    pick.kind := O_DONE;
    pick.slot := done_slot;
    pick.good := !done_error;
    pick.taken := 0;
    pick.age := 1;
  elsif head.valid & head.kind = K_HDR & !flush then
    pick.valid := true;
    pick.kind := O_HDR;
    pick.slot := head.slot;
    pick.good := head.good;
    pick.taken := 0;
    pick.age := 1;
    assert !head.stale "stale header reached the table";
    pop_head := true;
  elsif running & !flush & !interlock then
    r := maxc(confirm0, bound0);
    if r < fill0 & r < tok0 & credits0 >= 2 then
      pick.valid := true;
      pick.kind := O_CONFIRM;
      pick.row := r;
      pick.slot := r % SLOTS;
      pick.pointer := confirm0;
      pick.taken := 2;
      pick.age := 1;
    else
      r := maxc(fill0, bound0);
      if r < ROWS & r <= window0 & r < limit0 & credits0 >= 2 then
        pick.valid := true;
        pick.kind := O_ALLOC;
        pick.row := r;
        pick.slot := r % SLOTS;
        pick.pointer := fill0;
        pick.taken := 2;
        pick.age := 1;
      endif;
    endif;
  endif;

  -- credits
  if pick.valid then
    credits := credits - pick.taken + give;
  else
    credits := credits + give;
  endif;
  if returned then credits := credits + 1; endif;
  returned := false;

  -- pipeline advance
  s2 := s1;
  if s2.valid & s2.age < 3 then s2.age := s2.age + 1; endif;
  s1 := pick;

  -- fill port
  handshake := fill.valid & ready;
  done_valid := false;
  undefine done_slot;
  undefine done_error;
  if handshake then
    if !fill.stale then
      assert table[fill.slot].row = fill.row & (table[fill.slot].state = PIXL | table[fill.slot].state = SKIP)
        "fill word for a slot that does not hold its row";
      written[fill.slot][fill.word] := true;
    endif;
    if fill_last then
      done_valid := true;
      done_slot := fill.slot;
      done_error := fill_error;
    endif;
    clear_beat(fill);
    undefine fill_last;
    undefine fill_error;
  endif;

  -- read data head
  fill_take := false;
  if head.valid & !pop_head then
    if flush then
      cover "flush discards a beat" true;
      pop_head := true;
    elsif head.kind = K_PIX & !fill.valid then
      fill := head;
      if head.word = 0 then row_error := !head.good; else row_error := row_error | !head.good; endif;
      fill_last := head.word = WORDS - 1;
      fill_error := row_error;
      pop_head := true;
    endif;
  endif;
  if pop_head then
    clear_beat(head);
  endif;

  -- memory returns one beat
  if memory & read_n > 0 & !head.valid then
    head.valid := true;
    head.kind := read_q[0].kind;
    head.slot := read_q[0].slot;
    head.row := read_q[0].row;
    head.stale := read_q[0].stale;
    head.word := read_beat;
    if read_q[0].kind = K_HDR then
      head.good := read_q[0].row < decoded & !slverr;
      read_pop();
      read_beat := 0;
    else
      head.good := !slverr;
      if read_beat = WORDS - 1 then
        read_pop();
        read_beat := 0;
      else
        read_beat := read_beat + 1;
      endif;
    endif;
  endif;
  if flush & !reads_pending() then flush := false; endif;

  -- issue one request
  if (issue_busy | job_n > 0) & read_n < READS then
    if !issue_busy then
      issue_job := job_q[0];
      job_pop();
      -- the credit comes back in the next cycle
      returned := true;
      issue_busy := true;
      issue_hdr_sent := false;
    endif;
    read_q[read_n].slot := issue_job.slot;
    read_q[read_n].row := issue_job.row;
    read_q[read_n].stale := false;
    if issue_job.kind != J_PIX & !issue_hdr_sent then
      read_q[read_n].kind := K_HDR;
      issue_hdr_sent := true;
      if issue_job.kind = J_HDR then issue_busy := false; endif;
    else
      read_q[read_n].kind := K_PIX;
      issue_busy := false;
    endif;
    read_n := read_n + 1;
    if !issue_busy then
      undefine issue_job;
      undefine issue_hdr_sent;
    endif;
  endif;

  -- progress while draining
  moved := write | fill_ptr != fill0 | confirm_ptr != confirm0 | pop_head | handshake
         | (pick.valid & (pick.kind = O_HDR | pick.kind = O_DONE));
  if memory & read_n > 0 then moved := true; endif;
  if waiting then
    if moved then
      idle := 0;
    else
      assert idle < PATIENCE - 1 "no progress while draining";
      idle := idle + 1;
    endif;
  endif;

  -- environment
  tok_limit := tok_count + SPEC;
  window := bound + SLOTS - 1;
  if decode & decoded < ROWS then decoded := decoded + 1; endif;
  if token & tok_count < decoded then tok_count := tok_count + 1; endif;
  if lanes & bound < ROWS - 1 then bound := bound + 1; endif;
end;
endruleset;

-- frame start: slots freed, reads in flight flushed
rule "frame go"
  !drain
==>
begin
  for s: slot_t do free_slot(s); endfor;
  kill(s1);
  kill(s2);
  clear_jobs();
  done_valid := false;
  undefine done_slot;
  undefine done_error;
  if fill.valid then fill.stale := true; fill_last := false; endif;
  if head.valid then head.stale := true; endif;
  for i: 0..READS-1 do
    if i < read_n then read_q[i].stale := true; endif;
  endfor;
  fill_ptr := 0;
  confirm_ptr := 0;
  bound := 0;
  flush := reads_pending();
end;

-- reset of the read path: busy rows abandoned and fetched again
rule "reads abandoned"
  !drain
==>
begin
  for s: slot_t do
    if busy(table[s].state) then free_slot(s); endif;
  endfor;
  kill(s1);
  kill(s2);
  clear_jobs();
  done_valid := false;
  undefine done_slot;
  undefine done_error;
  if fill.valid then fill.stale := true; fill_last := false; endif;
  clear_beat(head);
  read_n := 0;
  undefine read_q;
  read_beat := 0;
  flush := false;
  fill_ptr := bound;
  confirm_ptr := bound;
end;

function heads(): 0..SLOTS;
var k: 0..SLOTS;
begin
  k := 0;
  for s: slot_t do
    if table[s].state = HEAD then k := k + 1; endif;
  endfor;
  return k;
end;

function held(o: op_t): 0..2;
begin
  if o.valid then return o.taken; else return 0; endif;
end;

invariant "credits cover jobs, headers and operations in flight"
  credits + job_n + heads() + held(s1) + held(s2) + (returned ? 1 : 0) = JOBS;

-- drain: no new input, memory and fill port always ready
rule "drain"
  !drain
==>
begin
  drain := true;
  idle := 0;
end;

rule "settled"
  drain & settled()
==>
begin
  drain := false;
  idle := 0;
end;
