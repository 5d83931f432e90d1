-- Retransmit engine messages, one connection

const
  SEQ: 16;
  HALF: 8;
  HOLES: 2;
  SLOTS: 4;
  GROUP: 2;
  GROUPS: 2;
  CREDIT: 2;
  CSLOTS: 2;
  FETCH_DEPTH: 1;
  SENT_DEPTH: 5;
  OPENS: 1;

  -- rules proposed against the interface, false to replay the counterexamples
  FIX_RELEASE_GEN: true;
  FIX_TAIL_WRAP: true;
  FIX_GEN_REUSE: true;
  FIX_LOOKUP_END: true;

type
  seq_t: 0..SEQ-1;
  rel_t: -HALF..HALF-1;
  off_t: 0..HALF;
  len_t: 1..2;
  slot_t: 0..SLOTS-1;
  find_t: -1..SLOTS-1;
  group_t: 0..GROUPS-1;
  cslot_t: 0..CSLOTS-1;
  ccount_t: 0..CSLOTS;
  ctail_t: 0..2*CSLOTS-1;
  hole_t: 0..HOLES-1;
  nhole_t: 0..HOLES;
  gen_t: 0..2;
  open_id_t: 0..OPENS;
  order_t: -1..CSLOTS-1;
  num_t: -32..64;
  fetch_n_t: 0..FETCH_DEPTH;
  sent_n_t: 0..SENT_DEPTH;

  record_t: record
    valid: boolean;
    start: seq_t;
    len: len_t;
  end;

  completion_t: record
    valid: boolean;
    stop: seq_t;
    order: order_t;
    open_id: open_id_t;
  end;

  fetch_t: record
    start: seq_t;
    len: len_t;
    gen: gen_t;
    open_id: open_id_t;
  end;

  ack_t: record
    full: boolean;
    cum: seq_t;
    sack_valid: array [0..1] of boolean;
    sack_start: array [0..1] of seq_t;
    sack_end: array [0..1] of seq_t;
    timeout: boolean;
  end;

  release_t: record
    full: boolean;
    una: seq_t;
    tail: ctail_t;
    gen: gen_t;
  end;

var
  -- engine
  conn_open: boolean;
  gen: gen_t;
  una: seq_t;
  ranges: nhole_t;
  range_start: array [hole_t] of off_t;
  range_end: array [hole_t] of off_t;
  requested: array [hole_t] of boolean;
  pending_timeout: boolean;
  rec: array [slot_t] of record_t;
  rec_tail: slot_t;
  head_group: group_t;
  cpl: array [cslot_t] of completion_t;
  cpl_head: ctail_t;
  cpl_count: ccount_t;
  fetch_queue: array [0..FETCH_DEPTH-1] of fetch_t;
  fetch_count: fetch_n_t;
  release: release_t;

  -- links
  ack_link: ack_t;

  -- transmit side and receiver
  snd_nxt: seq_t;
  tcp_una: seq_t;
  unsent_full: boolean;
  unsent_len: len_t;
  unsent_cpl: boolean;
  cpl_credit: ccount_t;
  sent_base: seq_t;
  sent_count: sent_n_t;
  sent_len: array [0..SENT_DEPTH-1] of len_t;
  rcv_nxt: seq_t;
  got: array [seq_t] of boolean;

  -- checker state
  open_id: open_id_t;
  opens_left: 0..OPENS;
  early_appends: 0..2;

-- serial arithmetic
function add(a: seq_t; b: num_t): seq_t;
begin
  return (a + b + 4 * SEQ) % SEQ;
end;

function rel(x: seq_t; base: seq_t): rel_t;
var d: 0..SEQ-1;
begin
  d := (x - base + SEQ) % SEQ;
  if d >= HALF then
    return d - SEQ;
  endif;
  return d;
end;

function slot_live(s: slot_t): boolean;
begin
  return rec[s].valid & rel(add(rec[s].start, rec[s].len), una) > 0;
end;

-- find the record holding p
function lookup(p: seq_t; check_end: boolean): find_t;
var best: find_t;
begin
  best := -1;
  for s: slot_t do
    if rec[s].valid & rel(rec[s].start, una) <= rel(p, una) then
      if best = -1 then
        best := s;
      elsif rel(rec[s].start, una) > rel(rec[best].start, una) then
        best := s;
      endif;
    endif;
  endfor;
  if check_end & best != -1 then
    if rel(add(rec[best].start, rec[best].len), una) <= rel(p, una) then
      best := -1;
    endif;
  endif;
  return best;
