-- Row fetch messages

const
  SLOTS: 4;
  ROWS: 5;
  SPEC: 1;
  RESERVE: 1;
  WORDS: 2;
  JOBS: 2;
  DEPTH: 1;
  BURSTS: 2;

type
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..3;
  buffer_t: 0..1;
  state_t: enum { FREE, HEAD, WAIT, FULL, PIXL, SKIP, DONE, FAIL };
  kind_t: enum { K_HDR, K_PIX };
  job_kind_t: enum { J_HDR, J_FULL, J_PIX };

  request_t: record
    kind: kind_t;
    slot: slot_t;
    row: row_t;
    buffer: buffer_t;
    stale: boolean;
    old: boolean;
  end;

  beat_t: record
    kind: kind_t;
    slot: slot_t;
    row: row_t;
    buffer: buffer_t;
    word: word_t;
    data: tag_t;
    last: boolean;
    stale: boolean;
    old: boolean;
  end;

  job_t: record
    kind: job_kind_t;
    slot: slot_t;
    row: row_t;
  end;

  token_t: record
    tag: tag_t;
    row: row_t;
  end;

  entry_t: record
    row: row_t;
    state: state_t;
  end;

var
  -- memory and decoder
  pixels: array[buffer_t] of array[row_t] of tag_t;
  header: array[buffer_t] of array[row_t] of tag_t;
  dec_tag: 1..3;
  dec_row: count_t;
  dec_step: enum { D_PIX, D_HDR, D_TOK };
  tok_wire_valid: boolean;
  tok_wire: token_t;

  -- crossings
  tok_n: 0..DEPTH;
  tok_q: array[0..DEPTH-1] of token_t;
  req_n: 0..DEPTH;
  req_q: array[0..DEPTH-1] of request_t;
  dat_n: 0..DEPTH;
  dat_q: array[0..DEPTH-1] of beat_t;

  -- noc side
  noc_reset: boolean;
  ar_valid: boolean;
  ar: request_t;
  ar_drop: boolean;
  outstanding: 0..BURSTS;
  drop: 0..BURSTS;
  desc_n: 0..BURSTS;
  desc_q: array[0..BURSTS-1] of request_t;

  -- interconnect
  ic_n: 0..BURSTS;
  ic_q: array[0..BURSTS-1] of request_t;
  ic_beat: word_t;
  r_valid: boolean;
  r_beat: beat_t;

  -- core side
  core_reset: boolean;
  running: boolean;
  flush: boolean;
  frame_tag: tag_t;
  seen_valid: boolean;
  seen_tag: tag_t;
  seen_count: count_t;
  tok_count: count_t;
  table: array[slot_t] of entry_t;
  fill_ptr: count_t;
  confirm_ptr: count_t;
  bound: count_t;
  job_n: 0..JOBS;
  credits: 0..JOBS;
  job_q: array[0..JOBS-1] of job_t;
  issue_busy: boolean;
  issue_job: job_t;
  issue_hdr_sent: boolean;
  reads: 0..DEPTH+2*BURSTS+DEPTH;
  good: array[slot_t] of array[word_t] of boolean;

  -- lane
  lane_low: row_t;

  -- no new input while draining
  drain: boolean;

-- helpers
function buffer_of(t: tag_t): buffer_t;
begin
  return t % 2;
end;

-- newer by less than half the tag range
function newer(a: tag_t; b: tag_t): boolean;
begin
  return (a + 4 - b) % 4 = 1;
end;

function busy(s: state_t): boolean;
begin
  return s = HEAD | s = FULL | s = PIXL | s = SKIP;
end;

function maxc(a: count_t; b: count_t): count_t;
begin
  if a > b then return a; else return b; endif;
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

procedure tok_pop();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < tok_n then tok_q[i] := tok_q[i+1]; else undefine tok_q[i]; endif;
  endfor;
  tok_n := tok_n - 1;
end;

procedure req_pop();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < req_n then req_q[i] := req_q[i+1]; else undefine req_q[i]; endif;
  endfor;
  req_n := req_n - 1;
end;

procedure dat_pop();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < dat_n then dat_q[i] := dat_q[i+1]; else undefine dat_q[i]; endif;
  endfor;
  dat_n := dat_n - 1;
end;

procedure desc_pop();
begin
  for i: 0..BURSTS-1 do
    if i + 1 < desc_n then desc_q[i] := desc_q[i+1]; else undefine desc_q[i]; endif;
  endfor;
  desc_n := desc_n - 1;
