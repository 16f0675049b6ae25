const
  LINES: 2;
  WAYS: 2;
  NO_WAY: WAYS;
  REJECT_LIMIT: 1;
  DOWN_DEPTH: LINES + 1;
  REGAIN_BOUND: LINES;
  -- accesses and evictions each L1 may issue, 0 for no limit
  BUDGET: 2;
  -- evictions the L2 may make when accesses are limited
  L2_EVICT_BUDGET: 0;

  -- protocol rules, each can be turned off to replay the case it closes
  ONCE_GRANTS: true;
  ONCE_DROPS_TRACKED: true;
  NO_DATA_FROM_TX_WRITE: true;
  SECURE_AT_COMMIT: true;
  ASCENDING_SECURE: true;
  CLEAN_HOLDS: true;
  SNOOP_CHECKS_PENDING_WAY: true;
  L2_DROPS_REUSED_WAY: true;
  ONCE_MARKS_TRACKED: true;
  L2_SNOOPS_REFETCH: true;
  PLAIN_STORE_ABORTS: true;
  ONCE_HELD_WHILE_SECURING: true;
  REJECT_WHILE_SCANNING: true;
  ONCE_WAITS_FOR_CLEAN: true;

type
  proc_t: scalarset(2);
  line_t: 0..LINES - 1;
  word_t: scalarset(2);
  way_t: 0..WAYS - 1;
  way_search_t: 0..WAYS;

  mesi_t: enum { I, S, E, M };
  value_t: enum { OLD, CURRENT, UNCOMMITTED };
  miss_kind_t: enum { MISS_READ, MISS_OWN, MISS_REGAIN };
  snoop_kind_t: enum { SNOOP_READ, SNOOP_WRITE, SNOOP_EVICT };
  grant_t: enum { GRANT_S, GRANT_E, GRANT_ONCE };
  co_kind_t: enum { CO_CASTOUT, CO_CLEAN, CO_ONCE_WRITEBACK };
  tx_t: enum { TX_NONE, TX_ACTIVE, TX_COMMIT, TX_ABORTED };
  hold_t: enum { HOLD_NONE, HOLD_SHARED, HOLD_OWNER };
  snoop_step_t: enum { SN_IDLE, SN_NEED, SN_SENT, SN_DATA, SN_DONE };
  phase_t: enum { SCAN_LOST, SCAN_SECURE, REGAIN_WAIT, SECURE_ALL };

  mask_t: array [word_t] of boolean;
  data_t: array [word_t] of value_t;

  way_rec: record
    tag: line_t;
    state: mesi_t;
    tx_read: boolean;
    tx_write: boolean;
    read_bits: mask_t;
    write_bits: mask_t;
    lost: boolean;
    data: data_t;
    fill_pending: boolean;
    once: boolean;
    writeback: boolean;
    released: mask_t;
  end;

  op_rec: record
    valid: boolean;
    line: line_t;
    word: word_t;
    store: boolean;
    tx: boolean;
    clean_wait: boolean;
  end;

  miss_rec: record
    valid: boolean;
    way: way_t;
    kind: miss_kind_t;
  end;

  castout_rec: record
    valid: boolean;
    line: line_t;
    way: way_t;
    kind: co_kind_t;
    data: data_t;
  end;

  l1_rec: record
    way: array [way_t] of way_rec;
    tx: tx_t;
    rejects: 0..REJECT_LIMIT;
    secured: array [line_t] of boolean;
    regains: 0..REGAIN_BOUND + 1;
    stale: array [line_t] of mask_t;
    op: op_rec;
    miss: miss_rec;
    castout: castout_rec;
    left: 0..BUDGET + 1;
    first_line: line_t;
    phase: phase_t;
    lost_line: line_t;
  end;

  up_kind_t: enum { UP_MISS, UP_ANSWER, UP_CASTOUT };
  up_msg: record
    kind: up_kind_t;
    line: line_t;
    way: way_t;
    miss_kind: miss_kind_t;
    mask: mask_t;
    reject: boolean;
    tracked: boolean;
    data_follows: boolean;
    has_data: boolean;
    co_kind: co_kind_t;
    data: data_t;
  end;

  down_kind_t: enum { DOWN_SNOOP, DOWN_FILL };
  down_msg: record
    kind: down_kind_t;
    line: line_t;
    way: way_t;
    snoop: snoop_kind_t;
    mask: mask_t;
    grant: grant_t;
    data: data_t;
  end;

  down_queue: record
    count: 0..DOWN_DEPTH;
    entry: array [0..DOWN_DEPTH - 1] of down_msg;
  end;

  dir_rec: record
    hold: hold_t;
    way: way_t;
    tracked: boolean;
  end;

  l2_line_rec: record
    data: data_t;
    dir: array [proc_t] of dir_rec;
    busy: boolean;
    evicting: boolean;
    requester: proc_t;
    kind: miss_kind_t;
    mask: mask_t;
    way: way_t;
    once: boolean;
    snoop: array [proc_t] of snoop_step_t;
    snoop_way: array [proc_t] of way_t;
  end;

  pending_rec: record
    valid: boolean;
    line: line_t;
    way: way_t;
    kind: miss_kind_t;
    mask: mask_t;
  end;

var
  l1: array [proc_t] of l1_rec;
  down: array [proc_t] of down_queue;
  l2: array [line_t] of l2_line_rec;
  pending: array [proc_t] of pending_rec;
  l2_evictions_left: 0..L2_EVICT_BUDGET;


-- line lookup