end;

-- true FPDU holding p, from what was sent
function sent_start(p: seq_t): num_t;
var at: seq_t;
begin
  at := sent_base;
  for i: 0..SENT_DEPTH-1 do
    if i < sent_count then
      if rel(p, una) >= rel(at, una) & rel(p, una) < rel(add(at, sent_len[i]), una) then
        return at;
      endif;
      at := add(at, sent_len[i]);
    endif;
  endfor;
  return -1;
end;

function sent_end(): seq_t;
var at: seq_t;
begin
  at := sent_base;
  for i: 0..SENT_DEPTH-1 do
    if i < sent_count then
      at := add(at, sent_len[i]);
    endif;
  endfor;
  return at;
end;

-- drop sent FPDUs below the engine's una
procedure prune_sent();
begin
  while sent_count > 0 & rel(add(sent_base, sent_len[0]), una) <= 0 do
    sent_base := add(sent_base, sent_len[0]);
    for i: 0..SENT_DEPTH-2 do
      if i + 1 < sent_count then
        sent_len[i] := sent_len[i + 1];
      else
        undefine sent_len[i];
      endif;
    endfor;
    undefine sent_len[SENT_DEPTH-1];
    sent_count := sent_count - 1;
  end;
end;

function unacked_fpdus(): num_t;
var at: seq_t; n: num_t;
begin
  at := sent_base;
  n := 0;
  for i: 0..SENT_DEPTH-1 do
    if i < sent_count then
      if rel(add(at, sent_len[i]), tcp_una) > 0 then
        n := n + 1;
      endif;
      at := add(at, sent_len[i]);
    endif;
  endfor;
  return n;
end;

procedure receive(p: seq_t);
begin
  if rel(p, rcv_nxt) >= 0 & rel(p, snd_nxt) < 0 then
    got[p] := true;
  endif;
  while got[rcv_nxt] do
    got[rcv_nxt] := false;
    rcv_nxt := add(rcv_nxt, 1);
  end;
end;

-- renumber the generation once nothing of an earlier open is left
procedure normalize_gen();
begin
  for i: 0..FETCH_DEPTH-1 do
    if i < fetch_count then
      if fetch_queue[i].gen != gen | fetch_queue[i].open_id != open_id then
        return;
      endif;
    endif;
  endfor;
  if release.full then
    if release.gen != gen then
      return;
    endif;
    release.gen := 0;
  endif;
  for i: 0..FETCH_DEPTH-1 do
    if i < fetch_count then
      fetch_queue[i].gen := 0;
      fetch_queue[i].open_id := 0;
    endif;
  endfor;
  for c: cslot_t do
    if cpl[c].valid then
      cpl[c].open_id := 0;
    endif;
  endfor;
  gen := 0;
  open_id := 0;
end;

-- rotate the rings so that the record tail is in group 0 and the completion head is slot 0
procedure rotate_rings();
var
  moved_rec: array [slot_t] of record_t;
  moved_cpl: array [cslot_t] of completion_t;
  turn: 0..2*CSLOTS-1;
begin
  if rec_tail >= GROUP then
    for s: slot_t do
      moved_rec[s] := rec[(s + GROUP) % SLOTS];
    endfor;
    rec := moved_rec;
    rec_tail := rec_tail - GROUP;
    head_group := (head_group + GROUPS - 1) % GROUPS;
  endif;
  turn := cpl_head;
  if turn != 0 then
    for c: cslot_t do
      moved_cpl[c] := cpl[(c + turn) % CSLOTS];
    endfor;
    cpl := moved_cpl;
    cpl_head := 0;
    if release.full then
      if FIX_TAIL_WRAP then
        release.tail := (release.tail + 2 * CSLOTS - turn) % (2 * CSLOTS);
      else
        release.tail := (release.tail + 2 * CSLOTS - turn) % CSLOTS;
      endif;
    endif;
  endif;
end;

procedure emit_completion(status: boolean);
begin
  alias entry: cpl[cpl_head % CSLOTS] do
    assert entry.valid "completion released from an empty slot";
    assert entry.order = 0 "completion out of append order";
    if !status then
      assert entry.open_id = open_id "completion released into another connection";
      assert rel(tcp_una, entry.stop) >= 0 "completion released before it is covered";
    endif;
    undefine entry;
    entry.valid := false;
  endalias;
  for c: cslot_t do
    if cpl[c].valid then
      cpl[c].order := cpl[c].order - 1;
    endif;
  endfor;
  cpl_head := (cpl_head + 1) % (2 * CSLOTS);
  cpl_count := cpl_count - 1;
  cpl_credit := cpl_credit - 1;