end;

procedure ic_pop();
begin
  for i: 0..BURSTS-1 do
    if i + 1 < ic_n then ic_q[i] := ic_q[i+1]; else undefine ic_q[i]; endif;
  endfor;
  ic_n := ic_n - 1;
end;

-- mark every read in flight as belonging to an earlier frame or reset
procedure mark_stale(reset: boolean);
begin
  for i: 0..DEPTH-1 do
    if i < req_n then req_q[i].stale := true; req_q[i].old := req_q[i].old | reset; endif;
    if i < dat_n then dat_q[i].stale := true; dat_q[i].old := dat_q[i].old | reset; endif;
  endfor;
  for i: 0..BURSTS-1 do
    if i < ic_n then ic_q[i].stale := true; ic_q[i].old := ic_q[i].old | reset; endif;
    if i < desc_n then desc_q[i].stale := true; desc_q[i].old := desc_q[i].old | reset; endif;
  endfor;
  if ar_valid then ar.stale := true; ar.old := ar.old | reset; endif;
  if r_valid then r_beat.stale := true; r_beat.old := r_beat.old | reset; endif;
end;

procedure clear_issue();
begin
  credits := JOBS;
  job_n := 0;
  undefine job_q;
  issue_busy := false;
  undefine issue_job;
  undefine issue_hdr_sent;
end;

procedure clear_crossings();
begin
  tok_n := 0;
  undefine tok_q;
  req_n := 0;
  undefine req_q;
  dat_n := 0;
  undefine dat_q;
end;

procedure clear_table();
begin
  for s: slot_t do
    table[s].state := FREE;
    undefine table[s].row;
    for w: word_t do good[s][w] := false; endfor;
  endfor;
end;

procedure core_clear();
begin
  running := false;
  flush := false;
  undefine frame_tag;
  seen_valid := false;
  undefine seen_tag;
  undefine seen_count;
  tok_count := 0;
  clear_table();
  fill_ptr := 0;
  confirm_ptr := 0;
  bound := 0;
  clear_issue();
  reads := 0;
  lane_low := 0;
end;

procedure drop_track();
begin
  drop := outstanding;
  if ar_valid then drop := drop + 1; endif;
  if ar_valid then ar_drop := true; endif;
  desc_n := 0;
  undefine desc_q;
end;

startstate
begin
  for b: buffer_t do
    for r: row_t do
      pixels[b][r] := 0;
      header[b][r] := 0;
    endfor;
  endfor;
  dec_tag := 1;
  dec_row := 0;
  dec_step := D_PIX;
  tok_wire_valid := false;
  undefine tok_wire;
  clear_crossings();
  noc_reset := false;
  ar_valid := false;
  undefine ar;
  ar_drop := false;
  outstanding := 0;
  drop := 0;
  desc_n := 0;
  undefine desc_q;
  ic_n := 0;
  undefine ic_q;
  ic_beat := 0;
  r_valid := false;
  undefine r_beat;
  core_reset := false;
  core_clear();
  drain := false;
end;

-- decoder
rule "decoder writes pixels"
  !drain & dec_row < ROWS & dec_step = D_PIX & (dec_tag = 1 | dec_row = 0)
==>
begin
  pixels[buffer_of(dec_tag)][dec_row] := dec_tag;
  dec_step := D_HDR;
end;

rule "decoder writes header"
  !drain & dec_row < ROWS & dec_step = D_HDR
==>
begin
  header[buffer_of(dec_tag)][dec_row] := dec_tag;
  dec_step := D_TOK;
end;

ruleset send: boolean do
rule "decoder finishes row"
  !drain & dec_row < ROWS & dec_step = D_TOK & !tok_wire_valid
==>
begin
  if send | dec_row = ROWS - 1 | dec_tag = 2 then
    tok_wire_valid := true;
    tok_wire.tag := dec_tag;
    tok_wire.row := dec_row;
  endif;
  dec_step := D_PIX;
  if dec_row = ROWS - 1 & dec_tag < 2 then
    dec_tag := dec_tag + 1;
    dec_row := 0;
  else
    dec_row := dec_row + 1;
  endif;
end;
endruleset;

-- token port
rule "token accepted"
  tok_wire_valid & !noc_reset & !core_reset & tok_n < DEPTH