function way_used(w: way_rec): boolean;
begin
  return w.state != I | w.tx_read | w.tx_write | w.fill_pending | w.writeback;
end;

function find_way(p: proc_t; l: line_t): way_search_t;
begin
  for h: way_t do
    if way_used(l1[p].way[h]) & l1[p].way[h].tag = l then
      return h;
    end;
  end;
  return NO_WAY;
end;

function free_way(p: proc_t): way_search_t;
begin
  for h: way_t do
    if !way_used(l1[p].way[h])
       & !(l1[p].castout.valid & l1[p].castout.way = h) then
      return h;
    end;
  end;
  return NO_WAY;
end;

function word_valid(w: way_rec; k: word_t): boolean;
begin
  return w.state != I & !w.fill_pending & (!(w.tx_write & w.lost) | w.write_bits[k]);
end;

function owned(w: way_rec): boolean;
begin
  return (w.state = E | w.state = M) & !w.fill_pending & !(w.tx_write & w.lost);
end;

function writable(w: way_rec): boolean;
begin
  return owned(w) & !w.once & !w.writeback;
end;

function tracked(w: way_rec): boolean;
begin
  return w.tx_read | w.tx_write;
end;

function single_word(k: word_t): mask_t;
var m: mask_t;
begin
  for j: word_t do m[j] := (j = k); end;
  return m;
end;

function all_words(): mask_t;
var m: mask_t;
begin
  for j: word_t do m[j] := true; end;
  return m;
end;

function meets(a: mask_t; b: mask_t): boolean;
begin
  return exists j: word_t do a[j] & b[j] end;
end;


-- queues

procedure push_down(p: proc_t; m: down_msg);
begin
  assert down[p].count < DOWN_DEPTH "L2 to L1 queue overflow";
  down[p].entry[down[p].count] := m;
  down[p].count := down[p].count + 1;
end;

procedure pop_down(p: proc_t);
begin
  for i := 0 to DOWN_DEPTH - 2 do
    down[p].entry[i] := down[p].entry[i + 1];
  end;
  undefine down[p].entry[DOWN_DEPTH - 1];
  down[p].count := down[p].count - 1;
end;


-- committed values

procedure publish(p: proc_t; l: line_t; k: word_t);
var h: way_search_t;
begin
  for q: proc_t do
    for g: way_t do
      alias w: l1[q].way[g] do
        if way_used(w) & w.tag = l then
          if !isundefined(w.data[k]) then
            if w.data[k] = CURRENT then w.data[k] := OLD; end;
          end;
        end;
      end;
    end;
    alias c: l1[q].castout do
      if c.valid & c.line = l then
        if c.data[k] = CURRENT then c.data[k] := OLD; end;
      end;
    end;
    for i := 0 to DOWN_DEPTH - 1 do
      alias m: down[q].entry[i] do
        if i < down[q].count & m.kind = DOWN_FILL & m.line = l then
          if m.data[k] = CURRENT then m.data[k] := OLD; end;
        end;
      end;
    end;
    if q != p then
      h := find_way(q, l);
      if h != NO_WAY then
        if l1[q].way[h].tx_read & l1[q].way[h].read_bits[k] then
          l1[q].stale[l][k] := true;
        end;
      end;
    end;
  end;
  if l2[l].data[k] = CURRENT then l2[l].data[k] := OLD; end;
  h := find_way(p, l);
  l1[p].way[h].data[k] := CURRENT;
end;


-- L2

procedure l2_idle(l: line_t);
begin
  alias b: l2[l] do
    b.busy := false;
    b.evicting := false;
    undefine b.requester;
    undefine b.kind;
    undefine b.mask;
    undefine b.way;
    b.once := false;
    for q: proc_t do
      b.snoop[q] := SN_IDLE;
      undefine b.snoop_way[q];
    end;
  end;
end;

-- a miss from q naming way h is waiting or being served, and its fill has not been sent
function l2_refill_pending(q: proc_t; h: way_t): boolean;
begin
  return (pending[q].valid & pending[q].way = h)
         | exists l: line_t do
             l2[l].busy & !l2[l].evicting & l2[l].requester = q & l2[l].way = h
           end;
end;

procedure l2_send_snoop(l: line_t; q: proc_t);
var m: down_msg;
begin
  alias b: l2[l] do
    if b.dir[q].hold = HOLD_NONE & !b.dir[q].tracked then
      -- the L1 has reused the way since, so it holds nothing to snoop
      b.snoop[q] := SN_DONE;
      return;
    end;
    if !L2_SNOOPS_REFETCH & l2_refill_pending(q, b.dir[q].way) then
      b.snoop[q] := SN_NEED;
      return;
    end;
    undefine m;
    m.kind := DOWN_SNOOP;
    m.line := l;
    m.way := b.dir[q].way;
    if b.evicting then
      m.snoop := SNOOP_EVICT;
      m.mask := all_words();
    elsif b.kind = MISS_READ then
      m.snoop := SNOOP_READ;
      m.mask := b.mask;
    else
      m.snoop := SNOOP_WRITE;
      m.mask := b.mask;
    end;
    push_down(q, m);
    b.snoop[q] := SN_SENT;
    b.snoop_way[q] := b.dir[q].way;
  end;
end;

function l2_way_snooped(q: proc_t; h: way_t): boolean;
begin
  return exists l: line_t do
    l2[l].busy & (l2[l].snoop[q] = SN_SENT | l2[l].snoop[q] = SN_DATA) & l2[l].snoop_way[q] = h
  end;
end;

