-- Update-slot pipeline of the reorder core, one rule firing per core cycle.
--
-- We scale the design down to the smallest size at which requests still
-- collide: two agreements, 16 sequence numbers with the old/new boundary at 8,
-- four bitmap slots per agreement held in two 2-bit words (64 slots in 32-bit
-- words in the design), two descriptor banks and two handles. Agreement 0 has
-- a window as large as its slot count and agreement 1 a window of one, so slot
-- reuse and the size-one advance are both reachable. Agreement 1 also gets SNs
-- one slot span past its window start, so a move of the window of one can land
-- on a slot whose old descriptor has not been read yet, and its store and write
-- then wait while the walk of the move is already running. Cycle A and cycle B
-- alternate. Memories keep their real timing: a read is sampled at the edge
-- that ends its issue cycle and its data is used in the next cycle, a write
-- lands at the edge that ends its cycle, and a read that meets a write to the
-- same word at the same edge returns nothing usable.
--
-- Each descriptor bank takes writes on port 0 and release reads on port 1.
-- A descriptor write is registered in the write register beside the engine,
-- moves into its bank's own register at the next edge, and the macro takes
-- it at the edge after that. The write register keeps its content until the
-- next write and marks it held for the cycle after it was valid. A release
-- read takes port 1 at once and is bypassed from the write register while
-- that register's write is valid or held, as in the RTL. A read that meets
-- the bank register's write to the same row at the same edge returns nothing
-- usable. A value whose handle has already left is undefined in the bank,
-- so a read of stale data shows up as undefined.
--
-- Descriptors of one agreement must leave in SN order, and a frame stored at
-- the window start must leave IN_ORDER. Other status values are carried but
-- not checked.
--
-- A cycle B with nothing for its owners to do is taken as a cycle A, as in
-- the engine. Left out: teardown and setup, the generation number,
-- defragmented slots, the rates, and the descriptor traffic of agreements
-- outside the model. Their slots share our banks and ports but never an
-- address, because slots map one to one onto bank and row, and their writes
-- take the write register only in cycles B that store nothing of ours.
-- Queues are one or two deep. A move waits while the walk lags by LAG or more
-- (1024 in the design); LAG is 1 here because 16 sequence numbers cannot keep
-- a larger lag apart from a target that an earlier entry already passed.

const
  AGRS: 2;
  SPACE: 16;
  HALF: 8;
  LAG: 1;
  SLOTS: 4;
  WBITS: 2;
  WORDS: 2;
  BANKS: 2;
  ROWS: 4;
  SIZE0: 4;
  SIZE1: 1;
  EDEPTH: 2;
  RDEPTH: 1;
  IDEPTH: 1;
  ODEPTH: 1;
  DRAIN: 64;

type
  agr_t: 0..AGRS-1;
  sn_t: 0..SPACE-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  bit_t: 0..WBITS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  count_t: 0..SLOTS;
  handle_t: scalarset(2);
  bits_t: array [bit_t] of boolean;
  offer_t: enum { OFFER_NONE, OFFER_DATA, OFFER_BAR };
  status_t: enum { ST_IN_ORDER, ST_BAR, ST_TIMEOUT, ST_ADVANCE, ST_DUP, ST_OLD };
  ekind_t: enum { EK_MOVE, EK_EXTEND, EK_TIMEOUT };
  wphase_t: enum { WP_FLUSH, WP_SKIP, WP_EXT };
  owner_t: enum { OWN_UPDATE, OWN_WALK };

  update_r: record
    valid: boolean;
    bar: boolean;
    agr: agr_t;
    sn: sn_t;
    handle: handle_t;
  end;

  entry_r: record
    agr: agr_t;
    kind: ekind_t;
    target: sn_t;
    status: status_t;
  end;

  -- port-1 bitmap read, sampled at the last edge
  read_r: record
    valid: boolean;
    owner: owner_t;
    agr: agr_t;
    word: word_t;
    data: bits_t;
    collided: boolean;
  end;

  -- bitmap write, port 0
  write_r: record
    valid: boolean;
    agr: agr_t;
    word: word_t;
    data: bits_t;
  end;

  walk_r: record
    active: boolean;
    agr: agr_t;
    kind: ekind_t;
    target: sn_t;
    status: status_t;
    ext_status: status_t;
    phase: wphase_t;
    ptr: sn_t;
    scanned: count_t;
    probe: count_t;
    live_valid: boolean;
    waiting: boolean;
    live_word: word_t;
    live: bits_t;
    mask: bits_t;
    stop: boolean;
    change: boolean;
    done: boolean;
  end;

  -- decided word waiting in the release sequencer
  release_r: record
    agr: agr_t;
    word: word_t;
    mask: bits_t;
    base: sn_t;
    status: status_t;
  end;

  -- descriptor write in the write register beside the engine
  wreg_r: record
    valid: boolean;
    held: boolean;
    bank: bank_t;
    row: row_t;
    handle: handle_t;
  end;

  -- descriptor write in a bank's own register
  breg_r: record
    valid: boolean;
    row: row_t;
    handle: handle_t;
  end;

  ghost_r: record
    live: boolean;
    agr: agr_t;
    sn: sn_t;
    in_desc: boolean;
    decided: boolean;
    at_start: boolean;
  end;

