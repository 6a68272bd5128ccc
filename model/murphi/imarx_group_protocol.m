-- ============================================================================
-- imarx_group_protocol.m
-- Link, group state machine and reader message protocol
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
-- The ring, frame and thresholds are scaled down from 146 slots, overflow at
-- 145, starvation at 136 and a move read at 144 unread or fewer. The overflow
-- threshold keeps one free slot for the cell that the writer has begun, as in
-- the design. Starvation counts the slots that no look-ahead has taken yet,
-- as the design counts its unissued slots.
--
-- In the design a member ahead holds at most 134 unissued slots while its
-- group waits for another (the join limit of 132, the WRITTEN event of the
-- join cycle and the phase of two links' cells), and the reader holds at most
-- 10 of its cells, so its unread count stays at 144 or below. Here HIGH is
-- both the add limit and the starvation threshold, and it stands for the 134,
-- because a member ahead holds at most HIGH untaken slots at the WRITTEN
-- event that could overflow it. PIPE holds every slot in the reader and
-- stands for the 10. The sizes must therefore keep OVERFLOW >= HIGH + PIPE + 1
-- on any run with two links, and RING = OVERFLOW + 1. LOCKSTEP empties the
-- reader before every write, so it needs only OVERFLOW > HIGH. Event queues
-- (QLEN) hold WRITTEN events that the top has not counted, which neither
-- count enters.
--
-- ADD_LOW is the lowest unread count a joining link may start with; at M = 2
-- it allows a link one frame behind its group. The fault switches are set one
-- at a time by run.sh, with CELLS (cells written per link) cut to fit the time.

const
  NLINK     : 2;
  NGROUP    : 1;
  RING      : 5;
  OVERFLOW  : 4;
  HIGH      : 1;
  ADD_LOW   : -1;
  M         : 2;
  NFRAME    : 3;
  NPOS      : 6;
  QLEN      : 2;
  PIPE      : 2;
  WRITES    : 0;
  LOSSES    : 1;
  LAG       : 1;
  CELLS     : 5;
  LOCKSTEP  : false;
  DEAD_LINK : false;
  SYNC_LOSS : false;
  BAD_TAG   : false;
  IN_ORDER  : true;
  FILLER    : false;

type
  link_t    : 0..NLINK-1;
  group_t   : 0..NGROUP-1;
  slot_t    : 0..RING-1;
  pos_t     : 0..NPOS-1;
  frame_t   : 0..NFRAME-1;
  k_t       : 0..M-1;
  count_t   : -2..RING+1;
  qlen_t    : 0..QLEN;
  qidx_t    : 0..QLEN-1;
  plen_t    : 0..PIPE;
  pidx_t    : 0..PIPE-1;

  cell_t : record
    pos    : pos_t;
    filler : boolean;
  end;

  slot_data_t : record
    valid     : boolean;
    cell      : cell_t;
  end;

  evkind_t : enum { EV_WRITTEN, EV_FRAME, EV_STATE };

  event_t : record
    kind  : evkind_t;
    slot  : slot_t;
    frame : frame_t;
    sync  : boolean;
  end;

  writer_t : record
    wslot : slot_t;
    wpos  : pos_t;
    sync  : boolean;
    dead  : boolean;
    open  : boolean;
  end;

  queue_t : record
    len : qlen_t;
    ev  : array [qidx_t] of event_t;
  end;

  lstate_t : enum { IDLE, ADDING, ACTIVE, FAILED };
  reason_t : enum { R_NONE, R_SYNC, R_OVERFLOW, R_TAG, R_STARVED };

  link_top_t : record
    state     : lstate_t;
    member    : boolean;
    group     : group_t;
    reason    : reason_t;
    unread    : count_t;
    overrun   : boolean;
    since     : count_t;
    pending   : plen_t;
    rslot     : slot_t;
    sync      : boolean;
    fs_valid  : boolean;
    fs_armed  : boolean;
    fs_slot   : slot_t;
    fs_frame  : frame_t;
    start     : boolean;
    age       : 0..2;
  end;

  group_top_t : record
    active     : boolean;
    paused     : boolean;
    frame      : frame_t;
    k          : k_t;
    cur        : link_t;
    resolved   : boolean;
  end;

  stage_t : enum { INFLIGHT, USER, DROP, READING };

  entry_t : record
    stage   : stage_t;
    group   : group_t;
    link    : link_t;
    slot    : slot_t;
    expect  : pos_t;
    tag     : slot_data_t;
    reused  : boolean;
    commits : 0..1;
  end;

  pipe_t : record
    len : plen_t;
    e   : array [pidx_t] of entry_t;
  end;

var
  ring    : array [link_t] of array [slot_t] of slot_data_t;
  writer  : array [link_t] of writer_t;
  queue   : array [link_t] of queue_t;
  ltop    : array [link_t] of link_top_t;
  gtop    : array [group_t] of group_top_t;
  pipe    : pipe_t;
  far     : pos_t;
  cells   : array [link_t] of 0..CELLS;
  writes  : 0..WRITES;
  losses  : 0..LOSSES;
  faults  : 0..1;
  bad_link : link_t;
  bad_slot : slot_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function pos_of(f : frame_t; k : k_t) : pos_t;
begin
  return f * M + k;
end;

function saturate(x : -3..RING+2) : count_t;
begin
  if x > RING+1 then
    return RING+1;
  end;
  return x;
end;

function saturate_frame(x : -3..RING+2) : count_t;
begin
  if x > HIGH + M + 1 then
    return HIGH + M + 1;
  end;
  return x;
end;

function written_in_queue(l : link_t) : qlen_t;
var n : qlen_t;
begin
  n := 0;
  for i : qidx_t do
    if i < queue[l].len & queue[l].ev[i].kind = EV_WRITTEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_member(l : link_t; g : group_t) : boolean;
begin
  return ltop[l].state = ACTIVE & ltop[l].group = g;
end;

-- Slots written and not yet taken by a look-ahead
function avail(l : link_t) : -2..RING+1;
begin
  return ltop[l].unread - ltop[l].pending;
end;

function any_member(g : group_t) : boolean;
begin
  return exists l : link_t do is_member(l, g) end;
end;

function has_work(g : group_t) : boolean;
begin
  return exists l : link_t do
    ltop[l].group = g &
    (ltop[l].state = FAILED | ltop[l].state = ADDING |
     (ltop[l].state = ACTIVE & !ltop[l].member))
  end;
end;

-- The group waits for its current member, which has no slot left to look at,
-- while another member holds HIGH or more slots that no look-ahead has taken.
-- Slots inside the reader are left out, as in the design.
function starving(g : group_t) : boolean;
var c : link_t;
begin
  if !gtop[g].active | gtop[g].paused | !gtop[g].resolved then
    return false;
  end;
  c := gtop[g].cur;
  if !is_member(c, g) | avail(c) > 0 then
    return false;
  end;
  return exists l : link_t do
    l != c & is_member(l, g) & avail(l) >= HIGH
  end;
end;

function any_starving() : boolean;
begin
  return exists g : group_t do starving(g) end;
end;

-- Outside ACTIVE the counts and REASON matter only to the link's slots in
-- the reader, and a join loads the counts again, so without such slots they
-- are cleared to keep the state space small.
procedure settle(l : link_t);
begin
  if ltop[l].state != ACTIVE & ltop[l].pending = 0 then
    ltop[l].unread := 0;
    ltop[l].overrun := false;
    ltop[l].reason := R_NONE;
  end;
end;

-- A failed link is never read again. Its counts go on following the writer
-- for the moves that are still in the reader.
procedure fail(l : link_t; r : reason_t);
begin
  if ltop[l].state = ACTIVE then
    ltop[l].state := FAILED;
    ltop[l].reason := r;
    undefine ltop[l].rslot;
    settle(l);
  end;
end;

-- A move is read only while the writer is at least two slots short of it
function intact(l : link_t) : boolean;
begin
  return !ltop[l].overrun & ltop[l].unread <= OVERFLOW - 1;
end;

procedure clear_record(l : link_t);
begin
  ltop[l].fs_valid := false;
  ltop[l].fs_armed := false;
  ltop[l].age := 0;
  undefine ltop[l].fs_slot;
  undefine ltop[l].fs_frame;
end;

-- The design scans every group within about 20 cycles, far less than the
-- 9 cells between the starvation and overflow thresholds, so the check is
-- taken as part of every step of the top.
procedure check_starving();
begin
  for g : group_t do
    if starving(g) then
      fail(gtop[g].cur, R_STARVED);
    end;
  end;
end;

procedure push_event(l : link_t; e : event_t);
begin
  assert queue[l].len < QLEN "event queue overflow";
  queue[l].ev[queue[l].len] := e;
  queue[l].len := queue[l].len + 1;
end;

procedure pop_event(l : link_t);
begin
  for i : qidx_t do
    if i + 1 < queue[l].len then
      queue[l].ev[i] := queue[l].ev[i+1];
    end;
  end;
  queue[l].len := queue[l].len - 1;
  undefine queue[l].ev[queue[l].len];
end;

-- Look-aheads retire in issue order, and a slot stays unread until its
-- look-ahead retires.
procedure retire_at(i : pidx_t);
var l : link_t;
begin
  l := pipe.e[i].link;
  ltop[l].pending := ltop[l].pending - 1;
  ltop[l].unread := ltop[l].unread - 1;
  for j : pidx_t do
    if j >= i & j + 1 < pipe.len then
      pipe.e[j] := pipe.e[j+1];
    end;
  end;
  pipe.len := pipe.len - 1;
  undefine pipe.e[pipe.len];
  settle(l);
end;

procedure to_idle(l : link_t);
begin
  ltop[l].state := IDLE;
  ltop[l].member := false;
  ltop[l].since := 0;
  clear_record(l);
  ltop[l].start := false;
  undefine ltop[l].rslot;
  settle(l);
end;

-- A frame start record expires when its link has written nothing for a long
-- time (2^17 cycles in the design, far less than 256 frames), which here is
-- two group frames.
procedure age_records();
begin
  for l : link_t do
    if ltop[l].fs_valid then
      ltop[l].age := ltop[l].age + 1;
      if ltop[l].age = 2 then
        clear_record(l);
      end;
    end;
  end;
end;

-- Advance a group from its current member: exclusive after a read,
-- inclusive after the member has left.
procedure advance(g : group_t; exclusive : boolean);
var found : boolean;
var next  : link_t;
var first : link_t;
var any   : boolean;
var old_k : k_t;
var old_l : link_t;
begin
  old_k := gtop[g].k;
  old_l := gtop[g].cur;
  found := false;
  any := false;
  next := 0;
  first := 0;
  for l : link_t do
    if is_member(l, g) then
      if !any then
        first := l;
        any := true;
      end;
      if !found & (l > gtop[g].cur | (l = gtop[g].cur & !exclusive)) then
        next := l;
        found := true;
      end;
    end;
  end;
  if !any then
    gtop[g].resolved := false;
  elsif found then
    assert next > old_l | (next = old_l & !exclusive) "group walks out of (F, k, link) order";
    gtop[g].cur := next;
    gtop[g].resolved := true;
  elsif gtop[g].k < M-1 then
    assert gtop[g].k = old_k "group walk skips a position";
    gtop[g].k := gtop[g].k + 1;
    gtop[g].cur := first;
    gtop[g].resolved := true;
  else
    gtop[g].k := 0;
    gtop[g].frame := (gtop[g].frame + 1) % NFRAME;
    age_records();
    if has_work(g) then
      gtop[g].paused := true;
      gtop[g].resolved := false;
      gtop[g].cur := 0;
    else
      gtop[g].cur := first;
      gtop[g].resolved := true;
    end;
  end;
end;

-- Remove failed links of a group, and at a boundary also the leaving ones
procedure remove_links(g : group_t; boundary : boolean);
begin
  for l : link_t do
    if ltop[l].group = g then
      if ltop[l].state = FAILED then
        to_idle(l);
      elsif boundary & ltop[l].state = ACTIVE & !ltop[l].member then
        to_idle(l);
      end;
    end;
  end;
end;

-- Distance in frames from the group's frame to the link's latest frame
-- start, taken as signed.
function frame_delta(f : frame_t; g : frame_t) : -1..1;
var d : 0..NFRAME-1;
begin
  d := (f + NFRAME - g) % NFRAME;
  if d > NFRAME / 2 then
    return d - NFRAME;
  end;
  return d;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for l : link_t do
    for s : slot_t do
      ring[l][s].valid := false;
      undefine ring[l][s].cell;
    end;
    writer[l].wslot := 0;
    writer[l].wpos := 0;
    writer[l].sync := false;
    writer[l].dead := false;
    writer[l].open := false;
    queue[l].len := 0;
    undefine queue[l].ev;
    ltop[l].state := ADDING;
    ltop[l].member := true;
    ltop[l].group := 0;
    ltop[l].reason := R_NONE;
    ltop[l].unread := 0;
    ltop[l].overrun := false;
    ltop[l].since := 0;
    ltop[l].pending := 0;
    undefine ltop[l].rslot;
    ltop[l].sync := false;
    ltop[l].fs_valid := false;
    ltop[l].fs_armed := false;
    undefine ltop[l].fs_slot;
    undefine ltop[l].fs_frame;
    ltop[l].start := false;
    ltop[l].age := 0;
  end;
  for g : group_t do
    gtop[g].active := false;
    gtop[g].paused := false;
    undefine gtop[g].frame;
    undefine gtop[g].k;
    gtop[g].cur := 0;
    gtop[g].resolved := false;
  end;
  pipe.len := 0;
  undefine pipe.e;
  far := 0;
  for l : link_t do
    cells[l] := 0;
  end;
  writes := 0;
  losses := 0;
  faults := 0;
  undefine bad_link;
  undefine bad_slot;
end;

-- ============================================================================
-- Link writers
-- ============================================================================
-- A cell begins in the next slot (payload words) and commits with word 0
-- and its events. A cell begins only once the WRITTEN event of the cell two
-- back has reached the top, which holds because a cell takes 53 cycles and an
-- event at most about 20.

procedure begin_cell(l : link_t);
var top_unread : -3..RING+4;
var offset : 0..RING-1;
begin
  if ltop[l].state = ACTIVE then
    top_unread := ltop[l].unread + written_in_queue(l);
    offset := (writer[l].wslot + 2 * RING - ltop[l].rslot + ltop[l].pending) % RING;
    assert !(top_unread > 0 & offset < top_unread) "writer overwrites an unread slot";
  end;
  assert !(exists i : pidx_t do
             i < pipe.len & pipe.e[i].link = l & pipe.e[i].slot = writer[l].wslot &
             pipe.e[i].stage != DROP & ltop[l].state = ACTIVE
           end) "writer overwrites a slot the reader has still to read";
  for i : pidx_t do
    if i < pipe.len & pipe.e[i].link = l & pipe.e[i].slot = writer[l].wslot &
       pipe.e[i].stage != DROP then
      pipe.e[i].reused := true;
    end;
  end;
  ring[l][writer[l].wslot].valid := false;
  undefine ring[l][writer[l].wslot].cell;
  if !isundefined(bad_link) & bad_link = l & bad_slot = writer[l].wslot then
    undefine bad_link;
    undefine bad_slot;
  end;
  writer[l].open := true;
end;

-- The cell at position 0 stands for the ICP cell, every other for a user
-- cell or, with FILLER, a filler cell
procedure commit_cell(l : link_t; bad : boolean; filler : boolean);
var e : event_t;
begin
  for i : pidx_t do
    if i < pipe.len & pipe.e[i].link = l & pipe.e[i].stage = READING then
      pipe.e[i].commits := pipe.e[i].commits - 1;
    end;
  end;
  ring[l][writer[l].wslot].valid := true;
  ring[l][writer[l].wslot].cell.filler := filler;
  if bad then
    ring[l][writer[l].wslot].cell.pos := (writer[l].wpos + 1) % NPOS;
    faults := 1;
    bad_link := l;
    bad_slot := writer[l].wslot;
  else
    ring[l][writer[l].wslot].cell.pos := writer[l].wpos;
  end;
  if writer[l].wpos % M = 0 then
    undefine e;
    e.kind := EV_FRAME;
    e.frame := writer[l].wpos / M;
    push_event(l, e);
  end;
  undefine e;
  e.kind := EV_WRITTEN;
  e.slot := writer[l].wslot;
  push_event(l, e);
  writer[l].wslot := (writer[l].wslot + 1) % RING;
  writer[l].wpos := (writer[l].wpos + 1) % NPOS;
  writer[l].open := false;
  cells[l] := cells[l] + 1;
end;

-- Cells are 53 cycles apart, an event reaches the top within about 20 and a
-- move's data reads end 18 cycles after its pop. So the writer commits at
-- most one cell from the last WRITTEN that the pop counted up to the last
-- data read.
function commit_allowed(l : link_t) : boolean;
begin
  return !(exists i : pidx_t do
             i < pipe.len & pipe.e[i].link = l & pipe.e[i].stage = READING &
             pipe.e[i].commits = 0
           end);
end;

function top_quiet() : boolean;
begin
  return pipe.len = 0 & !any_starving() &
    (forall l : link_t do queue[l].len = 0 & !ltop[l].start end) &
    (forall g : group_t do !gtop[g].paused &
      !(gtop[g].active & gtop[g].resolved & is_member(gtop[g].cur, g) &
        avail(gtop[g].cur) > 0) &
      !(gtop[g].active & (!gtop[g].resolved | !any_member(g) |
        !is_member(gtop[g].cur, g)))
    end);
end;

-- Every link carries the far end's one cell sequence with its own delay of
-- at most LAG cells.
function lag(l : link_t) : 0..NPOS-1;
begin
  return (far + NPOS - writer[l].wpos) % NPOS;
end;

rule "far end sends a cell"
  !LOCKSTEP &
  (forall l : link_t do !writer[l].sync | writer[l].dead | cells[l] = CELLS | lag(l) < LAG end)
==>
begin
  far := (far + 1) % NPOS;
end;

ruleset l : link_t do

  rule "writer begins a cell"
    !LOCKSTEP & writer[l].sync & !writer[l].dead & !writer[l].open &
    written_in_queue(l) <= 1 & lag(l) > 0 & cells[l] < CELLS
  ==>
  begin
    begin_cell(l);
  end;

  -- A bad commit carries a tag with a bit error (at most one per run)
  ruleset bad : boolean; filler : boolean do
    rule "writer commits a cell"
      !LOCKSTEP & writer[l].open & queue[l].len + 2 <= QLEN & commit_allowed(l) &
      (!bad | (BAD_TAG & faults = 0)) & (!filler | FILLER)
    ==>
    begin
      commit_cell(l, bad, filler);
    end;
  end;

  rule "link loses sync"
    !LOCKSTEP & SYNC_LOSS & losses < LOSSES & writer[l].sync & !writer[l].dead &
    queue[l].len < QLEN
  ==>
  var e : event_t;
  begin
    losses := losses + 1;
    writer[l].sync := false;
    writer[l].open := false;
    undefine e;
    e.kind := EV_STATE;
    e.sync := false;
    push_event(l, e);
  end;

  ruleset delay : 0..LAG do
  rule "link reaches sync"
    !writer[l].sync & !writer[l].dead & queue[l].len < QLEN &
    (!LOCKSTEP | (delay = 0 & forall m : link_t do writer[m].wpos = 0 end))
  ==>
  var e : event_t;
  begin
    writer[l].sync := true;
    if !LOCKSTEP then
      writer[l].wpos := (far + NPOS - delay) % NPOS;
    end;
    undefine e;
    e.kind := EV_STATE;
    e.sync := true;
    push_event(l, e);
  end;
  end;

  rule "link stops delivering"
    !LOCKSTEP & DEAD_LINK & !writer[l].dead &
    (forall m : link_t do !writer[m].dead end)
  ==>
  begin
    writer[l].dead := true;
  end;

end;

-- Lockstep links: every link writes the same cell in one step, and the top
-- has finished all its work between two cells.
rule "links write one cell in lockstep"
    LOCKSTEP & (forall l : link_t do writer[l].sync & queue[l].len = 0 & cells[l] < CELLS end) &
    top_quiet()
  ==>
  begin
    for l : link_t do
      begin_cell(l);
      commit_cell(l, false, false);
    end;
  end;


-- The run ends when every link has written its cells and the top is done
rule "run ends"
  (forall l : link_t do cells[l] = CELLS | writer[l].dead end) & top_quiet()
==>
begin
end;

-- ============================================================================
-- Events into the top
-- ============================================================================

ruleset l : link_t do
  rule "top takes a link event"
    queue[l].len > 0
  ==>
  var e : event_t;
  var g : group_t;
  var waiting : boolean;
  begin
    e := queue[l].ev[0];
    if e.kind = EV_WRITTEN then
      assert e.slot = (writer[l].wslot + RING - written_in_queue(l)) % RING
        "WRITTEN event for an unexpected slot";
    end;
    pop_event(l);
    g := ltop[l].group;
    switch e.kind
    case EV_STATE:
      assert e.sync != ltop[l].sync "STATE event without a change";
      ltop[l].sync := e.sync;
      if !e.sync then
        clear_record(l);
        ltop[l].start := false;
        fail(l, R_SYNC);
      end;
    case EV_FRAME:
      assert ltop[l].sync "FRAME event outside SYNC";
      assert !ltop[l].fs_armed "FRAME event twice";
      if ltop[l].state = IDLE | ltop[l].state = ADDING then
        ltop[l].fs_armed := true;
        if !(ltop[l].fs_valid & e.frame = (ltop[l].fs_frame + 1) % NFRAME) then
          ltop[l].fs_valid := false;
          ltop[l].fs_frame := e.frame;
          ltop[l].age := 0;
          undefine ltop[l].fs_slot;
        end;
      end;
    case EV_WRITTEN:
      if ltop[l].fs_valid then
        ltop[l].age := 0;
      end;
      assert ltop[l].sync "WRITTEN event outside SYNC";

      -- Counts in every state, until an overrun outside ACTIVE
      if ltop[l].state = ACTIVE then
        ltop[l].unread := saturate(ltop[l].unread + 1);
      elsif !ltop[l].overrun then
        ltop[l].overrun := ltop[l].unread >= OVERFLOW;
        ltop[l].unread := saturate(ltop[l].unread + 1);
      end;
      settle(l);

      -- Slots since the latest frame start, for a join
      if ltop[l].state = IDLE | ltop[l].state = ADDING then
        if ltop[l].fs_armed then
          ltop[l].since := 1;
        elsif ltop[l].fs_valid then
          ltop[l].since := saturate_frame(ltop[l].since + 1);
        else
          ltop[l].since := 0;
        end;
      end;

      -- Frame start record
      if ltop[l].fs_armed then
        if ltop[l].fs_valid then
          ltop[l].fs_frame := (ltop[l].fs_frame + 1) % NFRAME;
        end;
        ltop[l].fs_slot := e.slot;
        ltop[l].fs_valid := true;
        ltop[l].fs_armed := false;
        ltop[l].age := 0;
        if ltop[l].state = ADDING & !gtop[g].active then
          ltop[l].start := true;
        end;
      end;
      if ltop[l].state = ACTIVE & ltop[l].unread >= OVERFLOW then
        waiting := exists c : link_t do
          c != l & gtop[g].active & gtop[g].resolved & gtop[g].cur = c &
          is_member(c, g) & avail(c) <= 0
        end;
        assert !waiting "healthy member overflows while the group waits for another";
        fail(l, R_OVERFLOW);
      end;
    endswitch;
    check_starving();
  end;
end;

-- ============================================================================
-- Reader
-- ============================================================================

ruleset g : group_t do
  rule "reader issues a look-ahead"
    gtop[g].active & !gtop[g].paused & gtop[g].resolved &
    is_member(gtop[g].cur, g) & avail(gtop[g].cur) > 0 & pipe.len < PIPE
  ==>
  var l : link_t;
  begin
    l := gtop[g].cur;
    assert ring[l][ltop[l].rslot].valid "look-ahead of a slot that is not written";
    pipe.e[pipe.len].stage := INFLIGHT;
    pipe.e[pipe.len].group := g;
    pipe.e[pipe.len].link := l;
    pipe.e[pipe.len].slot := ltop[l].rslot;
    pipe.e[pipe.len].expect := pos_of(gtop[g].frame, gtop[g].k);
    pipe.e[pipe.len].tag := ring[l][ltop[l].rslot];
    pipe.e[pipe.len].reused := false;
    pipe.len := pipe.len + 1;
    ltop[l].rslot := (ltop[l].rslot + 1) % RING;
    ltop[l].pending := ltop[l].pending + 1;
    advance(g, true);
    check_starving();
  end;
end;

function first_inflight() : 0..PIPE;
begin
  for i : pidx_t do
    if i < pipe.len & pipe.e[i].stage = INFLIGHT then
      return i;
    end;
  end;
  return PIPE;
end;

rule "reader checks a tag"
  first_inflight() < PIPE
==>
var i : pidx_t;
var l : link_t;
begin
  i := first_inflight();
  l := pipe.e[i].link;

  -- A link that has left ACTIVE since the look-ahead loses the slot, except
  -- after STARVED, which fails only a link with nothing left to read
  if ltop[l].state != ACTIVE & ltop[l].reason != R_STARVED then
    pipe.e[i].stage := DROP;
  elsif pipe.e[i].tag.cell.pos != pipe.e[i].expect then
    assert !isundefined(bad_link) & bad_link = l & bad_slot = pipe.e[i].slot
      "tag mismatch without a fault";
    fail(l, R_TAG);
    pipe.e[i].stage := DROP;
  elsif pipe.e[i].tag.cell.pos % M != 0 & !pipe.e[i].tag.cell.filler then
    pipe.e[i].stage := USER;
  else
    pipe.e[i].stage := DROP;
  end;
  -- With IN_ORDER false a dropped slot is finished at once, ahead of older
  -- cells of its link that still wait for their data reads.
  if !IN_ORDER & pipe.e[i].stage = DROP then
    retire_at(i);
  end;
end;

rule "reader retires a dropped slot"
  pipe.len > 0 & pipe.e[0].stage = DROP
==>
begin
  retire_at(0);
end;

-- Pop in cycle 10: a move of an intact link is delivered, any other is
-- dropped and finished at once
rule "reader takes a move"
  pipe.len > 0 & pipe.e[0].stage = USER
==>
var l : link_t;
begin
  l := pipe.e[0].link;
  if intact(l) then
    pipe.e[0].stage := READING;
    pipe.e[0].commits := (written_in_queue(l) = 0) ? 1 : 0;
  else
    retire_at(0);
  end;
end;

rule "reader ends the data reads of a cell"
  pipe.len > 0 & pipe.e[0].stage = READING
==>
var l : link_t;
begin
  l := pipe.e[0].link;
  if ltop[l].state = ACTIVE then
    assert ring[l][pipe.e[0].slot] = pipe.e[0].tag "cell overwritten before its data reads";
    assert pipe.e[0].tag.cell.pos = pipe.e[0].expect "cell delivered at a wrong position";
  end;
  retire_at(0);
end;

-- ============================================================================
-- Group state machine
-- ============================================================================

ruleset g : group_t do

  rule "group with no active member removes its failed links"
    gtop[g].active & !gtop[g].paused & !any_member(g)
  ==>
  begin
    remove_links(g, false);
    gtop[g].active := false;
    gtop[g].resolved := false;
    gtop[g].cur := 0;
    undefine gtop[g].frame;
    undefine gtop[g].k;
  end;

  rule "group skips a member that has left"
    gtop[g].active & !gtop[g].paused & any_member(g) &
    (!gtop[g].resolved | !is_member(gtop[g].cur, g))
  ==>
  begin
    advance(g, false);
    check_starving();
  end;

  rule "group frame boundary"
    gtop[g].paused
  ==>
  var d : -1..1;
  var n : -4..RING+4;
  begin
    remove_links(g, true);

    -- Joins, only of links with no slot in the reader
    for l : link_t do
      if ltop[l].group = g & ltop[l].state = ADDING & ltop[l].sync & ltop[l].fs_valid &
         ltop[l].pending = 0 then
        d := frame_delta(ltop[l].fs_frame, gtop[g].frame);
        n := ltop[l].since + d * M;
        if n >= ADD_LOW & n <= HIGH then
          ltop[l].state := ACTIVE;
          ltop[l].rslot := (ltop[l].fs_slot + 2 * RING - d * M) % RING;
          ltop[l].unread := n;
          ltop[l].overrun := false;
          ltop[l].since := 0;
          ltop[l].start := false;
          clear_record(l);
        end;
      end;
    end;
    gtop[g].paused := false;
    gtop[g].resolved := false;
    gtop[g].cur := 0;
    check_starving();
  end;

end;

ruleset l : link_t do

  rule "group starts at a link's frame start"
    ltop[l].start & ltop[l].state = ADDING & ltop[l].sync & ltop[l].fs_valid &
    !gtop[ltop[l].group].active & ltop[l].since <= HIGH & ltop[l].pending = 0
  ==>
  var g : group_t;
  begin
    g := ltop[l].group;
    ltop[l].state := ACTIVE;
    ltop[l].rslot := ltop[l].fs_slot;
    ltop[l].unread := ltop[l].since;
    ltop[l].overrun := false;
    ltop[l].since := 0;
    ltop[l].start := false;
    gtop[g].active := true;
    gtop[g].paused := false;
    gtop[g].frame := ltop[l].fs_frame;
    clear_record(l);
    gtop[g].k := 0;
    gtop[g].cur := l;
    gtop[g].resolved := true;
  end;

  rule "start request dropped"
    ltop[l].start &
    (ltop[l].state != ADDING | gtop[ltop[l].group].active | ltop[l].since > HIGH)
  ==>
  begin
    ltop[l].start := false;
  end;

end;

-- ============================================================================
-- Register writes
-- ============================================================================

ruleset l : link_t; g : group_t do
  rule "write MEMBER 1"
    writes < WRITES & ltop[l].state = IDLE
  ==>
  begin
    ltop[l].state := ADDING;
    ltop[l].member := true;
    ltop[l].group := g;
    ltop[l].reason := R_NONE;
    writes := writes + 1;
  end;
end;

ruleset l : link_t do
  rule "write MEMBER 0"
    writes < WRITES & ltop[l].member &
    (ltop[l].state = ADDING | ltop[l].state = ACTIVE)
  ==>
  begin
    if ltop[l].state = ADDING then
      to_idle(l);
    else
      ltop[l].member := false;
    end;
    writes := writes + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no group waits for a member while another is near overflow"
  !any_starving();

invariant "an active link's read slot is defined"
  forall l : link_t do ltop[l].state != ACTIVE | !isundefined(ltop[l].rslot) end;

invariant "an active group has a defined position"
  forall g : group_t do !gtop[g].active | (!isundefined(gtop[g].frame) & !isundefined(gtop[g].k)) end;

invariant "unread stays below the ring size on an active link"
  forall l : link_t do ltop[l].state != ACTIVE | ltop[l].unread <= OVERFLOW end;

invariant "a link's unread count covers its slots in the reader"
  forall l : link_t do ltop[l].pending = 0 | ltop[l].unread >= ltop[l].pending end;

invariant "no delivered cell is mixed"
  forall i : pidx_t do !(i < pipe.len & pipe.e[i].stage = READING & pipe.e[i].reused) end;

liveness "every member can become active"
  LOCKSTEP -> forall l : link_t do ltop[l].state = ACTIVE end;
