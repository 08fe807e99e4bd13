const
  TILES: 2;
  LINK_RESET_TILES: 1;
  WATERMARKS: false;
  SYNC_STEPS: false;
  RESET_LIMIT: 1;
  DEPTH: 1;
  FRAME_ROWS: 2;
  ROW_WINDOW: 1;
  TAGS: 5;
  HALF: 2;
  LEAD: 1;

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
    words: boolean;
  end;

  position_t: record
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
    occupied: array [row_t] of boolean;
    busy: boolean;
    held: item_t;

    report_valid: boolean;
    report: report_t;

    reported: boolean;
    last: position_t;

    known: boolean;
    known_tag: tag_t;
    known_row: row_t;
    behind: boolean;
    ahead: boolean;
    ahead_tag: tag_t;
  end;

var
  tile: array [tile_t] of tile_state_t;
  core_reset: boolean;
  started: boolean;
  merge_frame: tag_t;
  merge_row: row_t;
  decided: tile_t;
  row_used: boolean;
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

-- the row before which the closes that the held input needs end
function close_limit(t: tile_t): bound_t;
begin
  alias h: tile[t].held do
    if h.kind = WATERMARK then
      return h.row;
    end;
    if h.kind = EVENT & h.tag = tile[t].frame_tag then
      return h.row - ROW_WINDOW + 1;
    end;
    return FRAME_ROWS;
  end;
end;

-- A run is the row at base if it holds records, or else the empty rows up to
-- the next row with records or the limit. It is reported once, by its last row.
procedure close_row(t: tile_t);
var
  finish: bound_t;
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
    finish := close_limit(t);
    if w.occupied[w.base] then
      finish := w.base + 1;
    else
      for r: row_t do
        if r > w.base & r < finish & w.occupied[r] then
          finish := r;
        end;
      end;
    end;
    w.report_valid := true;
    w.report.tag := w.frame_tag;
    w.report.words := w.occupied[w.base];
    if w.report.words then
      w.report.row := w.base;
    else
      w.report.row := finish - 1;
    end;
    w.occupied[w.base] := false;
    w.reported := true;
    w.last.tag := w.report.tag;
    w.last.row := w.report.row;
    w.base := finish;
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
        if h.row >= w.base then
          w.occupied[h.row] := true;
        end;
        finish(t);
      elsif newer(h.tag, w.frame_tag) then
        -- skipped frames are closed run by run before the record is taken again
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

-- the lowest row of the merge's frame in which the tile may still have words
function reach(t: tile_t): row_t;
begin
  alias m: tile[t] do
    if m.report_valid & !stale(t) & m.report.words then
      if m.report.tag = merge_frame then
        return m.report.row;
      end;
      return FRAME_ROWS - 1;
    end;
    if m.known & newer(m.known_tag, merge_frame) then
      return FRAME_ROWS - 1;
    end;
    if m.known & m.known_tag = merge_frame & m.known_row >= merge_row then
      if m.known_row < FRAME_ROWS - 1 then
        return m.known_row + 1;
      end;
      return FRAME_ROWS - 1;
    end;
    return merge_row;
  end;
end;

-- while no tile of the row is decided, the row is the lowest reach
function current_row(): row_t;
var
  c: row_t;
begin
  if decided != 0 then
    return merge_row;
  end;
  c := reach(0);
  for t: tile_t do
    if reach(t) < c then
      c := reach(t);
    end;
  end;
  return c;
end;

function uses(t: tile_t; c: row_t): boolean;
begin
  return tile[t].report_valid & !stale(t) & tile[t].report.words
       & tile[t].report.tag = merge_frame & tile[t].report.row = c;
end;

-- a pending report with words, or known empty rows that reach the row
function empty_for(t: tile_t; c: row_t): boolean;
begin
  alias m: tile[t] do
    if m.report_valid & !stale(t) & m.report.words then
      return !uses(t, c);
    end;
    return m.known
         & (newer(m.known_tag, merge_frame) | (m.known_tag = merge_frame & m.known_row >= c));
  end;
