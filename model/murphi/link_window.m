const
  TILES: 2;
  LINK_RESET_TILES: 1;
  SYNC_STEPS: false;
  RESET_LIMIT: 1;
  DEPTH: 1;
  FRAME_ROWS: 2;
  ROW_WINDOW: 1;
  TAGS: 5;
  HALF: 2;

type
  tile_t: 0..TILES-1;
  tag_t: 0..TAGS-1;
  row_t: 0..FRAME_ROWS-1;
  bound_t: 0..FRAME_ROWS;
  jump_t: 0..HALF;
  pointer_t: 0..2*DEPTH-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  fill_t: 0..2*DEPTH-1;
  kind_t: enum { EVENT, WATERMARK, END_OF_FRAME };

  item_t: record
    kind: kind_t;
    tag: tag_t;
    row: bound_t;
  end;

  report_t: record
    tag: tag_t;
    row: row_t;
  end;

  write_side_t: enum { RUNNING, AWAIT_ACK, CLEARED, AWAIT_RELEASE };
  mode_t: enum { OPEN, DISCARD };

  tile_state_t: record
    sender_tag: tag_t;
    frame_start: boolean;
    credits: count_t;
    restart_at_zero: boolean;

    link_reset: boolean;
    write_side: write_side_t;
    write_pointer: pointer_t;
    read_seen: pointer_t;
    owed: count_t;
    slot: array [slot_t] of item_t;
    written: array [slot_t] of boolean;

    read_reset: boolean;
    acknowledge: boolean;
    read_pointer: pointer_t;
    write_seen: pointer_t;

    mode: mode_t;
    frame_tag: tag_t;
    base: bound_t;
    busy: boolean;
    held: item_t;

    report_valid: boolean;
    report: report_t;

    reported: boolean;
    last: report_t;
  end;

var
  tile: array [tile_t] of tile_state_t;
  core_reset: boolean;
  started: boolean;
  merge_frame: tag_t;
  merge_row: row_t;
  decided: tile_t;
  quiet: boolean;
  resets: 0..RESET_LIMIT;

-- tag order modulo TAGS

function newer(a: tag_t; b: tag_t): boolean;
begin
  return (a - b + TAGS) % TAGS >= 1 & (a - b + TAGS) % TAGS <= HALF;
end;

function older(a: tag_t; b: tag_t): boolean;
begin
  return newer(b, a);
end;

function next_tag(a: tag_t): tag_t;
begin
  return (a + 1) % TAGS;
end;

function next_pointer(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * DEPTH);
end;

function used(p: pointer_t; q: pointer_t): fill_t;
begin
  return (p - q + 2 * DEPTH) % (2 * DEPTH);
end;

-- writer

function needs_close(t: tile_t): boolean;
var
  w: tile_state_t;
begin
  w := tile[t];
  if w.mode = DISCARD then
    return false;
  end;
  switch w.held.kind
  case EVENT:
    if w.held.tag = w.frame_tag then
      return w.held.row < FRAME_ROWS & w.held.row >= w.base + ROW_WINDOW;
    end;
    return newer(w.held.tag, w.frame_tag) & w.base < FRAME_ROWS;
  case WATERMARK:
    return w.base < w.held.row;
  case END_OF_FRAME:
    return w.base < FRAME_ROWS;
  end;
end;

procedure close_row(t: tile_t);
begin
  alias w: tile[t] do
    assert !w.report_valid "row closed over a waiting report";
    if w.reported then
      if w.last.row = FRAME_ROWS - 1 then
        assert w.frame_tag = next_tag(w.last.tag) & w.base = 0 "row reported out of order";
      else
        assert w.frame_tag = w.last.tag & w.base = w.last.row + 1 "row reported out of order";
      end;
    else
      assert w.base = 0 "first row after a core reset is not row 0";
    end;
    w.report_valid := true;
    w.report.tag := w.frame_tag;
    w.report.row := w.base;
    w.reported := true;
    w.last := w.report;
    w.base := w.base + 1;
  end;
end;

procedure finish(t: tile_t);
begin
  tile[t].busy := false;
  undefine tile[t].held;
end;

procedure writer_step(t: tile_t);
begin
  alias w: tile[t]; h: tile[t].held do
    if needs_close(t) then
      close_row(t);
      return;
    end;

    switch h.kind
    case EVENT:
      assert !older(h.tag, w.frame_tag) "writer ahead of its sender";
      if w.mode = DISCARD then
        if newer(h.tag, w.frame_tag) then
          w.mode := OPEN;
          w.frame_tag := h.tag;
          w.base := 0;
        else
          finish(t);
        end;
      elsif h.tag = w.frame_tag then
        finish(t);
      elsif newer(h.tag, w.frame_tag) then
        -- skipped frames are closed row by row before the record is taken again
        w.frame_tag := next_tag(w.frame_tag);
        w.base := 0;
      else
        finish(t);
      end;
    case WATERMARK:
      finish(t);
    case END_OF_FRAME:
      w.frame_tag := next_tag(w.frame_tag);
      w.mode := OPEN;
      w.base := 0;
      finish(t);
    end;
  end;