function l2_can_complete(l: line_t): boolean;
begin
  return l2[l].busy
         & (forall q: proc_t do l2[l].snoop[q] = SN_IDLE | l2[l].snoop[q] = SN_DONE end)
         & (l2[l].evicting | !l2_way_snooped(l2[l].requester, l2[l].way));
end;

procedure l2_complete(l: line_t);
var m: down_msg;
    p: proc_t;
begin
  alias b: l2[l] do
    if !b.evicting then
      p := b.requester;
      undefine m;
      m.kind := DOWN_FILL;
      m.line := l;
      m.way := b.way;
      m.data := b.data;
      if b.once & ONCE_GRANTS then
        -- the requester may have tracked the line before it lost it, and a later
        -- writeback would not say so
        m.grant := GRANT_ONCE;
        b.dir[p].hold := HOLD_OWNER;
        b.dir[p].tracked := ONCE_MARKS_TRACKED | b.dir[p].tracked;
      elsif b.kind = MISS_READ
            & exists q: proc_t do q != p & b.dir[q].hold != HOLD_NONE end then
        m.grant := GRANT_S;
        b.dir[p].hold := HOLD_SHARED;
      else
        m.grant := GRANT_E;
        b.dir[p].hold := HOLD_OWNER;
      end;
      b.dir[p].way := b.way;
      push_down(p, m);
    end;
    l2_idle(l);
  end;
end;

procedure l2_progress(l: line_t);
begin
  if l2_can_complete(l) then
    l2_complete(l);
  end;
end;

procedure l2_start(l: line_t; p: proc_t);
begin
  alias b: l2[l] do
    b.busy := true;
    b.evicting := false;
    b.requester := p;
    b.kind := pending[p].kind;
    b.mask := pending[p].mask;
    b.way := pending[p].way;
    b.once := false;
    undefine pending[p];
    pending[p].valid := false;
    for q: proc_t do
      if q != p then
        if b.kind = MISS_READ then
          if b.dir[q].hold = HOLD_OWNER | b.dir[q].tracked then
            l2_send_snoop(l, q);
          end;
        elsif b.dir[q].hold != HOLD_NONE | b.dir[q].tracked then
          l2_send_snoop(l, q);
        end;
      end;
    end;
  end;
  l2_progress(l);
end;

procedure l2_drop_way(q: proc_t; l: line_t; h: way_t);
begin
  for other: line_t do
    if other != l & L2_DROPS_REUSED_WAY then
      if l2[other].dir[q].hold != HOLD_NONE | l2[other].dir[q].tracked then
        if l2[other].dir[q].way = h then
          l2[other].dir[q].hold := HOLD_NONE;
          l2[other].dir[q].tracked := false;
          undefine l2[other].dir[q].way;
        end;
      end;
    end;
  end;
end;

procedure l2_take(p: proc_t; m: up_msg);
begin
  switch m.kind
  case UP_MISS:
    if pending[p].valid then
      error "second miss from one L1";
    end;
    pending[p].valid := true;
    pending[p].line := m.line;
    pending[p].way := m.way;
    pending[p].kind := m.miss_kind;
    pending[p].mask := m.mask;
    l2_drop_way(p, m.line, m.way);
    if !l2[m.line].busy then
      l2_start(m.line, p);
    end;

  case UP_ANSWER:
    alias b: l2[m.line] do
      if !(b.busy & b.snoop[p] = SN_SENT) then
        error "snoop answer without a snoop";
      end;
      if m.reject then
        l2_send_snoop(m.line, p);
      else
        if m.has_data then
          b.data := m.data;
        end;
        if m.data_follows then
          b.snoop[p] := SN_DATA;
        else
          b.snoop[p] := SN_DONE;
        end;
        if b.evicting | b.kind != MISS_READ then
          b.dir[p].hold := HOLD_NONE;
        elsif b.dir[p].hold != HOLD_NONE then
          b.dir[p].hold := HOLD_SHARED;
        end;
        b.dir[p].tracked := m.tracked;
        if m.tracked then
          b.once := true;
        end;
        if b.dir[p].hold = HOLD_NONE & !m.tracked then
          undefine b.dir[p].way;
        end;
      end;
    end;

  case UP_CASTOUT:
    alias b: l2[m.line] do
      if b.busy & b.snoop[p] = SN_DATA then
        b.data := m.data;
        b.snoop[p] := SN_DONE;
      elsif b.dir[p].hold = HOLD_OWNER & b.dir[p].way = m.way then
        b.data := m.data;
        if m.co_kind != CO_CLEAN then
          b.dir[p].hold := HOLD_NONE;
          if !b.dir[p].tracked then
            undefine b.dir[p].way;
          end;
        end;
      else
        error "castout from an L1 that does not own the line";
      end;
    end;
  endswitch;

  for l: line_t do
    l2_progress(l);
  end;
end;


-- way housekeeping

procedure clear_tracking(var w: way_rec);
begin
  w.tx_read := false;
  w.tx_write := false;
  w.lost := false;
  for k: word_t do
    w.read_bits[k] := false;
    w.write_bits[k] := false;
  end;
end;

procedure tidy_way(var w: way_rec);
begin
  if w.state = I & !w.fill_pending & !w.writeback then
    if !tracked(w) then
      undefine w.tag;
    end;
    if !w.tx_write then
      undefine w.data;
    end;
  end;
end;

procedure clear_way(var w: way_rec);
begin
  undefine w.tag;
  w.state := I;
  clear_tracking(w);
  undefine w.data;
  w.fill_pending := false;
  w.once := false;
  w.writeback := false;
  for k: word_t do w.released[k] := false; end;
