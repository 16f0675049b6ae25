const
  ACCESSES: 2;
  REMOTE: ACCESSES + 1;
  REJECT_LIMIT: 1;
  SB_DEPTH: 3;
  RQ_DEPTH: 3;
  HIT_BOUND: 5;
  ENV_DELAY: 1;
  WATCHDOG: 12;

  -- pipe rules, each can be turned off to replay the case it closes
  LIVE_STATE_IN_S3: true;
  LIVE_FLAGS_IN_S3: true;
  CANCEL_S3_STORE: true;
  S3_WORDS_IN_SNOOP: true;
  READ_CYCLE_BYPASS: true;
  FORWARD_AFTER_WRITE: true;
  ABORT_DROPS_IN_FLIGHT: true;
  COMMIT_WAITS_FOR_STORES: true;
  ANNOUNCE_STOLEN: true;
  REPLAY_HOLDS_LINE: true;
  LOAD_HIT_NEEDS_S2_HIT: true;
  COMMIT_SEES_SNOOP: true;

type
  way_t: 0..1;
  word_t: scalarset(2);
  value_t: 0..REMOTE;
  seq_t: 0..ACCESSES;
  age_t: 0..HIT_BOUND;

  mesi_t: enum { I, S, E, M };
  belief_t: enum { B_NONE, B_SHARED, B_OWNER };
  tx_t: enum { TX_NONE, TX_ACTIVE, TX_ABORTED };
  snoop_kind_t: enum { SNOOP_READ, SNOOP_WRITE };
  xfer_t: enum { X_NONE, X_FILL, X_CLEAN, X_SNOOP_DATA };
  phase_t: enum { P_SETUP, P_CORE, P_SNOOP, P_ENV };
  slot_t: enum { SLOT_PIPE, SLOT_FORCE, SLOT_READ, SLOT_BEAT, SLOT_TAG, SLOT_REPLAY };

  mask_t: array [word_t] of boolean;
  data_t: array [word_t] of value_t;

  req_rec: record
    valid: boolean;
    store: boolean;
    tx: boolean;
    way: way_t;
    word: word_t;
    seq: seq_t;
    value: value_t;
    age: age_t;
    stalled: boolean;
    replayed: boolean;
    aborted: boolean;
    seen_state: mesi_t;
    seen_read: boolean;
    seen_write: boolean;
  stores_before_s3: boolean;
  written_owned: boolean;
    data: value_t;
  end;

  line_rec: record
    init: boolean;
    state: mesi_t;
    tx_read: boolean;
    tx_write: boolean;
    lost: boolean;
    data: data_t;
    read_bits: mask_t;
    write_bits: mask_t;
    xfer: xfer_t;
    own: boolean;
    grant_e: boolean;
    arrived: 0..2;
    steps: 0..2;
    read_done: boolean;
    -- ghost
    belief: belief_t;
    l2_data: data_t;
    spec: data_t;
    committed: data_t;
    truth_read: mask_t;
    truth_write: mask_t;
    remote: mask_t;
  end;

  sb_rec: record
    valid: boolean;
    way: way_t;
    word: word_t;
    value: value_t;
    tx: boolean;
  end;

  snoop_rec: record
    valid: boolean;
    kind: snoop_kind_t;
    way: way_t;
    mask: mask_t;
    read_bits: mask_t;
    write_bits: mask_t;
  end;

  mask_write_rec: record
    valid: boolean;
    way: way_t;
    read_enable: mask_t;
    read_value: mask_t;
    write_enable: mask_t;
    write_value: mask_t;
  end;

var
  phase: phase_t;
  line: array [way_t] of line_rec;
  skid: array [0..1] of req_rec;
  s2: req_rec;
  s3: req_rec;
  replay: array [0..RQ_DEPTH - 1] of req_rec;
  sb: array [0..SB_DEPTH - 1] of sb_rec;
  written: sb_rec;
  snoop_read: snoop_rec;
  snoop_decide: snoop_rec;
  mask_write_prev: mask_write_rec;
  tx: tx_t;
  rejects: 0..REJECT_LIMIT;
  commit_pending: boolean;
  tag_read_pending: boolean;
  ready: boolean;
  accesses_left: 0..ACCESSES;
  snoops_left: 0..1;
  commands_left: 0..1;
  next_seq: seq_t;
  idle: 0..WATCHDOG;
  env_wait: 0..ENV_DELAY;
  in_req: req_rec;
  in_snoop: snoop_rec;


-- helpers

function no_bits(): mask_t;
var m: mask_t;
begin
  for k: word_t do m[k] := false; end;
  return m;
end;