var
  phase_a: boolean;
  ws: array [agr_t] of sn_t;
  rh: array [agr_t] of sn_t;
  bitmap: array [agr_t] of array [word_t] of bits_t;
  mirror: array [agr_t] of array [word_t] of boolean;
  macro: array [bank_t] of array [row_t] of handle_t;
  wreg: wreg_r;
  breg: array [bank_t] of breg_r;
  last_write: array [bank_t] of array [row_t] of handle_t;

  hold: update_r;
  mstage: update_r;
  rd: read_r;
  history: write_r;
  clr: write_r;

  entries: array [0..EDEPTH-1] of entry_r;
  ecount: 0..EDEPTH;
  wk: walk_r;
  releases: array [0..RDEPTH-1] of release_r;
  rcount: 0..RDEPTH;
  icount: 0..IDEPTH;
  issued: boolean;
  ocount: 0..ODEPTH;

  ghost: array [handle_t] of ghost_r;

-- sizes and arithmetic

function size_of(a: agr_t): count_t;
begin
  if a = 0 then
    return SIZE0;
  else
    return SIZE1;
  endif;
end;

function dist(x: sn_t; y: sn_t): sn_t;
begin
  return (x + SPACE - y) % SPACE;
end;

function add(x: sn_t; n: sn_t): sn_t;
begin
  return (x + n) % SPACE;
end;

function word_of(s: sn_t): word_t;
begin
  return (s % SLOTS) / WBITS;
end;

function bit_of(s: sn_t): bit_t;
begin
  return s % WBITS;
end;

function bank_of(a: agr_t; s: sn_t): bank_t;
begin
  return (a * SLOTS + s % SLOTS) % BANKS;
end;

function row_of(a: agr_t; s: sn_t): row_t;
begin
  return (a * SLOTS + s % SLOTS) / BANKS;
end;

function no_bits(): bits_t;
var m: bits_t;
begin
  for i: bit_t do m[i] := false; endfor;
  return m;
end;

function any_bit(m: bits_t): boolean;
begin
  for i: bit_t do
    if m[i] then return true; endif;
  endfor;
  return false;
end;

-- a descriptor leaves for the host: its handle must be live and its own

procedure host_take(a: agr_t; sn: sn_t; h: handle_t);
begin
  if !ghost[h].live then
    error "handle reached the host twice";
  endif;
  if ghost[h].agr != a | ghost[h].sn != sn then
    error "descriptor carries another frame's handle";
  endif;
  ghost[h].live := false;
  undefine ghost[h].agr;
  undefine ghost[h].sn;
  ghost[h].in_desc := false;
  ghost[h].decided := false;
  ghost[h].at_start := false;
end;

-- A release leaves after every stored frame of its agreement with an earlier SN, and a frame
-- that was stored at the window start leaves IN_ORDER.
procedure host_release(a: agr_t; sn: sn_t; h: handle_t; s: status_t);
begin
  for k: handle_t do
    if k != h & ghost[k].live & ghost[k].in_desc & ghost[k].agr = a
       & dist(sn, ghost[k].sn) > 0 & dist(sn, ghost[k].sn) < HALF then
      error "release leaves ahead of an earlier stored SN";
    endif;
  endfor;
  if ghost[h].at_start & s != ST_IN_ORDER then
    error "frame stored at the window start leaves with another status";
  endif;
  host_take(a, sn, h);
end;

-- queues

procedure push_entry(a: agr_t; k: ekind_t; t: sn_t; s: status_t);
begin
  assert ecount < EDEPTH "walk entry queue overflow";
  entries[ecount].agr := a;
  entries[ecount].kind := k;
  entries[ecount].target := t;
  entries[ecount].status := s;
  ecount := ecount + 1;
end;

procedure pop_entry();
begin
  for i: 0..EDEPTH-2 do
    if i + 1 < ecount then
      entries[i] := entries[i + 1];
    endif;
  endfor;
  undefine entries[ecount - 1];
  ecount := ecount - 1;
end;

function entry_for(a: agr_t): boolean;
begin
  for i: 0..EDEPTH-1 do
    if i < ecount & entries[i].agr = a then return true; endif;
  endfor;
  return false;
end;

procedure push_immediate(u: update_r);
begin
  assert icount < IDEPTH "immediate queue overflow";
  host_take(u.agr, u.sn, u.handle);
  icount := icount + 1;
end;

procedure push_release(a: agr_t; w: word_t; m: bits_t; base: sn_t; s: status_t);
var b: bank_t;
    r: row_t;
begin
  assert rcount < RDEPTH "release queue overflow";
  for i: bit_t do
    if m[i] then
      b := bank_of(a, add(base, i));
      r := row_of(a, add(base, i));
      if isundefined(last_write[b][r]) then
        error "walk released a slot that holds no descriptor";
      endif;
      if ghost[last_write[b][r]].sn != add(base, i) | ghost[last_write[b][r]].agr != a | ghost[last_write[b][r]].decided then
        error "walk released a slot for the wrong sequence number";
      endif;
      ghost[last_write[b][r]].decided := true;
    endif;
  endfor;
  releases[rcount].agr := a;
  releases[rcount].word := w;
  releases[rcount].mask := m;
  releases[rcount].base := base;
  releases[rcount].status := s;
  rcount := rcount + 1;