end;

procedure track_read(var w: way_rec; k: word_t);
begin
  if !w.tx_read then
    for j: word_t do w.read_bits[j] := false; end;
    w.tx_read := true;
  end;
  w.read_bits[k] := true;
end;

procedure track_write(var w: way_rec; k: word_t);
begin
  if !w.tx_write then
    for j: word_t do w.write_bits[j] := false; end;
    w.tx_write := true;
    w.lost := false;
  end;
  w.write_bits[k] := true;
end;

-- after the waiting accesses of a ONCE grant
procedure demote(var w: way_rec);
begin
  w.once := false;
  for k: word_t do w.released[k] := false; end;
  if w.state = I then
    tidy_way(w);
  elsif w.tx_write & ONCE_DROPS_TRACKED then
    w.state := S;
    w.lost := true;
  elsif w.state = M & !w.tx_write then
    w.state := I;
    w.writeback := true;
  elsif w.tx_read & ONCE_DROPS_TRACKED then
    w.state := S;
  elsif !tracked(w) then
    w.state := I;
    tidy_way(w);
  end;
end;


-- the ONCE check of way h waits until the CLEAN of its line has left
function check_waits_for_clean(p: proc_t; h: way_t): boolean;
begin
  return ONCE_WAITS_FOR_CLEAN
         & l1[p].castout.valid & l1[p].castout.kind = CO_CLEAN & l1[p].castout.way = h;
end;


-- rollback

procedure rollback(p: proc_t; by_block: boolean);
begin
  alias c: l1[p] do
    for h: way_t do
      if c.way[h].tx_write then
        c.way[h].state := I;
        undefine c.way[h].data;
        c.way[h].once := false;
      elsif c.way[h].once & !check_waits_for_clean(p, h) then
        demote(c.way[h]);
      end;
      for k: word_t do c.way[h].released[k] := false; end;
      clear_tracking(c.way[h]);
      tidy_way(c.way[h]);
    end;
    if c.op.valid & c.op.tx then
      c.op.valid := false;
      undefine c.op;
      c.op.valid := false;
    end;
    for l: line_t do
      c.secured[l] := false;
      for k: word_t do c.stale[l][k] := false; end;
    end;
    c.rejects := 0;
    c.regains := 0;
    undefine c.first_line;
    undefine c.phase;
    undefine c.lost_line;
    if by_block then
      c.tx := TX_ABORTED;
    else
      c.tx := TX_NONE;
    end;
  end;
end;


-- commit rounds

function secure_before(p: proc_t; a: line_t; b: line_t): boolean;
begin
  if ASCENDING_SECURE then
    return a < b;
  end;
  return a != b & (a = l1[p].first_line | (b != l1[p].first_line & a < b));
end;

function scanning(p: proc_t): boolean;
begin
  return l1[p].tx = TX_COMMIT & (l1[p].phase = SCAN_LOST | l1[p].phase = SCAN_SECURE);
end;

-- the ONCE check of way h waits for the commit
function check_held(p: proc_t; h: way_t): boolean;
begin
  alias c: l1[p] do
  alias w: l1[p].way[h] do
    if c.tx != TX_COMMIT | !tracked(w) then
      return false;
    end;
    if c.secured[w.tag] then
      return true;
    end;
    return ONCE_HELD_WHILE_SECURING & w.tx_write & owned(w);
  end;
  end;
end;


-- core access

function may_issue(p: proc_t): boolean;
begin
  return BUDGET = 0 | l1[p].left > 0;
end;

procedure spend(p: proc_t);
begin
  if BUDGET != 0 then
    l1[p].left := l1[p].left - 1;
  end;
end;

function needs_clean(p: proc_t): boolean;
var h: way_search_t;
begin
  h := find_way(p, l1[p].op.line);
  return l1[p].op.store & h != NO_WAY & l1[p].op.tx
         & owned(l1[p].way[h]) & l1[p].way[h].state = M & !l1[p].way[h].tx_write;
end;

function op_hits(p: proc_t): boolean;
var h: way_search_t;
begin
  h := find_way(p, l1[p].op.line);
  if h = NO_WAY then return false; end;
  if l1[p].op.store then
    return owned(l1[p].way[h]);
  else
    return word_valid(l1[p].way[h], l1[p].op.word);
  end;
end;

function op_blocked(p: proc_t): boolean;
var h: way_search_t;
begin
  alias c: l1[p] do
    h := find_way(p, c.op.line);
    if CLEAN_HOLDS & c.castout.valid & c.castout.line = c.op.line then
      return true;
    end;
    if h != NO_WAY then
      if c.way[h].writeback | c.way[h].fill_pending
         | (c.way[h].once & !c.way[h].released[c.op.word]) then
        return true;
      end;
    end;
    if op_hits(p) then
      if needs_clean(p) then
        return c.castout.valid;
      end;
      return false;
    end;
    if c.miss.valid then
      return true;
    end;
    return h = NO_WAY & free_way(p) = NO_WAY;
  end;
end;

procedure send_miss(p: proc_t; h: way_t; kind: miss_kind_t; m: mask_t);
var msg: up_msg;
begin
  alias c: l1[p] do
    c.miss.valid := true;
    c.miss.way := h;
    c.miss.kind := kind;
    c.way[h].fill_pending := true;
    c.way[h].state := I;
    if !c.way[h].tx_write then
      undefine c.way[h].data;
    else
      for k: word_t do
        if !c.way[h].write_bits[k] then
          undefine c.way[h].data[k];
        end;
      end;
    end;
    undefine msg;
    msg.kind := UP_MISS;
    msg.line := c.way[h].tag;
    msg.way := h;
    msg.miss_kind := kind;
    msg.mask := m;
    l2_take(p, msg);
  end;
