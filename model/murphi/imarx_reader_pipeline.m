-- ============================================================================
-- imarx_reader_pipeline.m
-- Group reader pipeline and context table, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
-- One rule is one core clock cycle. Its parameters are the inputs of that
-- cycle: WRITTEN events, a link failure, removal of a failed link, an
-- activation request to the group state machine, the tag type and output
-- buffer back-pressure. One group is modelled and the frame position is not.

const
  NLINK     : 2;
  RING      : 3;
  OVERFLOW  : 2;
  PIPE      : 3;
  WINDOW    : 14;

type
  link_t    : 0..NLINK-1;
  slot_t    : 0..RING-1;
  cycle_t   : 0..WINDOW-1;
  count_t   : 0..OVERFLOW+1;
  plen_t    : 0..PIPE;
  pidx_t    : 0..PIPE-1;
  lstate_t  : enum { IDLE, ACTIVE, FAILED };
  stage_t   : enum { INFLIGHT, USER, DROP, READING };
  choice_t  : 0..NLINK;

  link_s : record
    state    : lstate_t;
    unread   : count_t;
    overrun  : boolean;
    pending  : plen_t;
    position : slot_t;
  end;

  entry_s : record
    stage : stage_t;
    link  : link_t;
    issue : cycle_t;
  end;

  -- Look-ahead pipeline registers, one stage per cycle after the select
  rmw_s : record
    valid  : boolean;
    link   : link_t;
    slot   : slot_t;
    commit : boolean;
  end;

  state_s : record
    cycle    : cycle_t;
    links    : array [link_t] of link_s;
    context  : array [link_t] of slot_t;
    link_ok  : array [link_t] of boolean;
    cur      : link_t;
    resolved : boolean;
    busy     : boolean;
    ready    : boolean;
    select   : rmw_s;
    verify   : rmw_s;
    capture  : rmw_s;
    capture_data : slot_t;
    writeback : rmw_s;
    writeback_data : slot_t;
    advance  : rmw_s;
    advance_next : link_t;
    advance_any  : boolean;
    scan     : boolean;
    fsm_req  : boolean;
    fsm_link : link_t;
    fifo_len : plen_t;
    fifo     : array [pidx_t] of entry_s;
    window_valid : boolean;
    window_link  : link_t;
    window_word  : 0..7;
  end;

var
  s : state_s;

-- ============================================================================
-- Helpers
-- ============================================================================

function avail(o : state_s; l : link_t) : -PIPE..OVERFLOW+1;
begin
  return o.links[l].unread - o.links[l].pending;
end;

-- A move is read only while the writer is at least two slots short of it
function intact(o : state_s; l : link_t) : boolean;
begin
  return !o.links[l].overrun & o.links[l].unread <= OVERFLOW - 1;
end;

function rmw_busy(o : state_s) : boolean;
begin
  return o.select.valid | o.verify.valid | o.capture.valid | o.writeback.valid;
end;

function rmw_holds(o : state_s; l : link_t) : boolean;
begin
  return (o.select.valid & o.select.link = l) |
         (o.verify.valid & o.verify.link = l) |
         (o.capture.valid & o.capture.link = l) |
         (o.writeback.valid & o.writeback.link = l);
end;

-- Next active member after l (exclusive) or from l (inclusive), in link order
-- with wrap; the position within the frame is not modelled here.
function next_member(o : state_s; l : link_t; exclusive : boolean) : choice_t;
var n : link_t;
begin
  for i : 0..NLINK-1 do
    n := (l + i + (exclusive ? 1 : 0)) % NLINK;
    if o.links[n].state = ACTIVE then
      return n;
    end;
  end;
  return NLINK;
end;

procedure clear_rmw(var r : rmw_s);
begin
  r.valid := false;
  undefine r.link;
  undefine r.slot;
  undefine r.commit;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  s.cycle := 0;
  for l : link_t do
    s.links[l].state := IDLE;
    s.links[l].unread := 0;
    s.links[l].overrun := false;
    s.links[l].pending := 0;
    undefine s.links[l].position;
    s.context[l] := 0;
    s.link_ok[l] := false;
  end;
  s.cur := 0;
  s.resolved := false;
  s.busy := false;
  s.ready := false;
  clear_rmw(s.select);
  clear_rmw(s.verify);
  clear_rmw(s.capture);
  undefine s.capture_data;
  clear_rmw(s.writeback);
  undefine s.writeback_data;
  clear_rmw(s.advance);
  undefine s.advance_next;
  undefine s.advance_any;
  s.scan := false;
  s.fsm_req := false;
  undefine s.fsm_link;
  s.fifo_len := 0;
  undefine s.fifo;
  s.window_valid := false;
  undefine s.window_link;
  s.window_word := 0;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