end;

-- a slot whose old descriptor still waits in the release sequencer
function pending(a: agr_t; s: sn_t): boolean;
begin
  for i: 0..RDEPTH-1 do
    if i < rcount then
      if releases[i].agr = a & releases[i].word = word_of(s) & releases[i].mask[bit_of(s)] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- read data through the bypass: the write that met the read at its own edge,
-- then the write that lands at the end of this cycle
function merged(r: read_r; current: write_r): bits_t;
var v: bits_t;
begin
  v := r.data;
  if history.valid & history.agr = r.agr & history.word = r.word then
    v := history.data;
  elsif r.collided then
    error "read data used after a same-word write at its edge";
  endif;
  if current.valid & current.agr = r.agr & current.word = r.word then
    v := current.data;
  endif;
  return v;
end;

-- descriptor banks

function in_write_register(b: bank_t; r: row_t): boolean;
begin
  return wreg.valid & wreg.bank = b & wreg.row = r;
end;

function in_bank_register(b: bank_t; r: row_t): boolean;
begin
  return breg[b].valid & breg[b].row = r;
end;

function same(h0: handle_t; h: handle_t): boolean;
begin
  return !isundefined(h0) & h0 = h;
end;

-- whether a release read of the row now returns h: the bypass from the write
-- register while its write is valid or held, else port 1 of the macro
function reads_as(b: bank_t; r: row_t; h: handle_t): boolean;
begin
  if (wreg.valid | wreg.held) & wreg.bank = b & wreg.row = r then
    return same(wreg.handle, h);
  endif;
  if in_bank_register(b, r) then
    error "release read meets the write that its bank takes at the same edge";
  endif;
  return same(macro[b][r], h);
end;

-- whether the youngest write of the row, wherever it waits, is h
function holds(b: bank_t; r: row_t; h: handle_t): boolean;
begin
  if in_write_register(b, r) then
    return same(wreg.handle, h);
  endif;
  if in_bank_register(b, r) then
    return same(breg[b].handle, h);
  endif;
  return same(macro[b][r], h);
end;

-- a slot whose handle has left keeps nothing that a read may use
procedure forget(b: bank_t; r: row_t);
begin
  undefine macro[b][r];
  if in_bank_register(b, r) then
    undefine breg[b].handle;
  endif;
  if (wreg.valid | wreg.held) & wreg.bank = b & wreg.row = r then
    undefine wreg.handle;
  endif;
end;

procedure write_register_idle();
begin
  wreg.valid := false;
  wreg.held := false;
  undefine wreg.bank;
  undefine wreg.row;
  undefine wreg.handle;
end;

procedure bank_register_idle(b: bank_t);
begin
  breg[b].valid := false;
  undefine breg[b].row;
  undefine breg[b].handle;
end;

-- walk

procedure walk_start(e: entry_r);
begin
  wk.active := true;
  wk.agr := e.agr;
  wk.kind := e.kind;
  wk.target := e.target;
  wk.status := e.status;
  wk.ext_status := ST_IN_ORDER;
  if e.kind = EK_TIMEOUT then
    wk.ext_status := ST_TIMEOUT;
  endif;
  wk.phase := WP_FLUSH;
  wk.ptr := rh[e.agr];
  wk.scanned := 0;
  wk.probe := 0;
  wk.stop := false;
  wk.change := false;
  wk.done := false;
  wk.mask := no_bits();
end;

procedure walk_idle();
begin
  wk.active := false;
  undefine wk.agr;
  undefine wk.kind;
  undefine wk.target;
  undefine wk.status;
  undefine wk.ext_status;
  undefine wk.phase;
  undefine wk.ptr;
  undefine wk.scanned;
  undefine wk.probe;
  wk.live_valid := false;
  wk.waiting := false;
  undefine wk.live_word;
  undefine wk.live;
  undefine wk.mask;
  wk.stop := false;
  wk.change := false;
  wk.done := false;
end;

-- decided positions must never hide a stored frame that was not released
procedure check_passed(a: agr_t; from: sn_t; upto: sn_t);
begin
  for h: handle_t do
    if ghost[h].live & ghost[h].in_desc & !ghost[h].decided & ghost[h].agr = a
       & dist(ghost[h].sn, from) < dist(upto, from) then
      error "walk passed a stored frame without releasing it";
    endif;
  endfor;
end;

-- one decision on the live word; positions below the pointer are decided
procedure walk_decide(skip_ok: boolean);
var cur: sn_t;
    b0: bit_t;
    n: 0..SLOTS;
    m: bits_t;
    k: 0..WBITS;
    found: boolean;
    j: 0..WBITS;
    next_phase: wphase_t;
    start: sn_t;