==>
begin
  tok_q[tok_n] := tok_wire;
  tok_n := tok_n + 1;
  tok_wire_valid := false;
  undefine tok_wire;
end;

-- token decode
rule "token taken"
  tok_n > 0 & !core_reset & !noc_reset
==>
var t: token_t;
begin
  t := tok_q[0];
  tok_pop();
  if !seen_valid | newer(t.tag, seen_tag) then
    seen_valid := true;
    seen_tag := t.tag;
    seen_count := t.row + 1;
  elsif t.tag = seen_tag then
    seen_count := maxc(seen_count, t.row + 1);
  endif;
  if running & t.tag = frame_tag then
    if t.row < fill_ptr then cover "token for a row already fetched" true; endif;
    tok_count := maxc(tok_count, t.row + 1);
  elsif running then
    cover "token of the next frame" true;
  endif;
end;

-- frame start
rule "frame go"
  !core_reset & !drain
==>
begin
  mark_stale(false);
  clear_table();
  clear_issue();
  fill_ptr := 0;
  confirm_ptr := 0;
  bound := 0;
  lane_low := 0;
  if seen_valid then
    running := true;
    frame_tag := seen_tag;
    tok_count := seen_count;
  else
    running := false;
    undefine frame_tag;
    tok_count := 0;
  endif;
  flush := reads > 0;
end;

-- allocation in order of first use
rule "allocate"
  running & !flush & !core_reset & !noc_reset
  & fill_ptr < ROWS & fill_ptr <= bound + SLOTS - 1
  & fill_ptr < tok_count + SPEC & credits >= 2
  & !busy(table[fill_ptr % SLOTS].state)
==>
var s: slot_t;
begin
  s := fill_ptr % SLOTS;
  if table[s].state = DONE & table[s].row = fill_ptr then
    cover "resident row kept after abandoned reads" true;
    fill_ptr := fill_ptr + 1;
  else
    if table[s].state = DONE then cover "slot reused for a later row" true; endif;
    table[s].row := fill_ptr;
    for w: word_t do good[s][w] := false; endfor;
    if fill_ptr < tok_count then
      table[s].state := FULL;
      job_push(J_FULL, s, fill_ptr);
      credits := credits - 1;
    else
      -- the second credit is held for the job that the header decides
      table[s].state := HEAD;
      job_push(J_HDR, s, fill_ptr);
      credits := credits - 2;
    endif;
    fill_ptr := fill_ptr + 1;
  endif;
end;

rule "confirm"
  running & !flush & !core_reset & !noc_reset
  & confirm_ptr < fill_ptr & confirm_ptr < tok_count & credits >= 2
==>
var s: slot_t;
begin
  s := confirm_ptr % SLOTS;
  if table[s].state = WAIT & table[s].row = confirm_ptr then
    cover "late token confirms a waiting row" true;
    table[s].state := FULL;
    job_push(J_FULL, s, confirm_ptr);
    credits := credits - 1;
  endif;
  confirm_ptr := confirm_ptr + 1;
end;

-- issue: one request per step
rule "issue"
  !core_reset & !noc_reset & (issue_busy | job_n > 0) & req_n < DEPTH
==>
var j: job_t;
begin
  if !issue_busy then
    issue_job := job_q[0];
    job_pop();
    credits := credits + 1;
    issue_busy := true;
    issue_hdr_sent := false;
  endif;
  j := issue_job;
  req_q[req_n].slot := j.slot;
  req_q[req_n].row := j.row;
  req_q[req_n].buffer := buffer_of(frame_tag);
  req_q[req_n].stale := false;
  req_q[req_n].old := false;
  if j.kind != J_PIX & !issue_hdr_sent then
    req_q[req_n].kind := K_HDR;
    issue_hdr_sent := true;
    if j.kind = J_HDR then
      issue_busy := false;
    endif;
  else
    req_q[req_n].kind := K_PIX;
    issue_busy := false;
  endif;
  req_n := req_n + 1;
  reads := reads + 1;
  if !issue_busy then
    undefine issue_job;
    undefine issue_hdr_sent;
  endif;
end;

-- noc: read address channel
rule "ar load"
  !noc_reset & !core_reset & !ar_valid & req_n > 0 & outstanding < BURSTS
==>
begin
  ar := req_q[0];
  req_pop();
  ar_valid := true;
  ar_drop := false;
end;