end;

procedure execute(p: proc_t);
var h: way_search_t;
    tx: boolean;
    m: mask_t;
begin
  alias c: l1[p] do
  alias o: l1[p].op do
    h := find_way(p, o.line);
    tx := o.tx;
    if h != NO_WAY then
      for k: word_t do c.way[h].released[k] := false; end;
    end;

    -- a plain store to a line the transaction has written aborts it first, so that the rollback
    -- does not take the store with the line; the store is then retried on the rolled-back state
    if PLAIN_STORE_ABORTS & o.store & !o.tx & h != NO_WAY & c.tx = TX_ACTIVE then
      if c.way[h].tx_write then
        rollback(p, true);
        return;
      end;
    end;

    if op_hits(p) then
      if !o.store then
        if tx & c.tx = TX_ACTIVE then
          track_read(c.way[h], o.word);
        end;
        undefine c.op;
        c.op.valid := false;
        return;
      end;
      if needs_clean(p) then
        -- committed data leaves first, the store waits until it has gone
        c.castout.valid := true;
        c.castout.line := o.line;
        c.castout.way := h;
        c.castout.kind := CO_CLEAN;
        c.castout.data := c.way[h].data;
        if CLEAN_HOLDS then
          o.clean_wait := true;
          return;
        end;
        c.way[h].state := E;
      end;
      c.way[h].state := M;
      if tx then
        if !ASCENDING_SECURE & isundefined(c.first_line) then
          c.first_line := o.line;
        end;
        c.way[h].data[o.word] := UNCOMMITTED;
        track_write(c.way[h], o.word);
      else
        publish(p, o.line, o.word);
      end;
      undefine c.op;
      c.op.valid := false;
    else
      if h = NO_WAY then
        h := free_way(p);
        assert h != NO_WAY "miss without a free way";
        c.way[h].tag := o.line;
        c.way[h].state := I;
        clear_tracking(c.way[h]);
      end;
      if o.store | (c.way[h].tx_write & c.way[h].lost) then
        -- a miss on a written line carries every written word, because another L1 may have
        -- read them from its own copy since the line left; only those words of a lost line are
        -- current, so a load of it regains the line too
        m := single_word(o.word);
        if c.way[h].tx_write then
          for j: word_t do
            m[j] := m[j] | c.way[h].write_bits[j];
          end;
        end;
        send_miss(p, h, MISS_OWN, m);
      else
        send_miss(p, h, MISS_READ, single_word(o.word));
      end;
    end;
  end;
  end;
end;


-- snoop and fill at the L1

procedure answer(p: proc_t; l: line_t; h: way_t; reject: boolean; is_tracked: boolean;
                 give: boolean; d: data_t);
var msg: up_msg;
begin
  undefine msg;
  msg.kind := UP_ANSWER;
  msg.line := l;
  msg.way := h;
  msg.reject := reject;
  msg.tracked := is_tracked;
  msg.data_follows := false;
  msg.has_data := false;
  if give then
    if l1[p].castout.valid & l1[p].castout.way = h then
      msg.data_follows := true;
    else
      msg.has_data := true;
      msg.data := d;
    end;
  end;
  l2_take(p, msg);
end;

procedure take_snoop(p: proc_t; m: down_msg);
var h: way_t;
    conflict: boolean;
    give: boolean;
    d: data_t;
    meets_write: boolean;
begin
  alias c: l1[p] do
  alias w: l1[p].way[m.way] do
    h := m.way;
    undefine d;

    if w.state != I | tracked(w) then
      assert w.tag = m.line "snoop applied to another line in its way";
    end;

    -- a way refilling with another line answers for the old line, which has been given up
    if w.fill_pending & (!SNOOP_CHECKS_PENDING_WAY | !tracked(w)) then
      give := c.castout.valid & c.castout.way = h;
      answer(p, m.line, h, false, false, give, d);
      return;
    end;

    meets_write := w.tx_write & meets(m.mask, w.write_bits);
    switch m.snoop
    case SNOOP_READ:
      conflict := meets_write;
    case SNOOP_WRITE:
      conflict := meets_write | (w.tx_read & meets(m.mask, w.read_bits));
    case SNOOP_EVICT:
      conflict := tracked(w);
    endswitch;

    if conflict then
      if c.rejects < REJECT_LIMIT then
        c.rejects := c.rejects + 1;
        answer(p, m.line, h, true, true, false, d);
        return;
      end;
      rollback(p, true);
    elsif SECURE_AT_COMMIT & c.tx = TX_COMMIT & tracked(w) & c.secured[w.tag] then
      answer(p, m.line, h, true, true, false, d);
      return;
    elsif REJECT_WHILE_SCANNING & scanning(p) & w.tx_write & owned(w) then
      answer(p, m.line, h, true, true, false, d);
      return;
    end;

    give := false;
    if w.writeback then
      -- a dropped line answers data 1. A castout of the way still in the buffer carries that
      -- data, and the writeback then stays due, which only a check that did not wait for a
      -- CLEAN can leave
      give := true;
      d := w.data;
      if !(c.castout.valid & c.castout.way = h) then
        w.writeback := false;
        tidy_way(w);
      end;
      answer(p, m.line, h, false, tracked(w), give, d);
      return;
    end;

    switch m.snoop
    case SNOOP_READ:
      if w.tx_write & NO_DATA_FROM_TX_WRITE then
        if w.state != I then w.state := S; end;
      elsif w.state = M then
        give := true;
        d := w.data;
        w.state := S;
      elsif w.state = E then
        w.state := S;
      elsif w.state = I & !w.fill_pending then
        give := c.castout.valid & c.castout.way = h;
      end;
    case SNOOP_WRITE, SNOOP_EVICT:
      if w.tx_write & NO_DATA_FROM_TX_WRITE then
        if w.state != I then
          w.state := S;
          w.lost := true;
        end;
      elsif w.state = M then
        give := true;
        d := w.data;
        w.state := I;
      elsif w.state != I then
        w.state := I;
      elsif !w.fill_pending then
        give := c.castout.valid & c.castout.way = h;
      end;
      tidy_way(w);
    endswitch;

    answer(p, m.line, h, false, tracked(w), give, d);
  end;
  end;