begin
  start := wk.ptr;
  wk.stop := false;
  wk.change := false;
  if wk.kind = EK_TIMEOUT then
    next_phase := WP_SKIP;
  else
    next_phase := WP_EXT;
  endif;
  cur := add(wk.ptr, wk.probe);
  b0 := bit_of(cur);

  if wk.phase = WP_FLUSH then
    -- a target up to two slot spans behind the pointer was passed by an
    -- earlier entry's skip and run
    if dist(wk.ptr, wk.target) <= 2 * SLOTS then
      wk.phase := next_phase;
      wk.scanned := 0;
    elsif !wk.live_valid | wk.live_word != word_of(cur) then
      wk.change := true;
    else
      n := WBITS - b0;
      if dist(wk.target, wk.ptr) < n then n := dist(wk.target, wk.ptr); endif;
      if SLOTS - wk.scanned < n then n := SLOTS - wk.scanned; endif;
      m := no_bits();
      for i: bit_t do
        if i >= b0 & i < b0 + n & wk.live[i] & !wk.mask[i] then m[i] := true; endif;
      endfor;
      if any_bit(m) then
        push_release(wk.agr, word_of(cur), m, dist(cur, b0), wk.status);
        for i: bit_t do
          if m[i] then wk.mask[i] := true; endif;
        endfor;
      endif;
      wk.ptr := add(wk.ptr, n);
      wk.scanned := wk.scanned + n;
      if wk.ptr = wk.target then
        wk.phase := next_phase;
        wk.scanned := 0;
      elsif wk.scanned = SLOTS then
        -- nothing is stored beyond one slot span, so jump to the target
        wk.ptr := wk.target;
        wk.phase := next_phase;
        wk.scanned := 0;
      endif;
    endif;

  elsif wk.phase = WP_SKIP then
    -- holes are passed only in cycle B with no store of this agreement in
    -- flight, because that store may fill the very hole being skipped
    if !skip_ok then
    elsif !wk.live_valid | wk.live_word != word_of(cur) then
      wk.change := true;
    else
      found := false;
      j := b0;
      for i: bit_t do
        if !found & i >= b0 & i < b0 + SLOTS - wk.probe & wk.live[i] & !wk.mask[i] then
          found := true;
          j := i;
        endif;
      endfor;
      if found then
        wk.ptr := add(cur, j - b0);
        wk.probe := 0;
        wk.phase := WP_EXT;
      else
        n := WBITS - b0;
        if SLOTS - wk.probe < n then n := SLOTS - wk.probe; endif;
        wk.probe := wk.probe + n;
        if wk.probe = SLOTS then
          wk.done := true;
        endif;
      endif;
    endif;

  else
    if !wk.live_valid | wk.live_word != word_of(cur) then
      -- the first-bit mirror answers only for a pointer on bit 0; a far
      -- flush can leave the pointer anywhere in the other word
      if b0 != 0 | mirror[wk.agr][word_of(cur)] then
        wk.change := true;
      else
        wk.stop := true;
      endif;
    else
      k := 0;
      m := no_bits();
      for i: bit_t do
        if i >= b0 & i = b0 + k & wk.live[i] & !wk.mask[i] then
          m[i] := true;
          k := k + 1;
        endif;
      endfor;
      if k > 0 then
        push_release(wk.agr, word_of(cur), m, dist(cur, b0), wk.ext_status);
        for i: bit_t do
          if m[i] then wk.mask[i] := true; endif;
        endfor;
      endif;
      wk.ptr := add(wk.ptr, k);
      if b0 + k < WBITS then
        wk.stop := true;
      elsif mirror[wk.agr][word_of(wk.ptr)] then
        wk.change := true;
      else
        wk.stop := true;
      endif;
    endif;
  endif;
  if dist(wk.ptr, start) <= 2 * SLOTS then
    check_passed(wk.agr, start, wk.ptr);
  endif;
end;

-- The model's timeout walk takes a frame that is stored at the window start behind a queued
-- or walking timeout of its agreement into its own run, with FLUSH_TIMEOUT. The RTL releases
-- such a frame IN_ORDER and counts no timeout, so the status check leaves that frame out.
function timeout_taken(a: agr_t): boolean;
begin
  if wk.active & wk.agr = a & wk.kind = EK_TIMEOUT then
    return true;
  endif;
  for i: 0..EDEPTH-1 do
    if i < ecount & entries[i].agr = a & entries[i].kind = EK_TIMEOUT then return true; endif;
  endfor;
  return false;
end;

-- cycle-A session-state update; returns the store read it issues, if any
procedure session_update(u: update_r; var stored: boolean; var direct: boolean; var direct_entry: entry_r);
var a: agr_t;
    off: sn_t;
    lagging: boolean;
    newws: sn_t;
    store: boolean;
    moved: boolean;
    in_order: boolean;
    queue_empty: boolean;