end;

-- merge

function newest_report(): tag_t;
var
  f: tag_t;
begin
  f := tile[0].report.tag;
  for t: tile_t do
    if newer(tile[t].report.tag, f) then
      f := tile[t].report.tag;
    end;
  end;
  return f;
end;

function stale(t: tile_t): boolean;
begin
  return older(tile[t].report.tag, merge_frame)
       | (tile[t].report.tag = merge_frame & tile[t].report.row < merge_row);
end;

function matches(t: tile_t): boolean;
begin
  return tile[t].report.tag = merge_frame & tile[t].report.row = merge_row;
end;

-- link

procedure send(t: tile_t; item: item_t);
begin
  alias l: tile[t]; s: tile[t].write_pointer % DEPTH do
    assert l.write_side = RUNNING "record sent to a write side in reset";
    assert !l.written[s] "record accepted without a free entry";
    l.slot[s] := item;
    l.written[s] := true;
    l.write_pointer := next_pointer(l.write_pointer);
    l.credits := l.credits - 1;
    if !SYNC_STEPS & !l.read_reset then
      l.write_seen := l.write_pointer;
    end;
  end;
end;

procedure return_credit(t: tile_t);
begin
  assert tile[t].credits + tile[t].owed < DEPTH "credit returned beyond the fifo depth";
  if !SYNC_STEPS & !core_reset & !tile[t].link_reset then
    tile[t].credits := tile[t].credits + 1;
  else
    tile[t].owed := tile[t].owed + 1;
  end;
end;

procedure grant(t: tile_t);
begin
  tile[t].write_side := RUNNING;
  for i: count_t do
    if i > 0 then
      return_credit(t);
    end;
  end;
end;

procedure enter_read_reset(t: tile_t);
begin
  tile[t].read_reset := true;
  tile[t].read_pointer := 0;
  tile[t].write_seen := 0;
end;

procedure clear_write_side(t: tile_t);
begin
  alias l: tile[t] do
    l.write_pointer := 0;
    l.read_seen := 0;
    for s: slot_t do
      l.written[s] := false;
      undefine l.slot[s];
    end;
    l.write_side := CLEARED;
  end;
end;

-- resets

procedure reset_core_units();
begin
  for t: tile_t do
    tile[t].busy := false;
    undefine tile[t].held;
    tile[t].report_valid := false;
    undefine tile[t].report;
    tile[t].reported := false;
    undefine tile[t].last;
    tile[t].mode := DISCARD;
    undefine tile[t].base;
  end;
  started := false;
  undefine merge_frame;
  undefine merge_row;
  undefine decided;
end;

-- a limit of 0 leaves the number of resets open

function may_reset(): boolean;
begin
  return RESET_LIMIT = 0 | resets < RESET_LIMIT;
end;

procedure count_reset();
begin
  if RESET_LIMIT > 0 then
    resets := resets + 1;
  end;
end;

startstate "power-up"
begin
  for t: tile_t do
    undefine tile[t];
    tile[t].sender_tag := 0;
    tile[t].frame_start := true;
    tile[t].credits := 0;
    tile[t].restart_at_zero := false;
    tile[t].link_reset := false;
    tile[t].write_side := AWAIT_RELEASE;
    tile[t].write_pointer := 0;
    tile[t].read_seen := 0;
    tile[t].owed := 0;
    for s: slot_t do
      tile[t].written[s] := false;
    end;
    tile[t].read_reset := false;
    tile[t].acknowledge := false;
    tile[t].read_pointer := 0;
    tile[t].write_seen := 0;
    tile[t].mode := OPEN;
    tile[t].frame_tag := 0;
    tile[t].base := 0;
    tile[t].busy := false;
    tile[t].report_valid := false;
    tile[t].reported := false;
  end;
  core_reset := false;
  started := false;
  undefine merge_frame;
  undefine merge_row;
  undefine decided;
  quiet := false;
  resets := 0;
end;