function one_bit(k: word_t): mask_t;
var m: mask_t;
begin
  for j: word_t do m[j] := (j = k); end;
  return m;
end;

function meets(a: mask_t; b: mask_t): boolean;
begin
  return exists k: word_t do a[k] & b[k] end;
end;

procedure clear_req(var r: req_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_sb(var e: sb_rec);
begin
  undefine e;
  e.valid := false;
end;

function skid_count(): 0..2;
begin
  if !skid[0].valid then return 0; end;
  if !skid[1].valid then return 1; end;
  return 2;
end;

function sb_count(): 0..SB_DEPTH;
var n: 0..SB_DEPTH;
begin
  n := 0;
  for i := 0 to SB_DEPTH - 1 do
    if sb[i].valid then n := n + 1; end;
  end;
  return n;
end;

function sb_has_way(w: way_t): boolean;
begin
  return exists i: 0..SB_DEPTH - 1 do sb[i].valid & sb[i].way = w end;
end;

function older_store(x: req_rec): boolean;
begin
  return (exists i: 0..RQ_DEPTH - 1 do
            replay[i].valid & replay[i].store & !replay[i].aborted
            & replay[i].way = x.way & replay[i].word = x.word & replay[i].seq < x.seq end)
         | (s2.valid & s2.store & !s2.aborted & s2.way = x.way & s2.word = x.word & s2.seq < x.seq);
end;

-- an older request to the line is waiting, or is on its way back through S1 and S2
function older_waiting(x: req_rec): boolean;
begin
  return (exists i: 0..RQ_DEPTH - 1 do
            replay[i].valid & replay[i].way = x.way & replay[i].seq < x.seq end)
         | (REPLAY_HOLDS_LINE & s2.valid & s2.replayed & s2.way = x.way & s2.seq < x.seq);
end;

function word_valid(w: way_t; k: word_t): boolean;
begin
  return line[w].state != I
         & !(line[w].tx_write & line[w].lost & !line[w].write_bits[k]);
end;

function owned(w: way_t): boolean;
begin
  return (line[w].state = E | line[w].state = M) & !(line[w].tx_write & line[w].lost);
end;

function tx_store_before_s3(): boolean;
begin
  return (exists i: 0..1 do skid[i].valid & skid[i].store & skid[i].tx & !skid[i].aborted end)
         | (s2.valid & s2.store & s2.tx & !s2.aborted)
         | (s3.valid & s3.store & s3.tx & !s3.aborted)
         | (exists i: 0..RQ_DEPTH - 1 do
              replay[i].valid & replay[i].store & replay[i].tx & !replay[i].aborted end);
end;

function quiescent(): boolean;
begin
  return !skid[0].valid & !s2.valid & !s3.valid & sb_count() = 0
         & (forall i: 0..RQ_DEPTH - 1 do !replay[i].valid end)
         & (forall w: way_t do line[w].xfer = X_NONE end)
         & !snoop_read.valid & !snoop_decide.valid & !tag_read_pending & !commit_pending
         & !in_req.valid & !in_snoop.valid;
end;


-- queues

procedure sb_push(w: way_t; k: word_t; v: value_t; is_tx: boolean);
var placed: boolean;
begin
  placed := false;
  for i := 0 to SB_DEPTH - 1 do
    if !placed & !sb[i].valid then
      sb[i].valid := true;
      sb[i].way := w;
      sb[i].word := k;
      sb[i].value := v;
      sb[i].tx := is_tx;
      placed := true;
    end;
  end;
  assert placed "store buffer overflow";
end;

procedure sb_pop(var e: sb_rec);
begin
  e := sb[0];
  for i := 0 to SB_DEPTH - 2 do
    sb[i] := sb[i + 1];
  end;
  clear_sb(sb[SB_DEPTH - 1]);
end;

procedure replay_push(r: req_rec);
var pos: 0..RQ_DEPTH;
    x: req_rec;
begin
  x := r;
  x.replayed := true;
  x.stalled := false;
  undefine x.seen_state;
  undefine x.seen_read;
  undefine x.seen_write;
  undefine x.data;
  assert !replay[RQ_DEPTH - 1].valid "replay queue overflow";
  -- keep acceptance order
  pos := 0;
  while pos < RQ_DEPTH & replay[pos].valid & replay[pos].seq < x.seq do
    pos := pos + 1;
  end;
  for i := RQ_DEPTH - 1 to 1 by -1 do
    if i > pos then
      replay[i] := replay[i - 1];
    end;
  end;
  replay[pos] := x;
end;

procedure replay_remove(pos: 0..RQ_DEPTH - 1);
begin
  for i := 0 to RQ_DEPTH - 2 do
    if i >= pos then
      replay[i] := replay[i + 1];
    end;
  end;
  clear_req(replay[RQ_DEPTH - 1]);
end;

function replay_ready(): 0..RQ_DEPTH;
begin
  for i := 0 to RQ_DEPTH - 1 do
    if replay[i].valid then
      if line[replay[i].way].xfer = X_NONE
         & !(exists j: 0..RQ_DEPTH - 1 do
               j < i & replay[j].valid & replay[j].way = replay[i].way end) then
        return i;
      end;
    end;
  end;
  return RQ_DEPTH;
end;


-- rollback at an abort edge

procedure rollback(by_block: boolean);
var keep: array [0..SB_DEPTH - 1] of sb_rec;
    n: 0..SB_DEPTH;
    i: 0..RQ_DEPTH;
begin
  for w: way_t do
    alias l: line[w] do
      if l.tx_write then
        l.state := I;
      end;
      l.tx_read := false;
      l.tx_write := false;
      l.lost := false;
      l.spec := l.committed;
      l.truth_read := no_bits();
      l.truth_write := no_bits();
    end;
  end;

  n := 0;
  for j := 0 to SB_DEPTH - 1 do
    clear_sb(keep[j]);
  end;
  for j := 0 to SB_DEPTH - 1 do
    if sb[j].valid & !sb[j].tx then
      keep[n] := sb[j];
      n := n + 1;
    end;
  end;
  for j := 0 to SB_DEPTH - 1 do
    sb[j] := keep[j];
  end;

  if ABORT_DROPS_IN_FLIGHT then
    for j := 0 to 1 do
      if skid[j].valid & skid[j].tx then skid[j].aborted := true; end;
    end;
    if s2.valid & s2.tx then s2.aborted := true; end;
    if s3.valid & s3.tx then s3.aborted := true; end;
    i := 0;
    while i < RQ_DEPTH do
      if replay[i].valid & replay[i].tx then
        replay_remove(i);
      else
        i := i + 1;
      end;
    end;
  end;

  rejects := 0;
  commit_pending := false;
  if by_block then
    tx := TX_ABORTED;
    tag_read_pending := true;
  else
    tx := TX_NONE;
  end;
end;


-- one clock cycle

procedure clock(command: 0..2; beat: boolean; beat_way: way_t; grant_e: boolean; credit: boolean);
var
  -- snoop decision
  deciding: boolean;
  d: snoop_rec;
  read_set: mask_t;
  write_set: mask_t;
  s3_added: boolean;
  conflict: boolean;
  accept: boolean;
  block_abort: boolean;
  new_state: mesi_t;
  make_lost: boolean;
  with_data: boolean;
  held_write: boolean;
  -- S3
  x: req_rec;
  x_tx: boolean;
  st: mesi_t;
  flag_read: boolean;
  flag_write: boolean;
  v: value_t;
  s3_effect_read: boolean;
  s3_effect_write: boolean;
  s3_state: mesi_t;
  mw: mask_write_rec;
  to_replay: boolean;
  s3_sb: boolean;
  start_xfer: xfer_t;
  start_own: boolean;
  -- truth check
  truth_read: mask_t;
  truth_write: mask_t;
  truth_conflict: boolean;
  -- array slot
  slot: slot_t;
  slot_way: way_t;
  rq: 0..RQ_DEPTH;
  s1: req_rec;
  s1_reads: boolean;
  drain: boolean;
  drained: sb_rec;
  mask_snapshot_read: mask_t;
  mask_snapshot_write: mask_t;
  core_abort: boolean;
  seen_state: mesi_t;
  seen_read: boolean;
  seen_write: boolean;
  stores_before_s3: boolean;
  written_owned: boolean;
  commit_now: boolean;
  wants: boolean;
  progress: boolean;
begin
  undefine mw;
  mw.valid := false;
  clear_sb(drained);
  progress := beat | credit;

  -- snoop decision cycle
  deciding := snoop_decide.valid;
  accept := false;
  block_abort := false;
  s3_added := false;
  with_data := false;
  conflict := false;
  if deciding then
    d := snoop_decide;
    alias l: line[d.way] do
      read_set := d.read_bits;
      write_set := d.write_bits;
      if READ_CYCLE_BYPASS & mask_write_prev.valid & mask_write_prev.way = d.way then
        for k: word_t do
          if mask_write_prev.read_enable[k] then
            read_set[k] := mask_write_prev.read_value[k];
          end;
          if mask_write_prev.write_enable[k] then
            write_set[k] := mask_write_prev.write_value[k];
          end;
        end;
      end;
      if !l.tx_read then read_set := no_bits(); end;
      if !l.tx_write then write_set := no_bits(); end;
      if S3_WORDS_IN_SNOOP & s3.valid & s3.way = d.way & s3.tx & !s3.aborted & tx = TX_ACTIVE then
        s3_added := true;
        if s3.store then
          write_set[s3.word] := true;
        else
          read_set[s3.word] := true;
        end;
      end;
      if d.kind = SNOOP_READ then
        conflict := meets(d.mask, write_set);
      else
        conflict := meets(d.mask, write_set) | meets(d.mask, read_set);
      end;
      if conflict & rejects < REJECT_LIMIT then
        accept := false;
      else
        accept := true;
        block_abort := conflict;
      end;

      -- new state from the flops as they are in the decision cycle
      new_state := l.state;
      make_lost := false;
      held_write := l.tx_write & !block_abort;
      if block_abort & l.tx_write then
        new_state := I;
      end;
      if d.kind = SNOOP_READ then
        if held_write then
          if new_state != I then new_state := S; end;
        elsif new_state = M then
          new_state := S;
          with_data := true;
        elsif new_state = E then
          new_state := S;
        end;
      else
        if held_write then
          if new_state != I then
            new_state := S;
            make_lost := true;
          end;
        else
          with_data := new_state = M;
          new_state := I;
        end;
      end;
    end;
  end;

  -- S3
  s3_effect_read := false;
  s3_effect_write := false;
  to_replay := false;
  s3_sb := false;
  start_xfer := X_NONE;
  start_own := false;
  if s3.valid then
    x := s3;
    alias l: line[x.way] do
      if LIVE_STATE_IN_S3 then st := l.state; else st := x.seen_state; end;
      if LIVE_FLAGS_IN_S3 then
        flag_read := l.tx_read;
        flag_write := l.tx_write;
      else
        flag_read := x.seen_read;
        flag_write := x.seen_write;
      end;
      x_tx := x.tx & !x.aborted & !block_abort & (tx = TX_ACTIVE | !ABORT_DROPS_IN_FLIGHT);
      if x.tx & (x.aborted | block_abort
                 | (ABORT_DROPS_IN_FLIGHT & (tx = TX_ABORTED | (x.store & tx = TX_NONE)))) then
        -- answered TX_ABORTED, no effect
        x_tx := false;
      elsif l.xfer != X_NONE | older_waiting(x) then
        to_replay := true;
      elsif !x.store then
        if st != I & !(flag_write & l.lost & !l.write_bits[x.word])
           & !(LOAD_HIT_NEEDS_S2_HIT & x.seen_state = I) then
          v := x.data;
          if FORWARD_AFTER_WRITE & written.valid & written.way = x.way & written.word = x.word then
            v := written.value;
          end;
          for i := 0 to SB_DEPTH - 1 do
            if sb[i].valid & sb[i].way = x.way & sb[i].word = x.word then
              v := sb[i].value;
            end;
          end;
          assert !older_store(x) "load passed an older store to its word";
          assert v = l.spec[x.word] "load returned a value other than the last store in order";
          if !x.replayed then
            assert x.age + 1 <= HIT_BOUND "load hit answered later than the bound";
          end;
          if x_tx then
            s3_effect_read := true;
            mw.valid := true;
            mw.way := x.way;
            mw.write_enable := no_bits();
            mw.write_value := no_bits();
            if flag_read then
              mw.read_enable := one_bit(x.word);
            else
              -- first tracked read of the line replaces the stale field
              for k: word_t do mw.read_enable[k] := true; end;
            end;
            mw.read_value := one_bit(x.word);
          end;
        else
          to_replay := true;
          start_xfer := X_FILL;
        end;
      else
        if deciding & accept & d.way = x.way & CANCEL_S3_STORE then
          to_replay := true;
        elsif (st = E | st = M) & !(flag_write & l.lost) then
          if x_tx & st = M & !flag_write then
            to_replay := true;
            start_xfer := X_CLEAN;
          else
            s3_sb := true;
            s3_state := M;
            if x_tx then
              s3_effect_write := true;
              mw.valid := true;
              mw.way := x.way;
              mw.read_enable := no_bits();
              mw.read_value := no_bits();
              if flag_write then
                mw.write_enable := one_bit(x.word);
              else
                for k: word_t do mw.write_enable[k] := true; end;
              end;
              mw.write_value := one_bit(x.word);
            end;
          end;
        else
          to_replay := true;
          start_xfer := X_FILL;
          start_own := true;
        end;
      end;
    end;
  end;

  -- what the snoop must have seen
  if deciding then
    alias l: line[d.way] do
      truth_read := l.truth_read;
      truth_write := l.truth_write;
      if s3_effect_read & x.way = d.way then truth_read[x.word] := true; end;
      if s3_effect_write & x.way = d.way then truth_write[x.word] := true; end;
      if d.kind = SNOOP_READ then
        truth_conflict := meets(d.mask, truth_write);
      else
        truth_conflict := meets(d.mask, truth_write) | meets(d.mask, truth_read);
      end;
      assert !truth_conflict | conflict "snoop missed a tracked access";
      assert !conflict | truth_conflict | s3_added "snoop conflict from a stale mask bit";
    end;
  end;

  -- array slot for this cycle
  slot := SLOT_PIPE;
  undefine slot_way;
  rq := replay_ready();
  if !ANNOUNCE_STOLEN | (!ready & !(exists i: 0..1 do skid[i].valid & skid[i].stalled end)) then
    for w: way_t do
      if slot = SLOT_PIPE then
        alias l: line[w] do
          if (l.xfer = X_CLEAN | l.xfer = X_SNOOP_DATA) & !l.read_done then
            if sb_has_way(w) then
              slot := SLOT_FORCE;
            else
              slot := SLOT_READ;
              slot_way := w;
            end;
          elsif l.xfer = X_FILL & l.arrived > l.steps then
            if sb_has_way(w) then
              slot := SLOT_FORCE;
            else
              slot := SLOT_BEAT;
              slot_way := w;
            end;
          end;
        end;
      end;
    end;
    if slot = SLOT_PIPE & tag_read_pending then
      slot := SLOT_TAG;
    end;
    if slot = SLOT_PIPE & rq < RQ_DEPTH then
      slot := SLOT_REPLAY;
    end;
  end;

  clear_req(s1);
  s1_reads := false;
  if slot = SLOT_REPLAY then
    s1 := replay[rq];
  elsif slot = SLOT_PIPE & skid[0].valid then
    s1 := skid[0];
  end;
  if s1.valid then
    s1_reads := !s1.store;
    s1.data := line[s1.way].data[s1.word];
  end;
  drain := sb[0].valid & (slot = SLOT_FORCE | (slot = SLOT_PIPE & !s1_reads));

  mask_snapshot_read := no_bits();
  mask_snapshot_write := no_bits();
  if snoop_read.valid then
    mask_snapshot_read := line[snoop_read.way].read_bits;
    mask_snapshot_write := line[snoop_read.way].write_bits;
  end;

  if s2.valid then
    seen_state := line[s2.way].state;
    seen_read := line[s2.way].tx_read;
    seen_write := line[s2.way].tx_write;
  end;

  core_abort := command = 2;
  stores_before_s3 := tx_store_before_s3();
  written_owned := forall w: way_t do !line[w].tx_write | owned(w) end;
  commit_now := commit_pending & (!COMMIT_WAITS_FOR_STORES | !stores_before_s3);

  -- edge: S3 results
  if s3.valid & !to_replay then
    progress := true;
  end;
  if drain | (slot != SLOT_PIPE & slot != SLOT_REPLAY) then
    progress := true;
  end;
  if s3.valid then
    alias l: line[x.way] do
      if s3_sb then
        sb_push(x.way, x.word, x.value, x_tx);
        l.state := s3_state;
        l.spec[x.word] := x.value;
        -- a plain store to a line the transaction wrote goes with it on an abort
        if !x_tx & !l.tx_write then l.committed[x.word] := x.value; end;
      end;
      if s3_effect_read then
        l.tx_read := true;
        l.truth_read[x.word] := true;
      end;
      if s3_effect_write then
        if !l.tx_write then l.lost := false; end;
        l.tx_write := true;
        l.truth_write[x.word] := true;
      end;
      if mw.valid then
        for k: word_t do
          if mw.read_enable[k] then l.read_bits[k] := mw.read_value[k]; end;
          if mw.write_enable[k] then l.write_bits[k] := mw.write_value[k]; end;
        end;
      end;
      if to_replay then
        replay_push(x);
      end;
      if start_xfer != X_NONE & l.xfer = X_NONE then
        l.xfer := start_xfer;
        l.own := start_own;
        l.arrived := 0;
        l.steps := 0;
        l.read_done := false;
        undefine l.grant_e;
      end;
    end;
  end;

  -- edge: array slot
  if drain then
    sb_pop(drained);
    line[drained.way].data[drained.word] := drained.value;
  end;
  if slot = SLOT_READ then
    alias l: line[slot_way] do
      if l.steps = 0 then
        l.steps := 1;
      elsif l.xfer = X_CLEAN then
        l.read_done := true;
      else
        l.l2_data := l.data;
        l.xfer := X_NONE;
        undefine l.own;
        undefine l.arrived;
        undefine l.steps;
        undefine l.grant_e;
      end;
    end;
  elsif slot = SLOT_BEAT then
    alias l: line[slot_way] do
      l.steps := l.steps + 1;
      if l.steps = 2 then
        for k: word_t do
          if !(l.tx_write & l.write_bits[k]) then
            l.data[k] := l.l2_data[k];
          end;
        end;
        l.lost := false;
        if l.own | l.grant_e then
          if l.tx_write then l.state := M; else l.state := E; end;
          l.belief := B_OWNER;
        else
          l.state := S;
          l.belief := B_SHARED;
        end;
        l.xfer := X_NONE;
        undefine l.own;
        undefine l.arrived;
        undefine l.steps;
        undefine l.grant_e;
        l.read_done := false;
      end;
    end;
  elsif slot = SLOT_TAG then
    tag_read_pending := false;
  elsif slot = SLOT_REPLAY then
    for i := 0 to RQ_DEPTH - 1 do
      if replay[i].valid & replay[i].seq = s1.seq then
        replay_remove(i);
      end;
    end;
  end;

  -- edge: clean leaves once a castout credit is there
  for w: way_t do
    alias l: line[w] do
      if l.xfer = X_CLEAN & l.read_done & credit then
        l.l2_data := l.data;
        undefine l.grant_e;
        if l.state = M & !l.tx_write then l.state := E; end;
        l.xfer := X_NONE;
        undefine l.own;
        undefine l.arrived;
        undefine l.steps;
        undefine l.grant_e;
        l.read_done := false;
      end;
    end;
  end;

  -- edge: fill beats from the L2
  if beat then
    alias l: line[beat_way] do
      if l.arrived = 0 then l.grant_e := grant_e; end;
      l.arrived := l.arrived + 1;
    end;
  end;

  -- edge: pipe registers
  if s2.valid then
    s3 := s2;
    s3.seen_state := seen_state;
    s3.seen_read := seen_read;
    s3.seen_write := seen_write;
  else
    clear_req(s3);
  end;
  if s1.valid then
    s2 := s1;
  else
    clear_req(s2);
  end;
  if slot = SLOT_PIPE & skid[0].valid then
    skid[0] := skid[1];
    clear_req(skid[1]);
  elsif slot != SLOT_PIPE then
    for i := 0 to 1 do
      if skid[i].valid then skid[i].stalled := true; end;
    end;
  end;

  -- edge: new request
  if in_req.valid then
    if !skid[0].valid then
      skid[0] := in_req;
    else
      assert !skid[1].valid "skid buffer overflow";
      skid[1] := in_req;
    end;
  end;

  -- ages
  for i := 0 to 1 do
    if skid[i].valid & skid[i].age < HIT_BOUND then skid[i].age := skid[i].age + 1; end;
  end;
  if s2.valid & s2.age < HIT_BOUND then s2.age := s2.age + 1; end;
  if s3.valid & s3.age < HIT_BOUND then s3.age := s3.age + 1; end;
  for i := 0 to RQ_DEPTH - 1 do
    if replay[i].valid & replay[i].age < HIT_BOUND then replay[i].age := replay[i].age + 1; end;
  end;
  if progress | quiescent() then
    idle := 0;
  elsif idle < WATCHDOG then
    idle := idle + 1;
  end;

  -- edge: snoop decision
  if deciding then
    if conflict & !accept then
      rejects := rejects + 1;
    end;
    if block_abort then
      rollback(true);
    end;
    if accept then
      alias l: line[d.way] do
        if d.kind = SNOOP_READ then
          if l.belief = B_OWNER then l.belief := B_SHARED; end;
        else
          l.belief := B_NONE;
        end;
        l.state := new_state;
        if make_lost then l.lost := true; end;
        if d.kind = SNOOP_WRITE then
          -- the other core writes the snooped words once the L2 has this line's data
          for k: word_t do
            if d.mask[k] then
              l.spec[k] := REMOTE;
              l.committed[k] := REMOTE;
              l.remote[k] := true;
            end;
          end;
        end;
        if with_data & l.xfer = X_NONE then
          l.xfer := X_SNOOP_DATA;
          l.read_done := false;
          l.steps := 0;
          undefine l.own;
          undefine l.arrived;
          undefine l.grant_e;
        end;
      end;
    end;
  end;

  -- edge: commands
  if block_abort then
    -- the abort wins over a commit at the same edge
    commit_now := false;
  elsif core_abort & tx = TX_ACTIVE & !commit_pending then
    rollback(false);
  elsif command = 1 & tx = TX_ACTIVE & !commit_pending then
    commit_pending := true;
    commit_now := !COMMIT_WAITS_FOR_STORES | !stores_before_s3;
  end;
  -- a snoop that changes a written line in this cycle has taken it away from the commit
  if COMMIT_SEES_SNOOP & deciding & accept & line[d.way].tx_write then
    commit_now := false;
  end;
  if commit_pending & commit_now & tx = TX_ACTIVE & written_owned then
    assert !stores_before_s3 "commit answered before an earlier transactional store passed S3";
    for w: way_t do
      alias l: line[w] do
        l.tx_read := false;
        l.tx_write := false;
        l.lost := false;
        l.committed := l.spec;
        l.truth_read := no_bits();
        l.truth_write := no_bits();
      end;
    end;
    for i := 0 to SB_DEPTH - 1 do
      if sb[i].valid then sb[i].tx := false; end;
    end;
    progress := true;
    commit_pending := false;
      tx := TX_NONE;
  end;

  -- edge: remote writes reach the L2 after this line's data
  for w: way_t do
    alias l: line[w] do
      if l.xfer != X_SNOOP_DATA & l.xfer != X_CLEAN then
        for k: word_t do
          if l.remote[k] then
            l.l2_data[k] := REMOTE;
            l.remote[k] := false;
          end;
        end;
      end;
    end;
  end;

  -- edge: snoop stages
  if snoop_read.valid then
    snoop_decide := snoop_read;
    snoop_decide.read_bits := mask_snapshot_read;
    snoop_decide.write_bits := mask_snapshot_write;
  else
    undefine snoop_decide;
    snoop_decide.valid := false;
  end;
  snoop_read := in_snoop;
  mask_write_prev := mw;
  if !mw.valid then
    undefine mask_write_prev;
    mask_write_prev.valid := false;
  end;
  if drained.valid & FORWARD_AFTER_WRITE then
    written := drained;
  else
    clear_sb(written);
  end;

  -- ready for the next cycle, lowered ahead of every stolen cycle
  wants := tag_read_pending | replay_ready() < RQ_DEPTH
           | (exists w: way_t do
                ((line[w].xfer = X_CLEAN | line[w].xfer = X_SNOOP_DATA) & !line[w].read_done)
                | (line[w].xfer = X_FILL & line[w].arrived > line[w].steps)
              end);
  ready := skid_count() <= 1 & !(ANNOUNCE_STOLEN & wants);

  clear_req(in_req);
  undefine in_snoop;
  in_snoop.valid := false;
end;


function first_phase(): phase_t;
begin
  if ready & accesses_left > 0 then return P_CORE; end;
  if snoops_left > 0 then return P_SNOOP; end;
  return P_ENV;
end;

function env_due(): boolean;
begin
  return exists w: way_t do
    (line[w].xfer = X_FILL & line[w].arrived < 2)
    | (line[w].xfer = X_CLEAN & line[w].read_done)
  end;
end;

-- start

startstate
begin
  phase := P_SETUP;
  for w: way_t do
    alias l: line[w] do
      undefine l;
      l.init := false;
    end;
  end;
  for i := 0 to 1 do clear_req(skid[i]); end;
  clear_req(s2);
  clear_req(s3);
  for i := 0 to RQ_DEPTH - 1 do clear_req(replay[i]); end;
  for i := 0 to SB_DEPTH - 1 do clear_sb(sb[i]); end;
  clear_sb(written);
  undefine snoop_read;
  snoop_read.valid := false;
  undefine snoop_decide;
  snoop_decide.valid := false;
  undefine mask_write_prev;
  mask_write_prev.valid := false;
  undefine tx;
  rejects := 0;
  commit_pending := false;
  tag_read_pending := false;
  ready := true;
  accesses_left := ACCESSES;
  snoops_left := 1;
  commands_left := 1;
  next_seq := 0;
  idle := 0;
  env_wait := 0;
  clear_req(in_req);
  undefine in_snoop;
  in_snoop.valid := false;
end;

ruleset active: boolean; count: 0..REJECT_LIMIT do
  rule "set up transaction"
    phase = P_SETUP & isundefined(tx) & (active | count = 0)
  ==>
  begin
    if active then tx := TX_ACTIVE; else tx := TX_NONE; end;
    rejects := count;
  end;
end;

-- stale mask bits only matter to a transaction
ruleset w: way_t; st: mesi_t; stale: boolean do
  rule "set up line"
    phase = P_SETUP & !isundefined(tx) & !line[w].init
    & (w = 0 | (st = E & !stale)) & (stale -> tx = TX_ACTIVE)
  ==>
  begin
    alias l: line[w] do
      l.init := true;
      l.state := st;
      l.tx_read := false;
      l.tx_write := false;
      l.lost := false;
      for k: word_t do
        l.data[k] := 0;
        l.l2_data[k] := 0;
        l.spec[k] := 0;
        l.committed[k] := 0;
        l.read_bits[k] := stale;
        l.write_bits[k] := stale;
        l.truth_read[k] := false;
        l.truth_write[k] := false;
        l.remote[k] := false;
      end;
      l.xfer := X_NONE;
      l.read_done := false;
      switch st
      case I: l.belief := B_NONE;
      case S: l.belief := B_SHARED;
      else l.belief := B_OWNER;
      endswitch;
    end;
    if forall u: way_t do line[u].init end then
      phase := first_phase();
    end;
  end;
end;


-- inputs of one cycle

rule "no request"
  phase = P_CORE
==>
begin
  if snoops_left > 0 then phase := P_SNOOP; else phase := P_ENV; end;
end;

ruleset w: way_t; k: word_t; store: boolean; is_tx: boolean do
  rule "request"
    phase = P_CORE & ready & accesses_left > 0
    & (is_tx -> (tx = TX_ACTIVE & !commit_pending))
  ==>
  begin
    alias r: in_req do
      r.valid := true;
      r.store := store;
      r.tx := is_tx;
      r.way := w;
      r.word := k;
      r.seq := next_seq;
      r.age := 0;
      r.stalled := false;
      r.replayed := false;
      r.aborted := is_tx & tx = TX_ABORTED;
      if store then
        r.value := next_seq + 1;
      else
        undefine r.value;
      end;
    end;
    next_seq := next_seq + 1;
    accesses_left := accesses_left - 1;
    if snoops_left > 0 then phase := P_SNOOP; else phase := P_ENV; end;
  end;
end;

rule "no snoop"
  phase = P_SNOOP
==>
begin
  phase := P_ENV;
end;

ruleset w: way_t; kind: snoop_kind_t; k: word_t; both: boolean do
  rule "snoop"
    phase = P_SNOOP & snoops_left > 0 & line[w].xfer != X_FILL & (both -> kind = SNOOP_WRITE)
  ==>
  begin
    in_snoop.valid := true;
    in_snoop.kind := kind;
    in_snoop.way := w;
    in_snoop.mask := one_bit(k);
    if both then
      for j: word_t do in_snoop.mask[j] := true; end;
    end;
    undefine in_snoop.read_bits;
    undefine in_snoop.write_bits;
    snoops_left := 0;
    phase := P_ENV;
  end;
end;

-- the L2 holds back a due fill beat or castout credit for at most ENV_DELAY cycles
ruleset command: 0..2; beat: boolean; beat_way: way_t; grant_e: boolean; credit: boolean do
  rule "clock"
    phase = P_ENV
    & (command = 0 | (commands_left > 0 & tx = TX_ACTIVE & !commit_pending
                      & !(in_req.valid & in_req.tx)))
    & (beat -> (line[beat_way].xfer = X_FILL & line[beat_way].arrived < 2))
    & (!beat -> beat_way = 0)
    & (grant_e -> (beat & line[beat_way].arrived = 0 & !line[beat_way].own))
    & (credit -> exists w: way_t do line[w].xfer = X_CLEAN & line[w].read_done end)
    & (env_wait = ENV_DELAY & env_due() -> (beat | credit))
  ==>
  begin
    if command != 0 then commands_left := 0; end;
    if beat | credit | !env_due() then
      env_wait := 0;
    elsif env_wait < ENV_DELAY then
      env_wait := env_wait + 1;
    end;
    clock(command, beat, beat_way, grant_e, credit);
    phase := first_phase();
  end;
end;


-- properties

-- regaining a written line that lost ownership is checked in the message model
assume "commit finds every written line owned"
  !(commit_pending & exists w: way_t do line[w].tx_write & !owned(w) end);

invariant "one owner"
  forall w: way_t do
    phase = P_SETUP | !line[w].init
    | (((line[w].state = E | line[w].state = M) -> line[w].belief = B_OWNER)
       & ((line[w].state = S & !(line[w].tx_write & line[w].lost)) -> line[w].belief != B_NONE))
  end;

invariant "tracking only inside a transaction"
  phase = P_SETUP
  | tx = TX_ACTIVE
  | forall w: way_t do !line[w].tx_read & !line[w].tx_write end;

invariant "no store lost"
  phase = P_SETUP | !quiescent()
  | forall w: way_t do forall k: word_t do
      (word_valid(w, k) -> line[w].data[k] = line[w].spec[k])
      & ((line[w].state = M & !line[w].tx_write) | line[w].l2_data[k] = line[w].committed[k])
    end end;

-- something is always answered or transferred within WATCHDOG cycles while work is pending
invariant "no request or commit stalls"
  idle < WATCHDOG;