rule "ar handshake"
  !noc_reset & ar_valid
==>
begin
  ic_q[ic_n] := ar;
  ic_n := ic_n + 1;
  outstanding := outstanding + 1;
  if !ar_drop then
    desc_q[desc_n] := ar;
    desc_n := desc_n + 1;
  elsif !core_reset then
    cover "address handshake completes after a core reset" true;
  endif;
  ar_valid := false;
  undefine ar;
  ar_drop := false;
  if core_reset then drop_track(); endif;
end;

-- interconnect returns beats in order
rule "memory beat"
  !noc_reset & ic_n > 0 & !r_valid
==>
var q: request_t;
begin
  q := ic_q[0];
  r_beat.kind := q.kind;
  r_beat.slot := q.slot;
  r_beat.row := q.row;
  r_beat.buffer := q.buffer;
  r_beat.word := ic_beat;
  r_beat.stale := q.stale;
  r_beat.old := q.old;
  if q.kind = K_HDR then
    r_beat.data := header[q.buffer][q.row];
    r_beat.last := true;
  else
    r_beat.data := pixels[q.buffer][q.row];
    r_beat.last := ic_beat = WORDS - 1;
  endif;
  r_valid := true;
  if r_beat.last then
    ic_pop();
    ic_beat := 0;
  else
    ic_beat := ic_beat + 1;
  endif;
end;

-- noc: read data channel
rule "r accepted"
  !noc_reset & r_valid & (core_reset | drop > 0 | dat_n < DEPTH)
==>
var b: beat_t;
begin
  b := r_beat;
  r_valid := false;
  undefine r_beat;
  if core_reset | drop > 0 then
    if !core_reset then cover "beat of an earlier core dropped" true; endif;
    if b.last then
      outstanding := outstanding - 1;
      if drop > 0 then drop := drop - 1; endif;
    endif;
    if core_reset then drop_track(); endif;
  else
    assert desc_n > 0 "beat without a descriptor";
    assert !b.old "beat from before a reset delivered";
    assert desc_q[0].slot = b.slot & desc_q[0].row = b.row & desc_q[0].kind = b.kind "beat does not match its descriptor";
    dat_q[dat_n] := b;
    dat_n := dat_n + 1;
    if b.last then
      outstanding := outstanding - 1;
      desc_pop();
    endif;
  endif;
end;

-- core: read data
rule "beat taken"
  !core_reset & !noc_reset & dat_n > 0
==>
var b: beat_t;
var s: slot_t;
var e: entry_t;
var all: boolean;
begin
  b := dat_q[0];
  dat_pop();
  if b.last then reads := reads - 1; endif;
  if flush then
    cover "old frame beat flushed" true;
    if reads = 0 then flush := false; endif;
  else
    assert !b.stale "stale beat reached the table";
    s := b.slot;
    e := table[s];
    if b.kind = K_HDR then
      assert e.state = HEAD | e.state = FULL "unexpected header";
      assert e.row = b.row "header for another row";
      if e.state = HEAD then
        if b.data = frame_tag then
          cover "speculative header matches" true;
          table[s].state := PIXL;
          job_push(J_PIX, s, e.row);
        elsif e.row < tok_count then
          cover "token came during a stale speculative read" true;
          table[s].state := FULL;
          job_push(J_FULL, s, e.row);
        else
          cover "stale header leaves the row to its token" true;
          table[s].state := WAIT;
          credits := credits + 1;
        endif;
      else
        if b.data = frame_tag then
          table[s].state := PIXL;
        else
          table[s].state := SKIP;
        endif;
      endif;
    else
      assert e.state = PIXL | e.state = SKIP "unexpected pixels";
      assert e.row = b.row "pixels for another row";
      good[s][b.word] := b.data = frame_tag & b.buffer = buffer_of(frame_tag);
      if b.word = WORDS - 1 then
        if e.state = PIXL then
          all := true;
          for w: word_t do all := all & good[s][w]; endfor;
          assert all "row complete with wrong data";
          table[s].state := DONE;
        else
          table[s].state := FAIL;
        endif;
      endif;
    endif;
  endif;
end;

-- lane reads and reports
function lane_read_ok(r: row_t): boolean;
var sl: slot_t;
begin
  sl := r % SLOTS;
  if !(r + RESERVE >= lane_low & r + RESERVE <= lane_low + SLOTS - 1) then return true; endif;
  if r < bound then return false; endif;
  if table[sl].state = DONE & table[sl].row > r then return false; endif;
  if table[sl].state = DONE & table[sl].row = r then
    for w: word_t do
      if !good[sl][w] then return false; endif;
    endfor;
  endif;
  return true;