begin
  a := u.agr;
  off := dist(u.sn, ws[a]);
  lagging := dist(ws[a], rh[a]) >= LAG;
  stored := false;
  direct := false;
  store := false;
  moved := false;
  in_order := false;
  queue_empty := ecount = 0;
  hold.valid := false;
  undefine hold.bar;
  undefine hold.agr;
  undefine hold.sn;
  undefine hold.handle;

  if u.bar then
    if off != 0 & off < HALF then
      if lagging then
        hold := u;
      else
        ws[a] := u.sn;
        moved := true;
        direct_entry.agr := a;
        direct_entry.kind := EK_MOVE;
        direct_entry.target := u.sn;
        direct_entry.status := ST_BAR;
        -- a BAR leaves port 1 free, so an idle walk starts at once
        if !wk.active & queue_empty then
          direct := true;
        else
          push_entry(a, EK_MOVE, u.sn, ST_BAR);
        endif;
      endif;
    endif;
  else
    if off >= HALF then
      push_immediate(u);
    elsif off < size_of(a) then
      store := true;
      in_order := off = 0;
    elsif lagging then
      hold := u;
    else
      newws := dist(add(u.sn, 1), size_of(a));
      ws[a] := newws;
      push_entry(a, EK_MOVE, newws, ST_ADVANCE);
      moved := true;
      store := true;
      in_order := size_of(a) = 1;
    endif;
  endif;

  if store then
    if dist(u.sn, rh[a]) < SLOTS & !pending(a, u.sn) then
      stored := true;
      mstage := u;
      ghost[u.handle].at_start := in_order & !timeout_taken(a);
      if in_order & !moved then
        if wk.active & wk.agr = a then
        elsif entry_for(a) then
        else
          push_entry(a, EK_EXTEND, ws[a], ST_IN_ORDER);
        endif;
      endif;
    else
      -- the window has moved; only the write waits for the walk
      hold := u;
    endif;
  endif;
end;

-- a cycle B with nothing to do for its owners is taken as a cycle A
function idle_b(): boolean;
begin
  return !phase_a & !mstage.valid & !wk.active & ecount = 0 & !clr.valid & !hold.valid;
end;

function quiet(): boolean;
begin
  return !hold.valid & !mstage.valid & ecount = 0 & !wk.active & rcount = 0
       & icount = 0 & !issued & ocount = 0 & !clr.valid & !rd.valid
       & !wreg.valid & !wreg.held & forall b: bank_t do !breg[b].valid end;
end;

-- Every sequence number of one agreement can be rotated by a multiple of the
-- slot count without changing any slot, bank or row, so each agreement's
-- window start is kept in the first slot span.
procedure canonical();
var k: sn_t;
begin
  for a: agr_t do
    k := ws[a] - ws[a] % SLOTS;
    if k != 0 then
      ws[a] := dist(ws[a], k);
      rh[a] := dist(rh[a], k);
      if hold.valid & hold.agr = a then
        hold.sn := dist(hold.sn, k);
      endif;
      if mstage.valid & mstage.agr = a then
        mstage.sn := dist(mstage.sn, k);
      endif;
      for i: 0..EDEPTH-1 do
        if i < ecount & entries[i].agr = a then
          entries[i].target := dist(entries[i].target, k);
        endif;
      endfor;
      for i: 0..RDEPTH-1 do
        if i < rcount & releases[i].agr = a then
          releases[i].base := dist(releases[i].base, k);
        endif;
      endfor;
      if wk.active & wk.agr = a then
        wk.ptr := dist(wk.ptr, k);
        wk.target := dist(wk.target, k);
      endif;
      for h: handle_t do
        if ghost[h].live & ghost[h].agr = a then
          ghost[h].sn := dist(ghost[h].sn, k);
        endif;
      endfor;
    endif;
  endfor;
end;

-- one core cycle

procedure cycle(offer: offer_t; oa: agr_t; osn: sn_t; oh: handle_t; ready: boolean; timeout: boolean; ta: agr_t);
var u: update_r;
    take: boolean;
    stored: boolean;
    direct: boolean;
    direct_entry: entry_r;
    wr: write_r;
    next_rd: read_r;
    v: bits_t;
    dup: boolean;
    latest: bits_t;
    folded: bits_t;
    desc_write: boolean;
    dw_bank: bank_t;
    dw_row: row_t;
    dw_handle: handle_t;
    dr_valid: boolean;
    dr_bank: bank_t;
    dr_row: row_t;
    live_next_valid: boolean;
    live_next_word: word_t;
    live_next: bits_t;
    credit: boolean;
    i0: bit_t;
    found: boolean;
    s: sn_t;
    a: agr_t;
    w0: word_t;
    e: entry_r;
