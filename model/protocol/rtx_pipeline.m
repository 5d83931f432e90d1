-- Scoreboard and lookup pipeline, cycle by cycle

const
  SEQ: 8;
  HALF: 4;
  CONNS: 2;
  SLOTS: 4;
  GROUP: 2;
  GROUPS: 2;
  CREDIT: 2;
  CSLOTS: 1;
  FETCH_DEPTH: 1;
  RELEASE_DEPTH: 2;
  STAGES: 9;

  -- rules proposed against the interface, false to replay the counterexamples
  FIX_EVENT_AFTER_APPEND: true;
  FIX_LOOKUP_END: true;

type
  seq_t: 0..SEQ-1;
  conn_t: 0..CONNS-1;
  slot_t: 0..SLOTS-1;
  group_t: 0..GROUPS-1;
  find_t: -1..SLOTS-1;
  cslot_t: 0..CSLOTS-1;
  ccount_t: 0..CSLOTS;
  cptr_t: 0..2*CSLOTS-1;
  stage_t: 1..STAGES;

  word_t: record
    una: seq_t;
    hole: boolean;
    requested: boolean;
  end;

  event_t: record
    valid: boolean;
    conn: conn_t;
    cum: seq_t;
    sack: boolean;
    timeout: boolean;
    replay: boolean;
    read: word_t;
    index_valid: array [group_t] of boolean;
    index_start: array [group_t] of seq_t;
    result: word_t;
    fetch: boolean;
    needed: boolean;
    seen_end: seq_t;
    start: seq_t;
    group: group_t;
    found: boolean;
    bank_valid: array [0..GROUP-1] of boolean;
    bank_start: array [0..GROUP-1] of seq_t;
  end;

  record_t: record
    valid: boolean;
    start: seq_t;
  end;

  append_t: enum { idle, record_write, opener_read, opener_write, completion_write };

  release_t: record
    una: seq_t;
    tail: cptr_t;
  end;

  walk_t: enum { walk_idle, walk_read, walk_offer };

var
  phase: 0..1;

  -- macros
  scoreboard: array [conn_t] of word_t;
  index_valid: array [group_t] of boolean;
  index_start: array [group_t] of seq_t;
  bank: array [0..GROUP-1] of array [group_t] of record_t;

  -- registers
  pipe: array [stage_t] of event_t;
  bypass_valid: boolean;
  bypass_conn: conn_t;
  bypass_word: word_t;
  rec_tail: slot_t;
  head_group: group_t;
  head_valid: boolean;
  pending_timeout: boolean;
  cpl_head: cptr_t;
  cpl_count: ccount_t;
  append_state: append_t;
  append_slot: slot_t;
  append_start: seq_t;
  append_wait: 0..3;
  fetch_count: 0..FETCH_DEPTH;
  fetch_start: array [0..FETCH_DEPTH-1] of seq_t;
  release_count: 0..RELEASE_DEPTH;
  release_queue: array [0..RELEASE_DEPTH-1] of release_t;
  walk: walk_t;
  walk_stop: seq_t;

  -- transmit side and checker state, connection 0 only carries data
  snd: seq_t;
  tcp_una: seq_t;
  cpl_due: boolean;
  cpl_credit: ccount_t;
  reference: array [conn_t] of word_t;
  cpl_stop: array [cslot_t] of seq_t;

function rel(x: seq_t; base: seq_t): -HALF..HALF-1;
var d: seq_t;
begin
  d := (x - base + SEQ) % SEQ;
  if d >= HALF then
    return d - SEQ;
  endif;
  return d;
end;

-- sequential update, also the reference
function update(w: word_t; cum: seq_t; sack: boolean; timeout: boolean; room: boolean): word_t;
var
  next: word_t;
begin
  next := w;
  if (cum - w.una + SEQ) % SEQ < HALF then
    next.una := cum;
    next.hole := sack | (w.hole & cum = w.una);
  endif;
  next.requested := w.requested & next.una = w.una & next.hole & !timeout;
  if (timeout | next.hole & !next.requested) & room & next.hole then
    next.requested := true;
  endif;
  return next;