end;

procedure flush_completions();
begin
  while cpl_count > 0 do
    emit_completion(true);
  end;
end;

procedure close_connection();
begin
  conn_open := false;
  pending_timeout := false;
  flush_completions();
  rotate_rings();
end;

procedure clear_ranges();
begin
  ranges := 0;
  for k: hole_t do
    undefine range_start[k];
    undefine range_end[k];
    requested[k] := false;
  endfor;
end;

-- shift every stored sequence so that una is 0
procedure normalize();
var
  shift: seq_t;
  moved_got: array [seq_t] of boolean;
begin
  shift := una;
  if shift = 0 then
    return;
  endif;
  una := 0;
  for s: slot_t do
    if rec[s].valid then
      rec[s].start := add(rec[s].start, -shift);
    endif;
  endfor;
  for c: cslot_t do
    if cpl[c].valid then
      cpl[c].stop := add(cpl[c].stop, -shift);
    endif;
  endfor;
  for i: 0..FETCH_DEPTH-1 do
    if i < fetch_count then
      fetch_queue[i].start := add(fetch_queue[i].start, -shift);
    endif;
  endfor;
  if release.full then
    release.una := add(release.una, -shift);
  endif;
  if ack_link.full then
    ack_link.cum := add(ack_link.cum, -shift);
    for b: 0..1 do
      if ack_link.sack_valid[b] then
        ack_link.sack_start[b] := add(ack_link.sack_start[b], -shift);
        ack_link.sack_end[b] := add(ack_link.sack_end[b], -shift);
      endif;
    endfor;
  endif;
  snd_nxt := add(snd_nxt, -shift);
  tcp_una := add(tcp_una, -shift);
  sent_base := add(sent_base, -shift);
  rcv_nxt := add(rcv_nxt, -shift);
  for s: seq_t do
    moved_got[s] := got[add(s, shift)];
  endfor;
  got := moved_got;
end;

-- apply one accepted event
procedure apply_event(cum: seq_t; sv: array [0..1] of boolean; ss: array [0..1] of seq_t;
                      se: array [0..1] of seq_t; timeout: boolean);
var
  new_una: seq_t;
  moved: 0..HALF-1;
  n: 0..4;
  lo: array [0..3] of num_t;
  hi: array [0..3] of num_t;
  t: num_t;
  old_start: array [hole_t] of num_t;
  old_flag: array [hole_t] of boolean;
  hole_start: seq_t;
  pick: num_t;
  found: find_t;
  want: num_t;