end;

-- one past the longest run of tiles from the first undecided one
function run_end(c: row_t): 0..TILES;
var
  e: 0..TILES;
begin
  e := decided;
  for t: tile_t do
    if t = e & (uses(t, c) | empty_for(t, c)) then
      e := e + 1;
    end;
  end;
  return e;
end;

-- a part of a row is decided only with a report that it uses
function may_decide(): boolean;
var
  c: row_t;
  e: 0..TILES;
begin
  c := current_row();
  e := run_end(c);
  return e > decided
       & (e = TILES | exists t: tile_t do t >= decided & t < e & uses(t, c) end);
end;

-- the tile has reported the row, since the first report that the merge took
function delivered(t: tile_t; c: row_t): boolean;
begin
  alias w: tile[t] do
    return !w.ahead & w.reported
         & (newer(w.last.tag, merge_frame) | (w.last.tag = merge_frame & w.last.row >= c));
  end;
end;

-- a report without words is taken at once as the tile's known empty rows
procedure take_empty(t: tile_t);
begin
  alias m: tile[t] do
    m.known := true;
    m.known_tag := m.report.tag;
    m.known_row := m.report.row;
    m.behind := false;
    m.report_valid := false;
    undefine m.report;
  end;
end;

-- known empty rows that the merge has passed are dropped
procedure drop_passed();
begin
  for t: tile_t do
    alias m: tile[t] do
      if m.known
         & (older(m.known_tag, merge_frame)
            | (m.known_tag = merge_frame & m.known_row < merge_row)) then
        m.known := false;
        undefine m.known_tag;
        undefine m.known_row;
      end;
    end;
  end;
end;

-- A report without words is taken at once, so a tile can run ahead of a
-- merge that waits for another tile or for its output, and a report more
-- than half the tag range ahead would look older. The senders are kept
-- within LEAD frames of the merge, counted before the merge starts from
-- the tile's first report or its writer. A tile behind the merge's first
-- frame is within half the range of its writer, which is behind the merge.
function within_lead(t: tile_t; tag: tag_t): boolean;
begin
  alias w: tile[t] do
    if started then
      return w.behind | (tag - merge_frame + TAGS) % TAGS <= LEAD;
    end;
    if w.report_valid then
      return (tag - w.report.tag + TAGS) % TAGS <= LEAD;
    end;
    return (tag - w.frame_tag + TAGS) % TAGS <= LEAD;
  end;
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

procedure forget(t: tile_t);
begin
  alias m: tile[t] do
    m.known := false;
    undefine m.known_tag;
    undefine m.known_row;
    m.behind := false;
    m.ahead := false;
    undefine m.ahead_tag;
  end;
end;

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
    for r: row_t do
      tile[t].occupied[r] := false;
    end;
    forget(t);
  end;
  started := false;
  undefine merge_frame;
  undefine merge_row;
  undefine decided;
  row_used := false;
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
    for r: row_t do
      tile[t].occupied[r] := false;
    end;
    tile[t].busy := false;
    tile[t].report_valid := false;
    tile[t].reported := false;
    forget(t);
  end;
  core_reset := false;
  started := false;
  undefine merge_frame;
  undefine merge_row;
  undefine decided;
  row_used := false;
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
      WATERMARKS & !quiet & !tile[t].link_reset & tile[t].credits > 0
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
    & within_lead(t, next_tag(tile[t].sender_tag))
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
    if started & tile[t].report_valid & !tile[t].report.words & !stale(t) then
      take_empty(t);
    end;
  end;

  -- merge, per tile

  rule "merge skip"
    !core_reset & started & tile[t].report_valid & stale(t)
  ==>
  begin
    assert tile[t].behind & older(tile[t].report.tag, merge_frame)
      "report of the merge's frames skipped";
    tile[t].report_valid := false;
    undefine tile[t].report;
  end;

  -- a report without words that waited for the merge's start
  rule "merge takes an empty report"
    !core_reset & started & tile[t].report_valid & !tile[t].report.words & !stale(t)
  ==>
  begin
    take_empty(t);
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
  -- sender may skip tags but stays within half the tag range of its writer,
  -- and within LEAD frames of the merge
  ruleset j: jump_t do
    rule "link reset ends"
      tile[t].link_reset & tile[t].write_side = CLEARED
      & tile[t].read_reset & tile[t].acknowledge
      & (tile[t].restart_at_zero
         | ((tile[t].sender_tag + j - tile[t].frame_tag + TAGS) % TAGS <= HALF
            & (j = 0 | within_lead(t, (tile[t].sender_tag + j) % TAGS))))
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
  row_used := false;
  for t: tile_t do
    alias m: tile[t] do
      m.behind := older(m.report.tag, merge_frame);
      m.ahead := newer(m.report.tag, merge_frame);
      if m.ahead then
        m.ahead_tag := m.report.tag;
      end;
    end;
  end;