end;

function wants_fetch(w: word_t; timeout: boolean): boolean;
begin
  return timeout | w.hole & !w.requested;
end;

-- greatest valid group start not above p
function pick_group(ev: event_t; p: seq_t): find_t;
var best: find_t;
begin
  best := -1;
  for g: group_t do
    if ev.index_valid[g] & rel(ev.index_start[g], ev.result.una) <= rel(p, ev.result.una) then
      if best = -1 then
        best := g;
      elsif rel(ev.index_start[g], ev.result.una) > rel(ev.index_start[best], ev.result.una) then
        best := g;
      endif;
    endif;
  endfor;
  return best;
end;

function requests_in_flight(): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for k: 5..STAGES-1 do
    if pipe[k].valid & pipe[k].fetch then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function events_before_release(): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for k: 1..4 do
    if pipe[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function opener_held(): boolean;
begin
  return rec_tail % GROUP = 0 & rec_tail / GROUP = head_group & head_valid;
end;

-- last FPDU that an event may refer to
function usable_end(): seq_t;
var
  stop: seq_t;
begin
  stop := snd;
  if cpl_due then
    stop := (stop + SEQ - 1) % SEQ;
  endif;
  if FIX_EVENT_AFTER_APPEND & !cpl_due
     & (append_state = record_write | append_state = opener_read | append_state = opener_write) then
    stop := (stop + SEQ - 1) % SEQ;
  endif;
  return stop;
end;

procedure clear_event(k: stage_t);
begin
  undefine pipe[k];
  pipe[k].valid := false;
end;

-- keep the other connection at una 0 once its events have written
procedure rebase_other();
var shift: seq_t;
begin
  for k: 1..3 do
    if pipe[k].valid & pipe[k].conn = 1 then
      return;
    endif;
  endfor;
  shift := scoreboard[1].una;
  scoreboard[1].una := 0;
  reference[1].una := (reference[1].una + SEQ - shift) % SEQ;
  if bypass_valid & bypass_conn = 1 then
    bypass_word.una := (bypass_word.una + SEQ - shift) % SEQ;
  endif;
end;

-- shift every sequence value of connection 0 so that its una is 0
procedure rebase_data();
var shift: seq_t;
begin
  for k: 1..3 do
    if pipe[k].valid & pipe[k].conn = 0 then
      return;
    endif;
  endfor;
  shift := scoreboard[0].una;
  if shift = 0 then
    return;
  endif;
  scoreboard[0].una := 0;
  reference[0].una := (reference[0].una + SEQ - shift) % SEQ;
  if bypass_valid & bypass_conn = 0 then
    bypass_word.una := (bypass_word.una + SEQ - shift) % SEQ;
  endif;
  for g: group_t do
    if !isundefined(index_start[g]) then
      index_start[g] := (index_start[g] + SEQ - shift) % SEQ;
    endif;
    for b: 0..GROUP-1 do
      if !isundefined(bank[b][g].start) then
        bank[b][g].start := (bank[b][g].start + SEQ - shift) % SEQ;
      endif;
    endfor;
  endfor;
  for c: cslot_t do
    if !isundefined(cpl_stop[c]) then
      cpl_stop[c] := (cpl_stop[c] + SEQ - shift) % SEQ;
    endif;
  endfor;
  for i: 0..FETCH_DEPTH-1 do
    if !isundefined(fetch_start[i]) then
      fetch_start[i] := (fetch_start[i] + SEQ - shift) % SEQ;
    endif;
  endfor;
  for i: 0..RELEASE_DEPTH-1 do
    if !isundefined(release_queue[i].una) then
      release_queue[i].una := (release_queue[i].una + SEQ - shift) % SEQ;
    endif;
  endfor;
  if !isundefined(walk_stop) then
    walk_stop := (walk_stop + SEQ - shift) % SEQ;
  endif;
  if !isundefined(append_start) then
    append_start := (append_start + SEQ - shift) % SEQ;
  endif;
  snd := (snd + SEQ - shift) % SEQ;
  tcp_una := (tcp_una + SEQ - shift) % SEQ;
  for k: 4..STAGES do
    if pipe[k].valid & pipe[k].conn = 0 then
      alias ev: pipe[k] do
        if !isundefined(ev.cum) then
          ev.cum := (ev.cum + SEQ - shift) % SEQ;
        endif;
        if !isundefined(ev.read.una) then
          ev.read.una := (ev.read.una + SEQ - shift) % SEQ;
        endif;
        if !isundefined(ev.result.una) then
          ev.result.una := (ev.result.una + SEQ - shift) % SEQ;
        endif;
        if !isundefined(ev.start) then
          ev.start := (ev.start + SEQ - shift) % SEQ;
        endif;
        for g: group_t do
          if !isundefined(ev.index_start[g]) then
            ev.index_start[g] := (ev.index_start[g] + SEQ - shift) % SEQ;
          endif;
        endfor;
        for b: 0..GROUP-1 do
          if !isundefined(ev.bank_start[b]) then
            ev.bank_start[b] := (ev.bank_start[b] + SEQ - shift) % SEQ;
          endif;
        endfor;
      endalias;
    endif;
  endfor;
end;

startstate
begin
  phase := 0;
  for c: conn_t do
    scoreboard[c].una := 0;
    scoreboard[c].hole := false;
    scoreboard[c].requested := false;
    reference[c] := scoreboard[c];
  endfor;
  for g: group_t do
    index_valid[g] := false;
    undefine index_start[g];
    for b: 0..GROUP-1 do
      bank[b][g].valid := false;
      undefine bank[b][g].start;
    endfor;
  endfor;
  for k: stage_t do
    clear_event(k);
  endfor;
  bypass_valid := false;
  undefine bypass_conn;
  undefine bypass_word;
  rec_tail := 0;
  head_group := 0;
  head_valid := false;
  pending_timeout := false;
  cpl_head := 0;
  cpl_count := 0;
  append_state := idle;
  undefine append_slot;
  undefine append_start;
  append_wait := 0;
  fetch_count := 0;
  undefine fetch_start;
  release_count := 0;
  undefine release_queue;
  walk := walk_idle;
  undefine walk_stop;
  snd := 0;
  tcp_una := 0;
  cpl_due := false;
  cpl_credit := 0;
  undefine cpl_stop;
end;

-- one clock cycle with the inputs chosen by the rule set
-- ack: 0 none, 1 advance by one FPDU, 2 SACK above una, 3 timeout, 4 other connection
-- rec: 0 none, 1 record, 2 record whose completion follows, 3 completion
-- ready: fch_ready and cpl_ready together
-- The other connection never has two events in flight before U2, since the same-connection
-- bypass is covered by connection 0 and the cut keeps the run inside five minutes.
ruleset ack: 0..4 do
ruleset rec: 0..3 do
ruleset ready: boolean do
  rule "cycle"
    (ack != 1 & ack != 3 | rel(usable_end(), tcp_una) >= 1)
    & (ack != 2 | rel(usable_end(), tcp_una) >= 2)
    & (ack != 4 | !exists k: 1..3 do pipe[k].valid & pipe[k].conn = 1 endexists)
    & (rec = 0 | rec = 3 & cpl_due
       | (rec = 1 | rec = 2) & !cpl_due & rel(snd, tcp_una) < CREDIT & cpl_credit < CSLOTS)
  ==>
  var
    sb_access: 0..4;
    index_access: 0..4;
    bank_access: array [0..GROUP-1] of 0..4;
    ring_access: 0..4;
    ev: event_t;
    room: boolean;
    g: find_t;
    best: find_t;
    rel_ready: boolean;
    rec_ready: boolean;
    take_event: boolean;
    offered: boolean;
  begin
    sb_access := 0;
    index_access := 0;
    for b: 0..GROUP-1 do
      bank_access[b] := 0;
    endfor;
    ring_access := 0;

    -- stage 9: request into the fetch queue
    if pipe[9].valid & pipe[9].fetch & pipe[9].found then
      assert fetch_count < FETCH_DEPTH "fetch queue overflow";
      fetch_start[fetch_count] := pipe[9].start;
      fetch_count := fetch_count + 1;
    endif;

    -- stage 8: record comparators
    if pipe[8].valid & pipe[8].fetch then
      best := -1;
      for b: 0..GROUP-1 do
        if pipe[8].bank_valid[b] & rel(pipe[8].bank_start[b], pipe[8].result.una) <= rel(pipe[8].start, pipe[8].result.una) then
          if best = -1 then
            best := b;
          elsif rel(pipe[8].bank_start[b], pipe[8].result.una) > rel(pipe[8].bank_start[best], pipe[8].result.una) then
            best := b;
          endif;
        endif;
      endfor;
      if FIX_LOOKUP_END & best != -1 then
        if rel(pipe[8].bank_start[best], pipe[8].start) < 0 then
          best := -1;
        endif;
      endif;
      if pipe[8].needed then
        assert best != -1 "hole flagged as requested but no record found";
      endif;
      if best != -1 then
        assert pipe[8].bank_start[best] = pipe[8].start "fetch names an FPDU that does not hold the hole start";
        pipe[8].found := true;
      endif;
    endif;

    -- stage 6: bank read
    if pipe[6].valid & pipe[6].fetch then
      assert phase = 0 "bank read on an odd cycle";
      for b: 0..GROUP-1 do
        bank_access[b] := bank_access[b] + 1;
        pipe[6].bank_valid[b] := bank[b][pipe[6].group].valid;
        if bank[b][pipe[6].group].valid then
          pipe[6].bank_start[b] := bank[b][pipe[6].group].start;
        endif;
      endfor;
    endif;

    -- stage 5: group comparators for the hole start and for una
    if pipe[5].valid & pipe[5].conn = 0 then
      g := pick_group(pipe[5], pipe[5].result.una);
      if g != -1 then
        head_group := g;
        head_valid := true;
      endif;
      if pipe[5].fetch then
        g := pick_group(pipe[5], pipe[5].start);
        if g = -1 then
          pipe[5].fetch := false;
          assert !pipe[5].needed "hole flagged as requested but no group found";
        else
          pipe[5].group := g;
        endif;
      endif;
    endif;

    -- stage 3: U1 takes the bypass for the same connection
    if pipe[3].valid then
      if bypass_valid & bypass_conn = pipe[3].conn then
        pipe[3].read := bypass_word;
      endif;
    endif;

    -- stage 4: U2, scoreboard write, hole select, release request
    if pipe[4].valid then
      assert phase = 0 "scoreboard write on an odd cycle";
      alias ev4: pipe[4] do
        if ev4.replay then
          ev4.cum := ev4.read.una;
        endif;
        room := fetch_count + requests_in_flight() < FETCH_DEPTH;
        ev4.result := update(ev4.read, ev4.cum, ev4.sack, ev4.timeout, room);
        ev4.fetch := room & wants_fetch(update(ev4.read, ev4.cum, ev4.sack, ev4.timeout, false), ev4.timeout);
        if ev4.conn = 1 then
          ev4.fetch := false;
        endif;
        ev4.start := ev4.result.una;
        ev4.needed := false;
        if ev4.conn = 0 then
          ev4.needed := rel(ev4.start, ev4.seen_end) < 0;
        endif;
        if ev4.timeout & !room then
          pending_timeout := true;
        endif;

        reference[ev4.conn] := update(reference[ev4.conn], ev4.cum, ev4.sack, ev4.timeout, room);
        assert ev4.result = reference[ev4.conn] "pipelined result differs from sequential";

        sb_access := sb_access + 1;
        scoreboard[ev4.conn] := ev4.result;
        bypass_valid := true;
        bypass_conn := ev4.conn;
        bypass_word := ev4.result;

        if ev4.conn = 0 & ev4.result.una != ev4.read.una then
          assert release_count < RELEASE_DEPTH "release queue overflow";
          release_queue[release_count].una := ev4.result.una;
          release_queue[release_count].tail := (cpl_head + cpl_count) % (2 * CSLOTS);
          release_count := release_count + 1;
        endif;
      endalias;
    else
      bypass_valid := false;
      undefine bypass_conn;
      undefine bypass_word;
    endif;

    -- stage 1: scoreboard and coarse index read
    if pipe[1].valid then
      assert phase = 1 "scoreboard read on an even cycle";
      sb_access := sb_access + 1;
      index_access := index_access + 1;
      pipe[1].read := scoreboard[pipe[1].conn];
      if pipe[1].conn = 0 then
        pipe[1].seen_end := usable_end();
      endif;
      pipe[1].index_valid := index_valid;
      for k: group_t do
        if index_valid[k] then
          pipe[1].index_start[k] := index_start[k];
        else
          undefine pipe[1].index_start[k];
        endif;
      endfor;
    endif;

    -- append unit
    switch append_state
    case record_write:
      if phase = 1 then
        if append_slot % GROUP = 0 then
          for b: 1..GROUP-1 do
            bank_access[b] := bank_access[b] + 1;
            bank[b][append_slot / GROUP].valid := false;
            undefine bank[b][append_slot / GROUP].start;
          endfor;
        else
          assert !bank[append_slot % GROUP][append_slot / GROUP].valid "live record overwritten";
        endif;
        bank_access[append_slot % GROUP] := bank_access[append_slot % GROUP] + 1;
        bank[append_slot % GROUP][append_slot / GROUP].valid := true;
        bank[append_slot % GROUP][append_slot / GROUP].start := append_start;
        append_state := idle;
        undefine append_slot;
        undefine append_start;
      endif;
    case opener_read:
      if phase = 0 then
        index_access := index_access + 1;
        append_state := opener_write;
        append_wait := 1;
      endif;
    case opener_write:
      if append_wait > 0 then
        append_wait := append_wait - 1;
      else
        assert phase = 0 "coarse index write on an odd cycle";
        index_access := index_access + 1;
        index_valid[append_slot / GROUP] := true;
        index_start[append_slot / GROUP] := append_start;
        append_state := record_write;
      endif;
    case completion_write:
      if phase = 0 then
        ring_access := ring_access + 1;
        append_state := idle;
      endif;
    endswitch;

    -- release engine
    switch walk
    case walk_read:
      if phase = 1 then
        ring_access := ring_access + 1;
        walk_stop := cpl_stop[cpl_head % CSLOTS];
        walk := walk_offer;
      endif;
    case walk_offer:
      if (release_queue[0].una - walk_stop + SEQ) % SEQ >= HALF then
        walk := walk_idle;
        undefine walk_stop;
        for i: 0..RELEASE_DEPTH-2 do
          release_queue[i] := release_queue[i + 1];
        endfor;
        undefine release_queue[RELEASE_DEPTH-1];
        release_count := release_count - 1;
      elsif ready then
        assert rel(tcp_una, walk_stop) >= 0 "completion released before it is covered";
        undefine cpl_stop[cpl_head % CSLOTS];
        cpl_head := (cpl_head + 1) % (2 * CSLOTS);
        cpl_count := cpl_count - 1;
        cpl_credit := cpl_credit - 1;
        walk := walk_idle;
        undefine walk_stop;
      endif;
    case walk_idle:
      if release_count > 0 then
        if release_queue[0].tail = cpl_head then
          for i: 0..RELEASE_DEPTH-2 do
            release_queue[i] := release_queue[i + 1];
          endfor;
          undefine release_queue[RELEASE_DEPTH-1];
          release_count := release_count - 1;
        else
          walk := walk_read;
        endif;
      endif;
    endswitch;

    -- fetch queue drain
    if ready & fetch_count > 0 then
      for i: 0..FETCH_DEPTH-1 do
        if i + 1 < fetch_count then
          fetch_start[i] := fetch_start[(i + 1) % FETCH_DEPTH];
        endif;
      endfor;
      undefine fetch_start[fetch_count - 1];
      fetch_count := fetch_count - 1;
    endif;

    -- record and completion port
    rec_ready := append_state = idle & append_wait = 0;
    if rec = 1 | rec = 2 then
      rec_ready := rec_ready & !opener_held();
    elsif rec = 3 then
      rec_ready := rec_ready & cpl_count < CSLOTS;
    endif;
    if rec != 0 & rec_ready then
      if rec = 3 then
        cpl_stop[(cpl_head + cpl_count) % CSLOTS] := snd;
        cpl_count := cpl_count + 1;
        cpl_credit := cpl_credit + 1;
        cpl_due := false;
        append_state := completion_write;
      else
        append_slot := rec_tail;
        append_start := snd;
        if rec_tail % GROUP = 0 then
          for b: 0..GROUP-1 do
            if bank[b][rec_tail / GROUP].valid then
              assert rel((bank[b][rec_tail / GROUP].start + 1) % SEQ, scoreboard[0].una) <= 0 "live record overwritten";
            endif;
          endfor;
          append_state := opener_read;
        else
          append_state := record_write;
        endif;
        rec_tail := (rec_tail + 1) % SLOTS;
        snd := (snd + 1) % SEQ;
        cpl_due := rec = 2;
      endif;
    endif;

    rebase_other();
    rebase_data();

    -- drop fields that later stages do not use
    if pipe[4].valid then
      if pipe[4].conn = 1 then
        clear_event(4);
      else
        undefine pipe[4].read;
        undefine pipe[4].cum;
        undefine pipe[4].sack;
        undefine pipe[4].timeout;
        undefine pipe[4].replay;
        undefine pipe[4].seen_end;
      endif;
    endif;
    if pipe[5].valid then
      if !pipe[5].fetch then
        clear_event(5);
      else
        undefine pipe[5].index_valid;
        undefine pipe[5].index_start;
      endif;
    endif;
    if pipe[8].valid then
      if !pipe[8].found then
        clear_event(8);
      else
        undefine pipe[8].bank_valid;
        undefine pipe[8].bank_start;
        undefine pipe[8].result;
        undefine pipe[8].group;
        undefine pipe[8].needed;
      endif;
    endif;

    -- shift the pipeline
    for k: 2..STAGES do
      pipe[STAGES + 2 - k] := pipe[STAGES + 1 - k];
    endfor;
    clear_event(1);

    -- accept an event or a timeout replay in the even slot
    take_event := phase = 0 & release_count + events_before_release() < RELEASE_DEPTH;
    offered := ack != 0 | pending_timeout;
    if take_event & offered then
      undefine ev;
      ev.valid := true;
      ev.found := false;
      ev.fetch := false;
      ev.replay := false;
      if ack = 0 then
        ev.conn := 0;
        ev.cum := 0;
        ev.sack := false;
        ev.timeout := true;
        ev.replay := true;
        pending_timeout := false;
      elsif ack = 4 then
        ev.conn := 1;
        ev.cum := (reference[1].una + 1) % SEQ;
        ev.sack := false;
        ev.timeout := false;
      else
        ev.conn := 0;
        ev.cum := (tcp_una + (ack = 1 ? 1 : 0)) % SEQ;
        ev.sack := ack = 2;
        ev.timeout := ack = 3;
        tcp_una := ev.cum;
      endif;
      pipe[1] := ev;
    endif;

    -- check the single-port macros
    assert sb_access <= 1 "scoreboard macro accessed twice in one cycle";
    assert index_access <= 1 "coarse index macro accessed twice in one cycle";
    for b: 0..GROUP-1 do
      assert bank_access[b] <= 1 "record bank accessed twice in one cycle";
    endfor;
    assert ring_access <= 1 "completion ring accessed twice in one cycle";

    phase := 1 - phase;
  end;
end;
end;
end;

liveness "events keep being accepted"
  pipe[1].valid;