end;

procedure take_fill(p: proc_t; m: down_msg);
var word: word_t;
begin
  alias c: l1[p] do
  alias w: l1[p].way[m.way] do
    if !(c.miss.valid & c.miss.way = m.way & w.fill_pending & w.tag = m.line) then
      error "fill without a miss for its way";
    end;
    if c.miss.kind != MISS_READ & m.grant = GRANT_S then
      error "shared grant for an ownership request";
    end;

    for k: word_t do
      if !(w.tx_write & w.write_bits[k]) then
        w.data[k] := m.data[k];
      end;
    end;
    w.fill_pending := false;
    w.lost := false;
    if m.grant = GRANT_S then
      w.state := S;
    elsif w.tx_write then
      w.state := M;
    else
      w.state := E;
    end;
    w.once := (m.grant = GRANT_ONCE);
    for k: word_t do w.released[k] := false; end;

    if c.miss.kind = MISS_REGAIN & c.tx = TX_COMMIT & c.phase = REGAIN_WAIT then
      if SECURE_AT_COMMIT then
        c.secured[m.line] := true;
      end;
      c.phase := SCAN_LOST;
    elsif c.op.valid then
      assert c.op.line = m.line "fill for a line no access waits for";
      word := c.op.word;
      execute(p);
      assert !c.op.valid "access not done by its fill";
      if w.once & c.miss.kind = MISS_OWN then
        w.released := single_word(word);
      end;
    end;
    undefine c.miss;
    c.miss.valid := false;
  end;
  end;
end;


-- checks

function dirty_somewhere(l: line_t): boolean;
begin
  return exists p: proc_t do
    (exists h: way_t do
       (l1[p].way[h].state = M | l1[p].way[h].writeback) & !l1[p].way[h].tx_write
       & l1[p].way[h].tag = l
     end)
    | (l1[p].castout.valid & l1[p].castout.line = l)
    | (l2[l].busy & l2[l].snoop[p] = SN_DATA)
  end;
end;

function l2_current(l: line_t): boolean;
begin
  return dirty_somewhere(l) | forall k: word_t do l2[l].data[k] = CURRENT end;
end;

function copies_current(p: proc_t): boolean;
begin
  return forall h: way_t do
    forall k: word_t do
      !(word_valid(l1[p].way[h], k)
        & !(l1[p].way[h].tx_write & l1[p].way[h].write_bits[k]))
      | l1[p].way[h].data[k] = CURRENT
    end
  end;
end;


function writers_ok(l: line_t): boolean;
var h: array [proc_t] of way_search_t;
begin
  for p: proc_t do h[p] := find_way(p, l); end;
  for p: proc_t do
    if h[p] != NO_WAY then
      for k: word_t do
        if l1[p].way[h[p]].tx_write & l1[p].way[h[p]].write_bits[k] then
          for q: proc_t do
            if q != p & h[q] != NO_WAY then
              if (l1[q].way[h[q]].tx_write & l1[q].way[h[q]].write_bits[k])
                 | writable(l1[q].way[h[q]]) then
                return false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function owner_ok(l: line_t): boolean;
var h: array [proc_t] of way_search_t;
begin
  for p: proc_t do h[p] := find_way(p, l); end;
  for p: proc_t do
    if h[p] != NO_WAY then
      -- a clean line granted ONCE serves only the accesses that waited for it until its check
      if owned(l1[p].way[h[p]]) & !(l1[p].way[h[p]].once & l1[p].way[h[p]].state = E) then
        for q: proc_t do
          if q != p & h[q] != NO_WAY then
            if !(l1[q].way[h[q]].state = I
                 | (l1[q].way[h[q]].tx_write & l1[q].way[h[q]].lost)) then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function tracking_ok(l: line_t): boolean;
var h: array [proc_t] of way_search_t;
begin
  for p: proc_t do h[p] := find_way(p, l); end;
  for p: proc_t do
    if h[p] != NO_WAY then
      if writable(l1[p].way[h[p]]) then
        for q: proc_t do
          if q != p & h[q] != NO_WAY then
            if tracked(l1[q].way[h[q]]) then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;


-- start