end;

-- tiles are decided in order, each as soon as its report is used, is left
-- pending or its known empty rows reach the row
rule "merge decide"
  !core_reset & started & may_decide()
==>
var
  c: row_t;
  e: 0..TILES;
  words: boolean;
begin
  c := current_row();
  e := run_end(c);
  words := false;

  -- each cover applies at the size that can reach it
  cover "rows passed without a decision" c > merge_row | FRAME_ROWS = 1;
  cover "part of a row decided" e < TILES | TILES = 1;
  cover "tiles of a row decided at once" e - decided > 1 | TILES = 1;
  cover "report with words pending for a newer frame"
    (exists t: tile_t do t >= decided & t < e & tile[t].report_valid & tile[t].report.words
                         & newer(tile[t].report.tag, merge_frame) end) | LEAD = 0;
  cover "report with words pending for a later row"
    (exists t: tile_t do t >= decided & t < e & tile[t].report_valid & tile[t].report.words
                         & tile[t].report.tag = merge_frame & tile[t].report.row > c end)
    | FRAME_ROWS = 1 | TILES = 1;
  cover "tile known empty for a later frame"
    (exists t: tile_t do t >= decided & t < e & !tile[t].report_valid & tile[t].known
                         & newer(tile[t].known_tag, merge_frame) end) | LEAD = 0;
  cover "tile known empty beyond the row"
    (exists t: tile_t do t >= decided & t < e & !tile[t].report_valid & tile[t].known
                         & tile[t].known_tag = merge_frame & tile[t].known_row > c end)
    | FRAME_ROWS = 1 | TILES = 1;

  for t: tile_t do
    if t >= decided & t < e then
      alias m: tile[t] do
        if uses(t, c) then
          words := true;
          m.report_valid := false;
          undefine m.report;
          m.known := false;
          undefine m.known_tag;
          undefine m.known_row;
          m.behind := false;
        else
          assert delivered(t, c) "tile taken as empty for a row that it has not reported";
        end;
      end;
    end;
  end;
  if e = TILES then
    assert words | row_used | c = FRAME_ROWS - 1 "row decided without words";
    decided := 0;
    row_used := false;
    if c = FRAME_ROWS - 1 then
      merge_row := 0;
      merge_frame := next_tag(merge_frame);
      for t: tile_t do
        if tile[t].ahead & tile[t].ahead_tag = merge_frame then
          tile[t].ahead := false;
          undefine tile[t].ahead_tag;
        end;
      end;
    else
      merge_row := c + 1;
    end;
  else
    decided := e;
    merge_row := c;
    row_used := row_used | words;
  end;
  drop_passed();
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
  return forall t: tile_t do idle(t) & !tile[t].report_valid & !tile[t].known end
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

-- a tile that has reported the row without words is known to be empty for it
invariant "merge waits for a tile that has reported the row"
  !started | forall t: tile_t do
    t < decided | tile[t].report_valid | !delivered(t, current_row())
    | empty_for(t, current_row())
  end;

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