ruleset t: tile_t do

  -- sender

  ruleset r: row_t do
    rule "send record"
      !quiet & !tile[t].link_reset & tile[t].credits > 0
    ==>
    var
      item: item_t;
    begin
      item.kind := EVENT;
      item.tag := tile[t].sender_tag;
      item.row := r;
      send(t, item);
      tile[t].frame_start := false;
    end;
  end;

  ruleset m: 1..FRAME_ROWS do
    rule "send watermark"
      !quiet & !tile[t].link_reset & tile[t].credits > 0
    ==>
    var
      item: item_t;
    begin
      undefine item;
      item.kind := WATERMARK;
      item.row := m;
      send(t, item);
      tile[t].frame_start := false;
    end;
  end;

  rule "send end of frame"
    !quiet & !tile[t].link_reset & tile[t].credits > 0
    & (tile[t].sender_tag + 1 - tile[t].frame_tag + TAGS) % TAGS <= HALF
  ==>
  var
    item: item_t;
  begin
    undefine item;
    item.kind := END_OF_FRAME;
    send(t, item);
    tile[t].sender_tag := next_tag(tile[t].sender_tag);
    tile[t].frame_start := true;
  end;

  -- credit return

  rule "read pointer seen"
    SYNC_STEPS & tile[t].write_side = RUNNING & tile[t].read_seen != tile[t].read_pointer
  ==>
  begin
    tile[t].read_seen := next_pointer(tile[t].read_seen);
    return_credit(t);
  end;

  rule "credit"
    tile[t].write_side = RUNNING & !tile[t].link_reset & !core_reset & tile[t].owed > 0
  ==>
  begin
    tile[t].owed := tile[t].owed - 1;
    tile[t].credits := tile[t].credits + 1;
  end;

  -- read side

  rule "write pointer seen"
    SYNC_STEPS & !tile[t].read_reset & tile[t].write_seen != tile[t].write_pointer
  ==>
  begin
    tile[t].write_seen := next_pointer(tile[t].write_seen);
  end;

  rule "pop"
    !core_reset & !tile[t].read_reset & !tile[t].busy
    & tile[t].write_seen != tile[t].read_pointer
  ==>
  begin
    alias l: tile[t]; s: tile[t].read_pointer % DEPTH do
      assert !core_reset & !l.read_reset "record taken from the fifo in reset";
      assert l.written[s] "entry read that holds no record";
      l.held := l.slot[s];
      l.busy := true;
      undefine l.slot[s];
      l.written[s] := false;
      l.read_pointer := next_pointer(l.read_pointer);
      if !SYNC_STEPS & l.write_side = RUNNING then
        l.read_seen := l.read_pointer;
        return_credit(t);
      end;
    end;
  end;

  -- writer

  rule "writer step"
    !core_reset & tile[t].busy & (!needs_close(t) | !tile[t].report_valid)
  ==>
  begin
    writer_step(t);
  end;

  -- merge, per tile

  rule "merge skip"
    !core_reset & started & tile[t].report_valid & stale(t)
  ==>
  begin
    tile[t].report_valid := false;
    undefine tile[t].report;
  end;

  -- link reset handshake

  rule "link reset"
    !quiet & !tile[t].link_reset & t < LINK_RESET_TILES & may_reset()
  ==>
  begin
    count_reset();
    alias l: tile[t] do
      l.link_reset := true;
      l.credits := 0;
      l.owed := 0;
      l.write_side := AWAIT_ACK;
      if !SYNC_STEPS then
        enter_read_reset(t);
        l.acknowledge := true;
        clear_write_side(t);
      end;
    end;
  end;

  rule "link reset reaches read side"
    SYNC_STEPS & tile[t].link_reset & !tile[t].read_reset
  ==>
  begin
    enter_read_reset(t);
  end;

  rule "acknowledge follows read side"
    SYNC_STEPS & tile[t].acknowledge != tile[t].read_reset
  ==>
  begin
    tile[t].acknowledge := tile[t].read_reset;
  end;

  rule "write side clears"
    SYNC_STEPS & tile[t].write_side = AWAIT_ACK & tile[t].acknowledge
  ==>
  begin
    clear_write_side(t);
  end;

  -- the minimum length covers the round trip to the read side and back; the
  -- sender may skip tags but stays within half the tag range of its writer
  ruleset j: jump_t do
    rule "link reset ends"
      tile[t].link_reset & tile[t].write_side = CLEARED
      & tile[t].read_reset & tile[t].acknowledge
      & (tile[t].restart_at_zero
         | (tile[t].sender_tag + j - tile[t].frame_tag + TAGS) % TAGS <= HALF)
      & (j = 0 | !tile[t].restart_at_zero)
    ==>
    begin
      alias l: tile[t] do
        l.link_reset := false;
        l.write_side := AWAIT_RELEASE;
        if l.restart_at_zero then
          l.sender_tag := 0;
        else
          l.sender_tag := (l.sender_tag + j) % TAGS;
        end;
        l.restart_at_zero := false;
        l.frame_start := true;
        if !SYNC_STEPS then
          l.read_reset := false;
          l.acknowledge := false;
          grant(t);
        end;
      end;

    end;
  end;

  rule "read side leaves reset"
    SYNC_STEPS & tile[t].read_reset & !tile[t].link_reset
  ==>
  begin
    tile[t].read_reset := false;
  end;

  rule "credits granted"
    tile[t].write_side = AWAIT_RELEASE & !tile[t].link_reset & !tile[t].acknowledge
  ==>
  begin
    grant(t);
  end;