begin
  if idle_b() & !timeout then
    phase_a := true;
  endif;
  wr.valid := false;
  undefine wr.agr;
  undefine wr.word;
  undefine wr.data;
  next_rd.valid := false;
  undefine next_rd.owner;
  undefine next_rd.agr;
  undefine next_rd.word;
  undefine next_rd.data;
  next_rd.collided := false;
  desc_write := false;
  dr_valid := false;
  live_next_valid := false;
  undefine dw_bank;
  undefine dw_row;
  undefine dw_handle;
  undefine dr_bank;
  undefine dr_row;
  undefine live_next_word;
  undefine live_next;

  -- host output
  if ready & ocount > 0 then
    ocount := ocount - 1;
  endif;

  -- descriptor data of last cycle's issue
  if issued then
    ocount := ocount + 1;
    issued := false;
  endif;

  if phase_a then
    -- clear write of the masks folded at the last cycle B
    if clr.valid then
      wr := clr;
      clr.valid := false;
      undefine clr.agr;
      undefine clr.word;
      undefine clr.data;
    endif;

    -- walk read issued at the end of cycle B
    if rd.valid then
      assert rd.owner = OWN_WALK "update read left over in cycle A";
      live_next := merged(rd, wr);
      live_next_valid := true;
      live_next_word := rd.word;
    endif;

    -- session-state update
    u.valid := false;
    take := !hold.valid & offer != OFFER_NONE & ecount < EDEPTH & icount < IDEPTH;
    if hold.valid & ecount < EDEPTH & icount < IDEPTH then
      u := hold;
    elsif take then
      u.valid := true;
      u.bar := offer = OFFER_BAR;
      u.agr := oa;
      u.sn := osn;
      if offer = OFFER_DATA then
        u.handle := oh;
        ghost[oh].live := true;
        ghost[oh].agr := oa;
        ghost[oh].sn := osn;
        ghost[oh].in_desc := false;
        ghost[oh].decided := false;
        ghost[oh].at_start := false;
      else
        undefine u.handle;
      endif;
    endif;
    direct := false;
    if u.valid then
      session_update(u, stored, direct, direct_entry);
      if stored then
        next_rd.valid := true;
        next_rd.owner := OWN_UPDATE;
        next_rd.agr := u.agr;
        next_rd.word := word_of(u.sn);
      endif;
    endif;

    -- walk decision on the live word; stop and change hold for this cycle only
    wk.stop := false;
    wk.change := false;
    wk.done := false;
    if wk.active & !wk.waiting & rcount < RDEPTH then
      walk_decide(false);
    endif;

    if direct then
      walk_start(direct_entry);
      wk.waiting := true;
      next_rd.valid := true;
      next_rd.owner := OWN_WALK;
      next_rd.agr := wk.agr;
      next_rd.word := word_of(wk.ptr);
    endif;

    if live_next_valid then
      wk.live_valid := true;
      wk.waiting := false;
      wk.live_word := live_next_word;
      wk.live := live_next;
    endif;

  else
    -- store merge and write; the write data is late but final
    if mstage.valid then
      assert rd.valid & rd.owner = OWN_UPDATE "store without its read";
      v := merged(rd, wr);
      dup := v[bit_of(mstage.sn)];
      v[bit_of(mstage.sn)] := true;
      wr.valid := true;
      wr.agr := mstage.agr;
      wr.word := word_of(mstage.sn);
      wr.data := v;
      mirror[wr.agr][wr.word] := v[0];
      if dup then
        push_immediate(mstage);
      else
        desc_write := true;
        dw_bank := bank_of(mstage.agr, mstage.sn);
        dw_row := row_of(mstage.agr, mstage.sn);
        if !isundefined(last_write[dw_bank][dw_row]) then
          error "descriptor slot written before its old descriptor was read";
        endif;
        dw_handle := mstage.handle;
        last_write[dw_bank][dw_row] := mstage.handle;
        ghost[mstage.handle].in_desc := true;
      endif;
    elsif rd.valid then
      assert rd.owner = OWN_WALK "update read without a store";
      live_next := merged(rd, wr);
      live_next_valid := true;
      live_next_word := rd.word;
    endif;

    -- a store of this agreement may fill a hole the probe has already
    -- passed, so the probe starts again from the pointer
    if wk.active & mstage.valid & mstage.agr = wk.agr & wk.phase = WP_SKIP then
      wk.probe := 0;
    endif;

    -- walk decision, then write-back of the table
    wk.stop := false;
    wk.change := false;
    wk.done := false;
    if wk.active & !wk.waiting & rcount < RDEPTH then
      walk_decide(!(mstage.valid & mstage.agr = wk.agr));
    endif;

    if live_next_valid then
      wk.live_valid := true;
      wk.waiting := false;
      wk.live_word := live_next_word;
      wk.live := live_next;
    endif;

    if wk.active then
      a := wk.agr;
      rh[a] := wk.ptr;
      if dist(wk.ptr, ws[a]) != 0 & dist(wk.ptr, ws[a]) <= SLOTS then
        ws[a] := wk.ptr;
      endif;

      -- fold decided bits into a clear for the next cycle A
      if wk.live_valid then
        latest := wk.live;
        if wr.valid & wr.agr = a & wr.word = wk.live_word then
          latest := wr.data;
        endif;
        folded := latest;
        for i: bit_t do
          if wk.mask[i] then folded[i] := false; endif;
        endfor;
        if any_bit(wk.mask) then
          clr.valid := true;
          clr.agr := a;
          clr.word := wk.live_word;
          clr.data := folded;
        endif;
        wk.live := folded;
        mirror[a][wk.live_word] := folded[0];
        wk.mask := no_bits();
      endif;

      -- ending needs a fresh stop with no store of this agreement in flight
      if wk.done | (wk.stop & !(mstage.valid & mstage.agr = a)) then
        walk_idle();
      elsif wk.stop & ecount > 0 & ecount < EDEPTH then
        -- give way to other agreements and come back later
        push_entry(a, EK_EXTEND, wk.ptr, ST_IN_ORDER);
        walk_idle();
      elsif wk.change then
        next_rd.valid := true;
        next_rd.owner := OWN_WALK;
        next_rd.agr := a;
        next_rd.word := word_of(add(wk.ptr, wk.probe));
        wk.live_valid := false;
        wk.waiting := true;
        undefine wk.live;
        undefine wk.live_word;
      endif;
    endif;

    -- start the next entry
    if !wk.active & ecount > 0 then
      e := entries[0];
      pop_entry();
      walk_start(e);
      w0 := word_of(wk.ptr);
      if mstage.valid & mstage.agr = e.agr & word_of(mstage.sn) = w0 then
        wk.live_valid := true;
        wk.waiting := false;
        wk.live_word := w0;
        wk.live := wr.data;
        if clr.valid & clr.agr = e.agr & clr.word = w0 then
          wk.live := clr.data;
        endif;
      else
        next_rd.valid := true;
        next_rd.owner := OWN_WALK;
        next_rd.agr := e.agr;
        next_rd.word := w0;
        wk.live_valid := false;
        wk.waiting := true;
      endif;
    endif;

    -- timeout scan
    if timeout & ecount < EDEPTH then
      push_entry(ta, EK_TIMEOUT, ws[ta], ST_TIMEOUT);
    endif;

    mstage.valid := false;
    undefine mstage.bar;
    undefine mstage.agr;
    undefine mstage.sn;
    undefine mstage.handle;
  endif;

  -- release sequencer: one issue a cycle, immediates first
  credit := ocount < ODEPTH;
  if credit & icount > 0 then
    issued := true;
    icount := icount - 1;
  elsif credit & rcount > 0 then
    found := false;
    i0 := 0;
    for i: bit_t do
      if !found & releases[0].mask[i] then
        found := true;
        i0 := i;
      endif;
    endfor;
    assert found "empty release word";
    s := add(releases[0].base, i0);
    a := releases[0].agr;
    dr_bank := bank_of(a, s);
    dr_row := row_of(a, s);
    dr_valid := true;
    if isundefined(last_write[dr_bank][dr_row]) then
      error "release of a slot that holds no descriptor";
    endif;
    if !ghost[last_write[dr_bank][dr_row]].live then
      error "released slot holds a stale descriptor";
    endif;
    if !reads_as(dr_bank, dr_row, last_write[dr_bank][dr_row]) then
      error "release read does not return the slot's last write";
    endif;
    host_release(a, s, last_write[dr_bank][dr_row], releases[0].status);
    undefine last_write[dr_bank][dr_row];
    forget(dr_bank, dr_row);
    issued := true;
    releases[0].mask[i0] := false;
    if !any_bit(releases[0].mask) then
      for i: 0..RDEPTH-1 do
        if i + 1 < rcount then releases[i] := releases[i + 1]; endif;
      endfor;
      undefine releases[rcount - 1];
      rcount := rcount - 1;
    endif;
  endif;

  -- the bypass does not look at a write offered in the read's own cycle
  if desc_write & dr_valid then
    if dw_bank = dr_bank & dw_row = dr_row then
      error "descriptor read meets a write to the same address";
    endif;
  endif;

  -- edge: each macro takes its bank register's write, each bank register the
  -- write register's, and the write register the new write
  for b: bank_t do
    if breg[b].valid then
      if isundefined(breg[b].handle) then
        undefine macro[b][breg[b].row];
      else
        macro[b][breg[b].row] := breg[b].handle;
      endif;
    endif;
    if wreg.valid & wreg.bank = b then
      breg[b].valid := true;
      breg[b].row := wreg.row;
      if isundefined(wreg.handle) then
        undefine breg[b].handle;
      else
        breg[b].handle := wreg.handle;
      endif;
    else
      bank_register_idle(b);
    endif;
  endfor;
  if desc_write then
    wreg.held := wreg.valid;
    wreg.valid := true;
    wreg.bank := dw_bank;
    wreg.row := dw_row;
    wreg.handle := dw_handle;
  elsif wreg.valid then
    wreg.valid := false;
    wreg.held := true;
  else
    write_register_idle();
  endif;

  -- edge: port-1 sample, port-0 write, history
  if next_rd.valid then
    next_rd.data := bitmap[next_rd.agr][next_rd.word];
    next_rd.collided := wr.valid & wr.agr = next_rd.agr & wr.word = next_rd.word;
  endif;
  if wr.valid then
    bitmap[wr.agr][wr.word] := wr.data;
    if !phase_a then
    else
      mirror[wr.agr][wr.word] := wr.data[0];
    endif;
  endif;
  rd := next_rd;
  history := wr;
  -- only a read sampled at this edge can need the write that met it
  if !next_rd.valid then
    history.valid := false;
    undefine history.agr;
    undefine history.word;
    undefine history.data;
  endif;
  phase_a := !phase_a;
  canonical();