end;

invariant "lane reads its row or a substitute"
  !running | core_reset | forall r: row_t do lane_read_ok(r) endforall;

-- the retire bound follows the lane
rule "lane row done"
  !drain & running & !core_reset & lane_low < ROWS - 1
==>
begin
  lane_low := lane_low + 1;
  if lane_low >= RESERVE & lane_low - RESERVE > bound then
    bound := lane_low - RESERVE;
    if fill_ptr < bound then fill_ptr := bound; endif;
    if confirm_ptr < bound then confirm_ptr := bound; endif;
  endif;
end;

-- resets
rule "core reset asserts"
  !core_reset & !drain
==>
begin
  core_reset := true;
  mark_stale(true);
  core_clear();
  clear_crossings();
  drop_track();
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
end;

rule "noc reset asserts"
  !noc_reset & !drain
==>
begin
  noc_reset := true;
  mark_stale(true);
  clear_crossings();
  ar_valid := false;
  undefine ar;
  ar_drop := false;
  outstanding := 0;
  drop := 0;
  desc_n := 0;
  undefine desc_q;
  ic_n := 0;
  undefine ic_q;
  ic_beat := 0;
  r_valid := false;
  undefine r_beat;
  -- core abandons its reads
  clear_issue();
  reads := 0;
  flush := false;
  for s: slot_t do
    if busy(table[s].state) then
      table[s].state := FREE;
      undefine table[s].row;
      for w: word_t do good[s][w] := false; endfor;
    endif;
  endfor;
  fill_ptr := bound;
  confirm_ptr := bound;
end;

rule "noc reset releases"
  noc_reset
==>
begin
  noc_reset := false;
end;

function settled(): boolean;
begin
  if core_reset | noc_reset | ar_valid | outstanding > 0 | reads > 0 | flush
     | job_n > 0 | issue_busy | dat_n > 0 | req_n > 0 | tok_n > 0 | tok_wire_valid then
    return false;
  endif;
  if !running then return true; endif;
  for r: row_t do
    if r >= bound & r < bound + SLOTS & r < tok_count then
      if !((table[r % SLOTS].state = DONE | table[r % SLOTS].state = FAIL) & table[r % SLOTS].row = r) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- drain: a stuck state here is a deadlock
rule "drain"
  !drain
==>
begin
  drain := true;
end;

rule "settled"
  drain & settled()
==>
begin
  drain := false;
end;

-- properties
invariant "drop count"
  core_reset | outstanding + (ar_valid & ar_drop ? 1 : 0) = drop + desc_n;

function owns(q: request_t): boolean;
begin
  return q.stale | (busy(table[q.slot].state) & table[q.slot].row = q.row);
end;

invariant "live reads own their slot"
  (forall i: 0..DEPTH-1 do i >= req_n | owns(req_q[i]) endforall)
  & (!ar_valid | ar_drop | owns(ar))
  & (forall i: 0..BURSTS-1 do i >= desc_n | owns(desc_q[i]) endforall)
  & (forall i: 0..DEPTH-1 do i >= dat_n | dat_q[i].stale
       | (busy(table[dat_q[i].slot].state) & table[dat_q[i].slot].row = dat_q[i].row) endforall)
  & (forall i: 0..JOBS-1 do i >= job_n
       | (busy(table[job_q[i].slot].state) & table[job_q[i].slot].row = job_q[i].row) endforall);

function path_moves(): boolean;
begin
  if core_reset | noc_reset then return true; endif;
  if (issue_busy | job_n > 0) & req_n < DEPTH then return true; endif;
  if !ar_valid & req_n > 0 & outstanding < BURSTS then return true; endif;
  if ar_valid then return true; endif;
  if ic_n > 0 & !r_valid then return true; endif;
  if r_valid & (drop > 0 | dat_n < DEPTH) then return true; endif;
  if dat_n > 0 then return true; endif;
  return false;
end;

invariant "read path moves"
  (reads = 0 & job_n = 0 & !issue_busy) | path_moves();


function heads(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if table[s].state = HEAD then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "credits cover every job and header"
  credits + job_n + heads() = JOBS;