startstate
begin
  for p: proc_t do
    for h: way_t do
      clear_way(l1[p].way[h]);
    end;
    l1[p].tx := TX_NONE;
    l1[p].left := BUDGET;
    undefine l1[p].first_line;
    undefine l1[p].phase;
    undefine l1[p].lost_line;
    l1[p].rejects := 0;
    l1[p].regains := 0;
    for l: line_t do
      l1[p].secured[l] := false;
      for k: word_t do l1[p].stale[l][k] := false; end;
    end;
    undefine l1[p].op;
    l1[p].op.valid := false;
    undefine l1[p].miss;
    l1[p].miss.valid := false;
    undefine l1[p].castout;
    l1[p].castout.valid := false;
    down[p].count := 0;
    undefine down[p].entry;
    undefine pending[p];
    pending[p].valid := false;
  end;
  l2_evictions_left := L2_EVICT_BUDGET;
  for l: line_t do
    for k: word_t do
      l2[l].data[k] := CURRENT;
    end;
    for q: proc_t do
      l2[l].dir[q].hold := HOLD_NONE;
      l2[l].dir[q].tracked := false;
      undefine l2[l].dir[q].way;
    end;
    l2_idle(l);
  end;
end;


-- core side

ruleset p: proc_t; l: line_t; k: word_t; store: boolean; tx: boolean do
  rule "access"
    may_issue(p) & !l1[p].op.valid & !l1[p].miss.valid & l1[p].tx != TX_COMMIT
    & (!tx | l1[p].tx = TX_ACTIVE)
  ==>
  begin
    spend(p);
    alias o: l1[p].op do
      o.valid := true;
      o.line := l;
      o.word := k;
      o.store := store;
      o.tx := tx;
      o.clean_wait := false;
    end;
    if !op_blocked(p) then
      execute(p);
    end;
  end;
end;

ruleset p: proc_t do
  rule "access retry"
    l1[p].op.valid & !l1[p].op.clean_wait & !op_blocked(p)
  ==>
  begin
    execute(p);
  end;

  rule "begin"
    l1[p].tx = TX_NONE & !l1[p].op.valid
  ==>
  begin
    l1[p].tx := TX_ACTIVE;
    l1[p].rejects := 0;
  end;

  rule "commit"
    l1[p].tx = TX_ACTIVE & !l1[p].op.valid
  ==>
  begin
    l1[p].tx := TX_COMMIT;
    l1[p].regains := 0;
    l1[p].phase := SCAN_LOST;
  end;

  rule "abort by core"
    l1[p].tx = TX_ACTIVE & !l1[p].op.valid
  ==>
  begin
    rollback(p, false);
    assert forall l: line_t do l2_current(l) end
      "L2 data after an abort differs from before the transaction";
    assert copies_current(p) "L1 data after an abort differs from before the transaction";
  end;

  rule "acknowledge abort"
    l1[p].tx = TX_ABORTED
  ==>
  begin
    l1[p].tx := TX_NONE;
  end;

  rule "commit scans for lost lines"
    l1[p].tx = TX_COMMIT & l1[p].phase = SCAN_LOST & !l1[p].miss.valid
  ==>
  var found: boolean;
  begin
    alias c: l1[p] do
      found := false;
      for h: way_t do
        if c.way[h].tx_write & !owned(c.way[h]) then
          if !found then
            c.lost_line := c.way[h].tag;
            found := true;
          elsif secure_before(p, c.way[h].tag, c.lost_line) then
            c.lost_line := c.way[h].tag;
          end;
        end;
      end;

      if found then
        c.phase := SCAN_SECURE;
      else
        -- secure-all cycle
        for h: way_t do
          if c.way[h].tx_write & SECURE_AT_COMMIT then
            c.secured[c.way[h].tag] := true;
          end;
        end;
        c.phase := SECURE_ALL;
      end;
    end;
  end;

  rule "commit secures below the lost line"
    l1[p].tx = TX_COMMIT & l1[p].phase = SCAN_SECURE
  ==>
  var target: way_search_t;
  begin
    alias c: l1[p] do
      target := NO_WAY;
      for h: way_t do
        if c.way[h].tx_write & c.way[h].tag = c.lost_line then
          target := h;
        elsif c.way[h].tx_write & owned(c.way[h]) & SECURE_AT_COMMIT then
          if secure_before(p, c.way[h].tag, c.lost_line) then
            c.secured[c.way[h].tag] := true;
          end;
        end;
      end;

      assert target != NO_WAY "lost line left the commit between its scans";
      assert c.regains < REGAIN_BOUND "commit regained more lines than it wrote (livelock)";
      assert forall l: line_t do !(c.secured[l] & c.lost_line < l) end
        "REGAIN below a line the commit has secured (order)";
      c.regains := c.regains + 1;
      send_miss(p, target, MISS_REGAIN, c.way[target].write_bits);
      c.phase := REGAIN_WAIT;
      undefine c.lost_line;
    end;
  end;

  rule "commit clears"
    l1[p].tx = TX_COMMIT & l1[p].phase = SECURE_ALL
  ==>
  begin
    alias c: l1[p] do
      -- a line lost in the secure-all cycle starts another round
      if exists h: way_t do c.way[h].tx_write & !owned(c.way[h]) end then
        c.phase := SCAN_LOST;
        return;
      end;

      for l: line_t do
        for k: word_t do
          assert !c.stale[l][k] "transaction read a word that another core changed (lost update)";
        end;
      end;
      for h: way_t do
        if c.way[h].tx_write then
          for k: word_t do
            if c.way[h].write_bits[k] then
              publish(p, c.way[h].tag, k);
            end;
          end;
        end;
        clear_tracking(c.way[h]);
        if c.way[h].once & !check_waits_for_clean(p, h) then
          demote(c.way[h]);
        end;
        tidy_way(c.way[h]);
      end;
      for l: line_t do
        c.secured[l] := false;
        for k: word_t do c.stale[l][k] := false; end;
      end;
      c.regains := 0;
      undefine c.first_line;
      undefine c.phase;
      c.tx := TX_NONE;
    end;
  end;

  ruleset h: way_t do
    rule "evict"
      may_issue(p) & l1[p].way[h].state != I & !tracked(l1[p].way[h]) & !l1[p].way[h].fill_pending
      & !l1[p].way[h].once & !l1[p].way[h].writeback
      & !(l1[p].op.valid & l1[p].op.clean_wait)
      & (l1[p].way[h].state != M | !l1[p].castout.valid)
    ==>
    begin
      spend(p);
      alias c: l1[p] do
        if c.way[h].state = M then
          c.castout.valid := true;
          c.castout.line := c.way[h].tag;
          c.castout.way := h;
          c.castout.kind := CO_CASTOUT;
          c.castout.data := c.way[h].data;
        end;
        clear_way(c.way[h]);
      end;
    end;

    rule "ONCE check"
      l1[p].way[h].once & !l1[p].way[h].fill_pending & !check_held(p, h)
      & !check_waits_for_clean(p, h)
    ==>
    begin
      demote(l1[p].way[h]);
    end;

    rule "once writeback"
      l1[p].way[h].writeback & !l1[p].castout.valid
    ==>
    begin
      alias c: l1[p] do
        c.castout.valid := true;
        c.castout.line := c.way[h].tag;
        c.castout.way := h;
        c.castout.kind := CO_ONCE_WRITEBACK;
        c.castout.data := c.way[h].data;
        c.way[h].writeback := false;
        tidy_way(c.way[h]);
      end;
    end;
  end;

  rule "castout leaves"
    l1[p].castout.valid
  ==>
  var msg: up_msg;
  begin
    alias c: l1[p] do
      undefine msg;
      msg.kind := UP_CASTOUT;
      msg.line := c.castout.line;
      msg.way := c.castout.way;
      msg.co_kind := c.castout.kind;
      msg.data := c.castout.data;
      l2_take(p, msg);
      if c.castout.kind = CO_CLEAN & CLEAN_HOLDS then
        alias w: c.way[c.castout.way] do
          if w.state = M & w.tag = c.castout.line & !w.tx_write then
            w.state := E;
          end;
        end;
        if c.op.valid then
          c.op.clean_wait := false;
        end;
      end;
      undefine c.castout;
      c.castout.valid := false;
    end;
  end;

  rule "L1 takes snoop or fill"
    down[p].count > 0
  ==>
  var m: down_msg;
  begin
    m := down[p].entry[0];
    pop_down(p);
    if m.kind = DOWN_SNOOP then
      take_snoop(p, m);
    else
      take_fill(p, m);
    end;
  end;