end;

-- merge

rule "merge start"
  !core_reset & !started & forall t: tile_t do tile[t].report_valid end
==>
begin
  started := true;
  merge_frame := newest_report();
  merge_row := 0;
  decided := 0;
end;

-- tiles are decided in order, each as soon as its own report is in
rule "merge decide"
  !core_reset & started
  & tile[decided].report_valid & !stale(decided)
==>
begin
  assert matches(decided) "tile taken as empty for a row";
  tile[decided].report_valid := false;
  undefine tile[decided].report;
  if decided < TILES - 1 then
    decided := decided + 1;
  else
    decided := 0;
    if merge_row = FRAME_ROWS - 1 then
      merge_row := 0;
      merge_frame := next_tag(merge_frame);
    else
      merge_row := merge_row + 1;
    end;
  end;
end;

-- core reset

rule "core reset"
  !quiet & !core_reset & may_reset()
==>
begin
  count_reset();
  core_reset := true;
  reset_core_units();
end;

-- a link reset still asserted when the core reset ends makes a power-up, and
-- its sender then starts at tag 0; no link reset edge may lie within the
-- synchronizer cycles around the end of the core reset
rule "core reset ends"
  core_reset & forall t: tile_t do tile[t].link_reset = tile[t].read_reset end
==>
begin
  core_reset := false;
  for t: tile_t do
    if tile[t].link_reset then
      tile[t].frame_tag := 0;
      tile[t].mode := OPEN;
      tile[t].base := 0;
      tile[t].restart_at_zero := true;
    end;
  end;
end;

-- progress once every sender has ended its frame

-- once it has taken every entry, the writer is at the start of the sender's frame
function ended(t: tile_t): boolean;
var
  f: tag_t;
  open: boolean;
  fresh: boolean;
  item: item_t;
begin
  if tile[t].link_reset | tile[t].read_reset | tile[t].write_side != RUNNING
     | !tile[t].frame_start then
    return false;
  end;
  f := tile[t].frame_tag;
  open := tile[t].mode = OPEN;
  fresh := !open | tile[t].base = 0;
  for i: 0..DEPTH do
    undefine item;
    if i = 0 then
      if tile[t].busy then
        item := tile[t].held;
      end;
    elsif i <= used(tile[t].write_pointer, tile[t].read_pointer) then
      item := tile[t].slot[(tile[t].read_pointer + i - 1) % DEPTH];
    end;
    if !isundefined(item.kind) then
      switch item.kind
      case EVENT:
        if newer(item.tag, f) then
          f := item.tag;
          open := true;
          fresh := item.row < ROW_WINDOW;
        elsif open & item.tag = f & item.row >= ROW_WINDOW then
          fresh := false;
        end;
      case WATERMARK:
        if open then
          fresh := false;
        end;
      case END_OF_FRAME:
        f := next_tag(f);
        open := true;
        fresh := true;
      end;
    end;
  end;
  return fresh & f = tile[t].sender_tag;
end;

function idle(t: tile_t): boolean;
begin
  return tile[t].read_pointer = tile[t].write_pointer & !tile[t].busy;
end;

function drained(): boolean;
begin
  return forall t: tile_t do idle(t) & !tile[t].report_valid end
       | (!started & exists t: tile_t do idle(t) & !tile[t].report_valid end);
end;

rule "senders pause"
  !quiet & !core_reset
  & forall t: tile_t do ended(t) & tile[t].sender_tag = tile[0].sender_tag end
==>
begin
  quiet := true;
end;

rule "senders resume"
  quiet & drained()
==>
begin
  if started then
    assert forall t: tile_t do merge_frame = tile[t].frame_tag end
      "merge left behind the writers";
    assert merge_row = 0 & decided = 0 "merge stopped within a frame";
  end;
  quiet := false;
end;

liveness "merge drains once every sender has ended its frame"
  !quiet | drained();

invariant "credits within the fifo depth"
  forall t: tile_t do
    tile[t].write_side != RUNNING
    | tile[t].credits + tile[t].owed + used(tile[t].write_pointer, tile[t].read_seen) <= DEPTH
  end;

invariant "no credit held through a link reset"
  forall t: tile_t do
    !tile[t].link_reset | (tile[t].credits = 0 & tile[t].owed = 0)
  end;

invariant "fifo holds at most its depth"
  forall t: tile_t do
    tile[t].read_reset | used(tile[t].write_pointer, tile[t].read_pointer) <= DEPTH
  end;