begin
  -- take the new una
  if (cum - una + SEQ) % SEQ < HALF then
    new_una := cum;
  else
    new_una := una;
  endif;
  moved := (new_una - una + SEQ) % SEQ;

  -- save old holes
  for k: hole_t do
    old_flag[k] := false;
    old_start[k] := -1;
    if k < ranges then
      old_flag[k] := requested[k];
      if k = 0 then
        old_start[k] := una;
      else
        old_start[k] := add(una, range_end[k - 1]);
      endif;
    endif;
  endfor;

  -- rebase stored ranges
  n := 0;
  for k: hole_t do
    if k < ranges then
      if range_start[k] - moved > 0 then
        lo[n] := range_start[k] - moved;
        hi[n] := range_end[k] - moved;
        n := n + 1;
      endif;
    endif;
  endfor;

  -- keep blocks inside the window
  if new_una = cum then
    for b: 0..1 do
      if sv[b] then
        if 0 < rel(ss[b], cum) & (ss[b] - cum + SEQ) % SEQ < (se[b] - cum + SEQ) % SEQ
           & (se[b] - cum + SEQ) % SEQ <= HALF then
          lo[n] := (ss[b] - cum + SEQ) % SEQ;
          hi[n] := (se[b] - cum + SEQ) % SEQ;
          n := n + 1;
        endif;
      endif;
    endfor;
  endif;

  -- sort and merge
  for i: 0..3 do
    for j: 0..2 do
      if j + 1 < n then
        if lo[j] > lo[j + 1] then
          t := lo[j]; lo[j] := lo[j + 1]; lo[j + 1] := t;
          t := hi[j]; hi[j] := hi[j + 1]; hi[j + 1] := t;
        endif;
      endif;
    endfor;
  endfor;
  clear_ranges();
  for i: 0..3 do
    if i < n then
      if ranges > 0 & lo[i] <= range_end[ranges - 1] then
        if hi[i] > range_end[ranges - 1] then
          range_end[ranges - 1] := hi[i];
        endif;
      elsif ranges < HOLES then
        range_start[ranges] := lo[i];
        range_end[ranges] := hi[i];
        ranges := ranges + 1;
      endif;
    endif;
  endfor;
  una := new_una;

  -- keep flags of unmoved holes
  for k: hole_t do
    if k < ranges & !timeout then
      if k = 0 then
        hole_start := una;
      else
        hole_start := add(una, range_end[k - 1]);
      endif;
      requested[k] := old_flag[k] & old_start[k] = hole_start;
    endif;
  endfor;

  -- pick the hole to request
  pick := -1;
  if timeout then
    pick := HOLES;
  else
    for k: hole_t do
      if pick = -1 & k < ranges & !requested[k] then
        pick := k;
      endif;
    endfor;
  endif;

  if pick != -1 then
    if pick = HOLES | pick = 0 then
      hole_start := una;
    else
      hole_start := add(una, range_end[pick - 1]);
    endif;
    if fetch_count < FETCH_DEPTH then
      if pick < HOLES then
        requested[pick] := true;
      elsif ranges > 0 then
        requested[0] := true;
      endif;
      found := lookup(hole_start, FIX_LOOKUP_END);
      if found != -1 then
        want := sent_start(hole_start);
        assert want = rec[found].start "fetch names an FPDU that does not hold the hole start";
        fetch_queue[fetch_count].start := rec[found].start;
        fetch_queue[fetch_count].len := rec[found].len;
        fetch_queue[fetch_count].gen := gen;
        fetch_queue[fetch_count].open_id := open_id;
        fetch_count := fetch_count + 1;
      endif;
    elsif timeout then
      pending_timeout := true;
    endif;
  endif;

  -- set the head group
  found := lookup(una, false);
  if found != -1 then
    head_group := found / GROUP;
  endif;

  -- queue a release
  if moved > 0 then
    release.full := true;
    release.una := una;
    release.tail := (cpl_head + cpl_count) % (2 * CSLOTS);
    if !FIX_TAIL_WRAP then
      release.tail := (cpl_head + cpl_count) % CSLOTS;
    endif;
    release.gen := gen;
  endif;

  prune_sent();
  normalize();
end;

procedure empty_ack_link();
begin
  undefine ack_link;
  ack_link.full := false;
end;

startstate "open"
begin
  conn_open := true;
  gen := 0;
  una := 0;
  clear_ranges();
  pending_timeout := false;
  for s: slot_t do
    undefine rec[s];
    rec[s].valid := false;
  endfor;
  rec_tail := 0;
  head_group := 0;
  for c: cslot_t do
    undefine cpl[c];
    cpl[c].valid := false;
  endfor;
  cpl_head := 0;
  cpl_count := 0;
  undefine fetch_queue;
  fetch_count := 0;
  undefine release;
  release.full := false;
  empty_ack_link();
  snd_nxt := 0;
  tcp_una := 0;
  unsent_full := false;
  undefine unsent_len;
  unsent_cpl := false;
  cpl_credit := 0;
  sent_base := 0;
  sent_count := 0;
  undefine sent_len;
  rcv_nxt := 0;
  for s: seq_t do
    got[s] := false;
  endfor;
  open_id := 0;
  opens_left := 0;
  early_appends := 0;
end;

-- second start state, with commands allowed
startstate "open with commands"
begin
  conn_open := true;
  gen := 0;
  una := 0;
  clear_ranges();
  pending_timeout := false;
  for s: slot_t do
    undefine rec[s];
    rec[s].valid := false;
  endfor;
  rec_tail := 0;
  head_group := 0;
  for c: cslot_t do
    undefine cpl[c];
    cpl[c].valid := false;
  endfor;
  cpl_head := 0;
  cpl_count := 0;
  undefine fetch_queue;
  fetch_count := 0;
  undefine release;
  release.full := false;
  empty_ack_link();
  snd_nxt := 0;
  tcp_una := 0;
  unsent_full := false;
  undefine unsent_len;
  unsent_cpl := false;
  cpl_credit := 0;
  sent_base := 0;
  sent_count := 0;
  undefine sent_len;
  rcv_nxt := 0;
  for s: seq_t do
    got[s] := false;
  endfor;
  open_id := 0;
  opens_left := OPENS;
  early_appends := 0;