end;

startstate
begin
  phase_a := true;
  for a: agr_t do
    ws[a] := 0;
    rh[a] := 0;
    for w: word_t do
      bitmap[a][w] := no_bits();
      mirror[a][w] := false;
    endfor;
  endfor;
  undefine macro;
  undefine last_write;
  write_register_idle();
  for b: bank_t do
    bank_register_idle(b);
  endfor;
  hold.valid := false;
  undefine hold.bar;
  undefine hold.agr;
  undefine hold.sn;
  undefine hold.handle;
  mstage := hold;
  rd.valid := false;
  undefine rd.owner;
  undefine rd.agr;
  undefine rd.word;
  undefine rd.data;
  rd.collided := false;
  history.valid := false;
  undefine history.agr;
  undefine history.word;
  undefine history.data;
  clr := history;
  undefine entries;
  ecount := 0;
  walk_idle();
  undefine releases;
  rcount := 0;
  icount := 0;
  issued := false;
  ocount := 0;
  for h: handle_t do
    ghost[h].live := false;
    undefine ghost[h].agr;
    undefine ghost[h].sn;
    ghost[h].in_desc := false;
    ghost[h].decided := false;
    ghost[h].at_start := false;
  endfor;
end;

-- environment: one offer, host ready and timeout choice per cycle. Data
-- stays near the window (in it, one past its end, or one behind it, and for
-- the window of one also one slot span past its start or one less), a BAR
-- goes only to the large-window agreement, one or two ahead or past one slot
-- span (which makes the walk jump), and a timeout is raised only while the
-- walk is idle, to keep the run short. An offer that cycle A cannot take
-- is the same as no offer, and a host stall changes nothing while the
-- output register is empty, so neither is tried.