end;


-- L2 side

ruleset l: line_t do
  ruleset p: proc_t do
    rule "L2 serves waiting miss"
      !l2[l].busy & pending[p].valid & pending[p].line = l
    ==>
    begin
      l2_start(l, p);
    end;
  end;

  rule "L2 evicts"
    (BUDGET = 0 | l2_evictions_left > 0) & !l2[l].busy
    & exists q: proc_t do l2[l].dir[q].hold != HOLD_NONE | l2[l].dir[q].tracked end
  ==>
  begin
    if BUDGET != 0 then
      l2_evictions_left := l2_evictions_left - 1;
    end;
    alias b: l2[l] do
      b.busy := true;
      b.evicting := true;
      b.once := false;
      for q: proc_t do
        if b.dir[q].hold != HOLD_NONE | b.dir[q].tracked then
          l2_send_snoop(l, q);
        end;
      end;
    end;
    l2_progress(l);
  end;

  ruleset q: proc_t do
    rule "L2 sends held snoop"
      l2[l].busy & l2[l].snoop[q] = SN_NEED
      & ((l2[l].dir[q].hold = HOLD_NONE & !l2[l].dir[q].tracked)
         | !l2_refill_pending(q, l2[l].dir[q].way))
    ==>
    begin
      l2_send_snoop(l, q);
    end;
  end;

  rule "L2 sends held fill"
    l2_can_complete(l)
  ==>
  begin
    l2_complete(l);
  end;
end;


-- properties

invariant "L1 copies hold the committed value"
  forall p: proc_t do copies_current(p) end;

invariant "L2 holds the committed value unless a line is dirty"
  forall l: line_t do l2_current(l) end;

invariant "data in flight is the committed value"
  forall p: proc_t do
    (!l1[p].castout.valid | l1[p].castout.kind = CO_CLEAN
     | forall k: word_t do l1[p].castout.data[k] = CURRENT end)
    & (forall i: 0..DOWN_DEPTH - 1 do
         !(i < down[p].count) | down[p].entry[i].kind != DOWN_FILL
         | forall k: word_t do down[p].entry[i].data[k] = CURRENT end
       end)
  end;

invariant "one writer a word"
  forall l: line_t do writers_ok(l) end;

invariant "single owner"
  forall l: line_t do owner_ok(l) end;

invariant "no tracking on a line another L1 can write"
  forall l: line_t do tracking_ok(l) end;

liveness "every request, commit and transfer can finish"
  forall p: proc_t do
    !l1[p].op.valid & l1[p].tx != TX_COMMIT & !l1[p].miss.valid & !l1[p].castout.valid
    & down[p].count = 0 & !pending[p].valid
  end
  & forall l: line_t do !l2[l].busy end;