end;

-- record append
ruleset len: len_t do
  rule "append record"
    conn_open & !unsent_full & unacked_fpdus() < CREDIT
    & rel(add(snd_nxt, len), tcp_una) + 2 < HALF
    & !(rec_tail % GROUP = 0 & rec_tail / GROUP = head_group
        & exists s: slot_t do rec[s].valid & s / GROUP = head_group endexists)
  ==>
  begin
    -- open a group
    if rec_tail % GROUP = 0 then
      for s: slot_t do
        if s / GROUP = rec_tail / GROUP then
          assert !slot_live(s) "live record overwritten";
          undefine rec[s];
          rec[s].valid := false;
        endif;
      endfor;
    endif;

    assert !slot_live(rec_tail) "live record overwritten";
    rec[rec_tail].valid := true;
    rec[rec_tail].start := snd_nxt;
    rec[rec_tail].len := len;
    rec_tail := (rec_tail + 1) % SLOTS;

    assert sent_count < SENT_DEPTH "model sent list too short";
    unsent_full := true;
    unsent_len := len;
    sent_len[sent_count] := len;
    sent_count := sent_count + 1;
    rotate_rings();

    -- give up the commands after the third append, to bound the model
    if opens_left > 0 then
      if early_appends = 2 then
        opens_left := 0;
        early_appends := 0;
      else
        early_appends := early_appends + 1;
      endif;
    endif;
  end;
end;

-- completion append
rule "append completion"
  conn_open & unsent_full & !unsent_cpl & cpl_credit < CSLOTS
==>
begin
  assert cpl_count < CSLOTS "completion append held with credit";
  assert !cpl[(cpl_head + cpl_count) % CSLOTS].valid "live completion overwritten";
  cpl[(cpl_head + cpl_count) % CSLOTS].valid := true;
  cpl[(cpl_head + cpl_count) % CSLOTS].stop := add(snd_nxt, unsent_len);
  cpl[(cpl_head + cpl_count) % CSLOTS].order := cpl_count;
  cpl[(cpl_head + cpl_count) % CSLOTS].open_id := open_id;
  cpl_count := cpl_count + 1;
  unsent_cpl := true;
  cpl_credit := cpl_credit + 1;
end;

-- first transmission, delivered, lost, or cut after its first unit
ruleset lost: 0..3 do
  rule "send FPDU"
    unsent_full & lost != 1 & (unsent_len = 2 | lost = 0 | lost = 3)
  ==>
  var at: seq_t;
  begin
    at := snd_nxt;
    snd_nxt := add(snd_nxt, unsent_len);
    for i: 0..1 do
      if i < unsent_len & (lost / (i + 1)) % 2 = 0 then
        receive(add(at, i));
      endif;
    endfor;
    unsent_full := false;
    undefine unsent_len;
    unsent_cpl := false;
  end;
end;

-- ACK event from the receiver, reporting one run
ruleset report: 0..2 do
ruleset timeout: boolean do
  rule "offer ACK"
    conn_open & !ack_link.full
    & (!timeout | rel(snd_nxt, tcp_una) > 0 & report = 0)
  ==>
  var
    cum: seq_t;
    run: 0..2;
    at: seq_t;
    inside: boolean;
  begin
    cum := rcv_nxt;
    ack_link.full := true;
    ack_link.cum := cum;
    ack_link.timeout := timeout;
    ack_link.sack_valid[0] := false;
    ack_link.sack_valid[1] := false;

    -- find the chosen run above rcv_nxt
    run := 0;
    inside := false;
    for i: 1..HALF-1 do
      at := add(rcv_nxt, i);
      if rel(at, snd_nxt) < 0 & got[at] & !inside & run < 2 then
        inside := true;
        run := run + 1;
        if run = report then
          ack_link.sack_valid[0] := true;
          ack_link.sack_start[0] := at;
        endif;
      elsif inside & (rel(at, snd_nxt) >= 0 | !got[at]) then
        inside := false;
        if run = report then
          ack_link.sack_end[0] := at;
        endif;
      endif;
    endfor;
    if inside & run = report then
      ack_link.sack_end[0] := snd_nxt;
    endif;
    if !ack_link.sack_valid[0] then
      undefine ack_link.sack_start[0];
      undefine ack_link.sack_end[0];
    endif;
    undefine ack_link.sack_start[1];
    undefine ack_link.sack_end[1];

    if rel(cum, tcp_una) > 0 then
      tcp_una := cum;
    endif;
  end;