function bar_offset(d: sn_t): boolean;
begin
  return d = 1 | d = 2 | d = SLOTS + 1 | d = SLOTS + 2;
end;

function can_take(): boolean;
begin
  return (phase_a | idle_b()) & !hold.valid & ecount < EDEPTH & icount < IDEPTH;
end;

-- SN d - 1 past the window start. The agreement of window one also gets SNs one slot span
-- past the window start and one less, but only while their slot still holds a stored frame's
-- descriptor, which is the case that the move must not overwrite.
function offered(a: agr_t; d: 0..SLOTS+1): boolean;
var s: sn_t;
begin
  if d <= size_of(a) + 1 then
    return true;
  endif;
  if size_of(a) != 1 | d < SLOTS then
    return false;
  endif;
  s := dist(add(ws[a], d), 1);
  return exists h: handle_t do
    ghost[h].live & ghost[h].in_desc & ghost[h].agr = a & ghost[h].sn % SLOTS = s % SLOTS
  end;
end;

ruleset oa: agr_t; d: 0..SLOTS+1; oh: handle_t do
  rule "data offered"
    offered(oa, d) & !ghost[oh].live & can_take()
  ==>
  begin
    cycle(OFFER_DATA, oa, dist(add(ws[oa], d), 1), oh, true, false, 0);
  end;
  rule "data offered, host stalls"
    ocount > 0 & offered(oa, d) & !ghost[oh].live & can_take()
  ==>
  begin
    cycle(OFFER_DATA, oa, dist(add(ws[oa], d), 1), oh, false, false, 0);
  end;
end;

ruleset d: 1..SLOTS+2 do
  rule "BAR offered"
    bar_offset(d) & can_take()
  ==>
  var oh: handle_t;
  begin
    undefine oh;
    cycle(OFFER_BAR, 0, add(ws[0], d), oh, true, false, 0);
  end;
end;

ruleset ready: boolean do
  rule "no offer"
    ready | ocount > 0
  ==>
  var oh: handle_t;
  begin
    undefine oh;
    cycle(OFFER_NONE, 0, 0, oh, ready, false, 0);
  end;
end;

rule "timeout"
  !phase_a & ecount = 0 & !wk.active
  & exists h: handle_t do ghost[h].live & ghost[h].in_desc & ghost[h].agr = 0 end
==>
var oh: handle_t;
begin
  undefine oh;
  cycle(OFFER_NONE, 0, 0, oh, true, true, 0);
end;

-- From every state the pipeline must drain, with no new offer and the host
-- always ready, within a bound well above the longest legal drain. A state
-- drains exactly when its no-offer successor does, so only cycle-A states
-- with no valid write in the write register are tried. Without offers only
-- the update in the store stage and a held one can still write a
-- descriptor, so a path that never drains still passes through such states.
rule "drain"
  phase_a & !wreg.valid & !quiet()
==>
var oh: handle_t;
    n: 0..DRAIN;
begin
  undefine oh;
  n := 0;
  while !quiet() & n < DRAIN do
    cycle(OFFER_NONE, 0, 0, oh, true, false, 0);
    n := n + 1;
  end;
  if !quiet() then
    error "pipeline does not drain";
  endif;
end;

-- properties

function in_slot(h: handle_t): boolean;
var b: bank_t;
    r: row_t;
begin
  b := bank_of(ghost[h].agr, ghost[h].sn);
  r := row_of(ghost[h].agr, ghost[h].sn);
  return same(last_write[b][r], h) & holds(b, r, h);
end;

invariant "a stored handle stays in its slot until read"
  forall h: handle_t do
    ghost[h].in_desc -> in_slot(h)
  end;

invariant "release head never passes the window start"
  forall a: agr_t do
    dist(ws[a], rh[a]) < HALF + LAG
  end;

invariant "drained: window start is a hole and every handle waits inside its window"
  (quiet() & phase_a) ->
  forall a: agr_t do
    rh[a] = ws[a]
    & !bitmap[a][word_of(ws[a])][bit_of(ws[a])]
    & mirror[a][0] = bitmap[a][0][0]
    & mirror[a][1] = bitmap[a][1][0]
  end
  & forall h: handle_t do
    ghost[h].live ->
      (ghost[h].in_desc
       & dist(ghost[h].sn, ws[ghost[h].agr]) > 0
       & dist(ghost[h].sn, ws[ghost[h].agr]) < size_of(ghost[h].agr)
       & bitmap[ghost[h].agr][word_of(ghost[h].sn)][bit_of(ghost[h].sn)])
  end;