ruleset written0 : boolean; written1 : boolean; failure : choice_t;
        remove : choice_t; activate : choice_t; user : boolean; full : boolean do
rule "core clock"
  -- A link fails or is activated only in a cycle in which it can
  (failure = NLINK | s.links[failure].state = ACTIVE) &
  (remove = NLINK | s.links[remove].state = FAILED) &
  (activate = NLINK | (s.links[activate].state = IDLE & !s.fsm_req &
                       s.links[activate].pending = 0)) &
  (!user | (s.cycle = 9 | s.cycle = 13 | s.cycle = 3)) &
  (!full | s.cycle = 13)
==>
var o : state_s;
var l : link_t;
var n : choice_t;
var go : boolean;
var fsm_write : boolean;
var retire : boolean;
var i : 0..PIPE;
begin
  o := s;

  -- Next cycle of the window
  s.cycle := (o.cycle + 1) % WINDOW;

  -- WRITTEN events in every state until an overrun outside ACTIVE, and
  -- overflow
  for k : link_t do
    if (k = 0 & written0) | (k = 1 & written1) then
      if o.links[k].state = ACTIVE then
        if o.links[k].unread < OVERFLOW then
          s.links[k].unread := o.links[k].unread + 1;
        end;
      elsif !o.links[k].overrun then
        s.links[k].overrun := o.links[k].unread >= OVERFLOW;
        if o.links[k].unread <= OVERFLOW then
          s.links[k].unread := o.links[k].unread + 1;
        end;
      end;
    end;
  end;
  for k : link_t do
    if s.links[k].state = ACTIVE & s.links[k].unread = OVERFLOW then
      s.links[k].state := FAILED;
    end;
  end;

  -- Any other failure (delineation, frame, starvation), and removal of a
  -- failed link at a frame boundary
  if failure != NLINK then
    s.links[failure].state := FAILED;
  end;
  if remove != NLINK then
    s.links[remove].state := IDLE;
  end;

  -- Per-link and group ready flags, registered
  for k : link_t do
    s.link_ok[k] := o.links[k].state = ACTIVE & avail(o, k) > 0;
  end;
  s.ready := o.resolved & !o.busy & o.link_ok[o.cur];

  -- Select at cycles 0, 4 and 8, so that the issue falls on 3, 7 and 11
  clear_rmw(s.select);
  if (o.cycle = 0 | o.cycle = 4 | o.cycle = 8) & o.ready & !o.busy &
     o.fifo_len < PIPE & !o.scan then
    s.select.valid := true;
    s.select.link := o.cur;
    s.busy := true;
  end;

  -- Verify against the live link state; commit the look-ahead; context read
  clear_rmw(s.verify);
  if o.select.valid then
    l := o.select.link;
    go := o.links[l].state = ACTIVE & avail(o, l) > 0 & o.resolved & o.cur = l;
    s.verify.valid := true;
    s.verify.link := l;
    s.verify.commit := go;
    if go then
      s.verify.slot := o.links[l].position;
      s.links[l].pending := o.links[l].pending + 1;
      s.links[l].position := (o.links[l].position + 1) % RING;
    end;
  end;

  -- Capture of the context word, read at the end of the verify cycle
  clear_rmw(s.capture);
  undefine s.capture_data;
  if o.verify.valid then
    s.capture := o.verify;
    s.capture_data := o.context[o.verify.link];
  end;

  -- Advance stage 1: find the next member after the one just read
  clear_rmw(s.advance);
  undefine s.advance_next;
  undefine s.advance_any;
  if o.select.valid then
    s.advance.valid := true;
    s.advance.link := o.select.link;
    s.advance.commit := true;
    n := next_member(o, o.select.link, true);
    s.advance_any := n != NLINK;
    if n != NLINK then
      s.advance_next := n;
    end;
  elsif o.resolved = false | o.links[o.cur].state != ACTIVE then
    if !o.busy & !(o.cycle = 0 | o.cycle = 4 | o.cycle = 8) then
      s.advance.valid := true;
      s.advance.link := o.cur;
      s.advance.commit := false;
      s.scan := true;
      s.busy := true;
      n := next_member(o, o.cur, false);
      s.advance_any := n != NLINK;
      if n != NLINK then
        s.advance_next := n;
      end;
    end;
  end;

  -- Advance stage 2: write the group state, unless the verify cancelled
  if o.advance.valid then
    if o.advance.commit & !o.verify.commit then
    elsif o.advance_any then
      s.cur := o.advance_next;
      s.resolved := true;
    else
      s.resolved := false;
    end;
    s.busy := false;
    s.scan := false;
  end;

  -- Compute: issue register and write-back data. No bypass is built,
  -- because the select spacing of 4 puts each write before the next read.
  clear_rmw(s.writeback);
  undefine s.writeback_data;
  if o.capture.valid & o.capture.commit then
    assert o.capture_data = o.capture.slot "look-ahead uses a stale read position";
    assert o.cycle = 3 | o.cycle = 7 | o.cycle = 11 "look-ahead issued outside cycles 3, 7, 11";
    s.writeback := o.capture;
    s.writeback_data := (o.capture_data + 1) % RING;
    assert s.fifo_len < PIPE "retire queue overflow";
    s.fifo[s.fifo_len].stage := INFLIGHT;
    s.fifo[s.fifo_len].link := o.capture.link;
    s.fifo[s.fifo_len].issue := o.cycle;
    s.fifo_len := s.fifo_len + 1;
  end;

  -- Context table port: reader read and write-back first, the state
  -- machine's write in any other cycle. The state machine only activates a
  -- link with no pending look-ahead, so no committed read-modify-write of
  -- that word can be in flight.
  fsm_write := false;
  if o.writeback.valid then
    s.context[o.writeback.link] := o.writeback_data;
  elsif o.fsm_req & !o.select.valid then
    assert !((o.verify.valid & o.verify.link = o.fsm_link & o.verify.commit) |
             (o.capture.valid & o.capture.link = o.fsm_link & o.capture.commit))
      "state machine writes a word under read-modify-write";
    fsm_write := true;
    s.context[o.fsm_link] := 0;
    s.links[o.fsm_link].state := ACTIVE;
    s.links[o.fsm_link].position := 0;
    s.links[o.fsm_link].unread := 0;
    s.links[o.fsm_link].overrun := false;
    s.fsm_req := false;
    undefine s.fsm_link;
  end;
  if activate != NLINK then
    s.fsm_req := true;
    s.fsm_link := activate;
  end;

  -- Tags return six cycles after the issue and are decided in order
  for j : pidx_t do
    if j < o.fifo_len & o.fifo[j].stage = INFLIGHT &
       (o.fifo[j].issue + 6) % WINDOW = o.cycle then
      l := o.fifo[j].link;
      if o.links[l].state = ACTIVE & user then
        s.fifo[j].stage := USER;
      else
        s.fifo[j].stage := DROP;
      end;
      undefine s.fifo[j].issue;
    end;
  end;

  -- Data window: seven reads on even cycles, the cell chosen at cycle 13
  if o.window_valid & o.cycle % 2 = 0 & o.window_word < 7 then
    s.window_word := o.window_word + 1;
  end;
  if o.cycle = 13 & o.window_valid then
    assert o.window_word = 7 "a cell's seven reads overrun its window";
  end;
  if o.cycle = 13 & !full then
    s.window_valid := false;
    undefine s.window_link;
    s.window_word := 0;
    for j : pidx_t do
      if !s.window_valid & j < o.fifo_len & o.fifo[j].stage = USER then
        if intact(o, o.fifo[j].link) then
          s.window_valid := true;
          s.window_link := o.fifo[j].link;
          s.fifo[j].stage := READING;
        else
          s.fifo[j].stage := DROP;
        end;
      end;
    end;
  end;

  -- In-order retire at the head: a dropped slot at once, a cell once its
  -- seventh word has been read
  retire := false;
  if o.fifo_len > 0 then
    if o.fifo[0].stage = DROP then
      retire := true;
    elsif o.fifo[0].stage = READING & o.window_valid & o.window_word = 7 then
      retire := true;
      s.window_valid := false;
      undefine s.window_link;
      s.window_word := 0;
    end;
  end;
  if retire then
    l := o.fifo[0].link;
    s.links[l].pending := s.links[l].pending - 1;
    if s.links[l].unread > 0 then
      s.links[l].unread := s.links[l].unread - 1;
    end;
    for j : pidx_t do
      if j + 1 < s.fifo_len then
        s.fifo[j] := s.fifo[j+1];
      end;
    end;
    s.fifo_len := s.fifo_len - 1;
    undefine s.fifo[s.fifo_len];
  end;

  -- Idle fields. The counts of a link outside ACTIVE matter only to its
  -- slots in the reader, and an activation loads them again.
  for k : link_t do
    if s.links[k].state != ACTIVE then
      undefine s.links[k].position;
      if s.links[k].pending = 0 then
        s.links[k].unread := 0;
        s.links[k].overrun := false;
      end;
    end;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "the context word of an idle active link matches its read position"
  forall l : link_t do
    s.links[l].state != ACTIVE | rmw_holds(s, l) | s.context[l] = s.links[l].position
  end;

invariant "look-aheads never exceed the retire queue"
  s.fifo_len <= PIPE;

liveness "a request of the group state machine is served"
  !s.fsm_req;

liveness "a waiting active link is read"
  forall l : link_t do s.links[l].state != ACTIVE | avail(s, l) <= 0 end;