end;
end;

-- engine takes an event
rule "accept ACK"
  ack_link.full & !release.full
==>
begin
  if conn_open then
    apply_event(ack_link.cum, ack_link.sack_valid, ack_link.sack_start,
                ack_link.sack_end, ack_link.timeout);
  endif;
  empty_ack_link();
end;

-- timeout replay in a free slot
rule "replay timeout"
  pending_timeout & !ack_link.full & !release.full & conn_open
==>
var none: array [0..1] of boolean;
    blank: array [0..1] of seq_t;
begin
  pending_timeout := false;
  none[0] := false;
  none[1] := false;
  blank[0] := 0;
  blank[1] := 0;
  apply_event(una, none, blank, blank, true);
end;

-- DMA engine returns the payload and the framer takes it, and the resend reaches the receiver or not
ruleset delivered: boolean do
  rule "fetch and frame"
    fetch_count > 0
  ==>
  begin
    alias head: fetch_queue[0] do
      if conn_open & head.gen = gen then
        assert head.open_id = open_id "payload framed for another connection";
        if delivered then
          for i: 0..1 do
            if i < head.len then
              receive(add(head.start, i));
            endif;
          endfor;
        endif;
      endif;
    endalias;
    for i: 0..FETCH_DEPTH-1 do
      if i + 1 < fetch_count then
        fetch_queue[i] := fetch_queue[(i + 1) % FETCH_DEPTH];
      endif;
    endfor;
    undefine fetch_queue[fetch_count - 1];
    fetch_count := fetch_count - 1;
    normalize_gen();
  end;
end;

-- release engine walks one entry
rule "release"
  release.full
==>
var stop_here: boolean;
begin
  if FIX_TAIL_WRAP then
    stop_here := release.tail = cpl_head;
  else
    stop_here := release.tail = cpl_head % CSLOTS;
  endif;
  if FIX_RELEASE_GEN & (!conn_open | release.gen != gen) then
    stop_here := true;
  endif;
  if !stop_here then
    assert cpl[cpl_head % CSLOTS].valid "release walked into an empty slot";
    if (release.una - cpl[cpl_head % CSLOTS].stop + SEQ) % SEQ >= HALF then
      stop_here := true;
    endif;
  endif;
  if stop_here then
    undefine release;
    release.full := false;
    normalize_gen();
  else
    emit_completion(false);
    rotate_rings();
  endif;
end;

-- close
rule "close"
  conn_open & opens_left > 0
==>
begin
  close_connection();
end;

-- reopen with a new generation and start
ruleset isn: 0..3 do
  rule "open"
    opens_left > 0 & !ack_link.full & !unsent_full
  ==>
  begin
    close_connection();
    if FIX_GEN_REUSE then
      gen := (gen + 1) % 3;
    else
      gen := (gen + 1) % 2;
    endif;
    una := add(snd_nxt, 4 * isn);
    clear_ranges();
    for s: slot_t do
      undefine rec[s];
      rec[s].valid := false;
    endfor;
    rec_tail := 0;
    head_group := 0;
    cpl_head := 0;
    cpl_count := 0;
    conn_open := true;

    snd_nxt := una;
    tcp_una := una;
    cpl_credit := 0;
    sent_base := una;
    sent_count := 0;
    undefine sent_len;
    rcv_nxt := una;
    for s: seq_t do
      got[s] := false;
    endfor;
    open_id := open_id + 1;
    opens_left := opens_left - 1;
    early_appends := 0;
    normalize();
    normalize_gen();
  end;
end;

-- checks
invariant "completion count matches slots"
  cpl_count = (cpl[0].valid ? 1 : 0) + (cpl[1].valid ? 1 : 0);

function fetch_for_una(): boolean;
begin
  for i: 0..FETCH_DEPTH-1 do
    if i < fetch_count then
      if fetch_queue[i].start = sent_start(una) & fetch_queue[i].gen = gen then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- one property for the three kinds of progress
liveness "lost FPDU requested, covered completion released, held record taken"
  !conn_open
  | (rcv_nxt != una | snd_nxt = una | fetch_for_una())
    & (cpl_count = 0 | rel(una, cpl[0].stop) < 0)
    & (unsent_full | unacked_fpdus() >= CREDIT
       | !(rec_tail % GROUP = 0 & rec_tail / GROUP = head_group
           & exists s: slot_t do rec[s].valid & s / GROUP = head_group endexists));
