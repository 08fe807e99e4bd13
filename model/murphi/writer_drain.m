const
  PAGES: 3;
  SLOTS: 2;
  ROW_WINDOW: 2;
  FRAME_ROWS: 3;
  QUEUE: 1;
  ORDER: 2;
  RESERVED: 1;
  HOLD: 3;
  EARLY: 3;
  ARRIVALS: 4;
  TOP_WAITS: false;
  WATERMARKS: true;
  NEXT_FRAMES: true;
  CHECK_LIVENESS: true;

type
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES;
  slot_t: 0..SLOTS-1;
  window_t: 0..ROW_WINDOW-1;
  row_t: 0..FRAME_ROWS-1;
  base_t: 0..FRAME_ROWS;
  reach_t: 0..FRAME_ROWS+ROW_WINDOW;
  -- the low bit of the frame tag, which tells a frame's rows from the next frame's
  tag_t: 0..1;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  order_t: 0..ORDER-1;
  order_count_t: 0..ORDER;
  hold_t: 0..HOLD-1;
  hold_count_t: 0..HOLD;
  early_t: 0..EARLY;
  arrival_t: 0..ARRIVALS-1;
  buffer_t: 0..1;
  input_t: enum { NOTHING, EVENT, NEXT_FRAME, WATERMARK, END_OF_FRAME };
  state_t: enum { FREE, FILLING, READY, READING };
  top_t: enum { IDLE, ACK, SKIP };

  -- a row table entry; row and frame name its records for the checks
  entry_t: record
    has_page: boolean;
    head: page_t;
    tail: page_t;
    fill: slot_t;
    filed: arrival_t;
    row: row_t;
    frame: tag_t;
  end;

  -- a queue entry: a row with records, a run of empty rows by its last row,
  -- or a tail, whose rows the tail table holds
  closed_t: record
    tail: boolean;
    frame: tag_t;
    row: row_t;
    list: entry_t;
  end;

  report_t: record
    empty: boolean;
    frame: tag_t;
    row: row_t;
  end;

  fetch_t: record
    valid: boolean;
    buffer: buffer_t;
    last: boolean;
    early: boolean;
    arrival: arrival_t;
  end;

  hold_entry_t: record
    early: boolean;
    buffer: buffer_t;
    last: boolean;
    arrival: arrival_t;
  end;

  stage_t: record
    valid: boolean;
    buffer: buffer_t;
  end;

  row_buffer_t: record
    state: state_t;
    row: row_t;
    arrival: arrival_t;
  end;

  decision_t: record
    drop_late: boolean;
    finish_marker: boolean;
    advance_frame: boolean;
    set_bound: boolean;
    watermark_close: boolean;
    frame_close: boolean;
    want_close: boolean;
    want_file: boolean;
    flush: boolean;
    refile: boolean;
    join: boolean;
    close: boolean;
    frame_closed: boolean;
    here: boolean;
    limit: base_t;
    run_end: base_t;
    live: boolean;
    need_page: boolean;
    file: boolean;
    stall: boolean;
    early_close: boolean;
    consume: boolean;
  end;

var
  -- input stage
  holding: boolean;
  held_kind: input_t;
  held_row: base_t;

  -- window and row table
  frame: tag_t;
  base: base_t;
  bound: base_t;
  last_run: boolean;
  entry: array [window_t] of entry_t;

  -- tail table, read from tail_row one run at a time
  tail_busy: boolean;
  tail_entry: array [window_t] of entry_t;
  tail_frame: tag_t;
  tail_row: base_t;
  tail_limit: reach_t;
  tail_end: base_t;

  -- page store
  free: array [page_t] of boolean;
  next: array [page_t] of page_t;
  bucket: array [page_t] of array [slot_t] of arrival_t;
  write_valid: boolean;
  write_page: page_t;
  write_slot: slot_t;
  write_arrival: arrival_t;

  queue: array [queue_t] of closed_t;
  queue_count: queue_count_t;

  stall_q: boolean;
  waiting_q: boolean;

  -- row in hand
  started: boolean;
  closed: boolean;
  claimed: boolean;
  fill_sel: buffer_t;
  early_count: early_t;
  page: page_t;
  slot: slot_t;
  tail: page_t;
  last_slot: slot_t;
  hand_row: row_t;
  hand_filed: arrival_t;
  hand_read: arrival_t;

  -- fetch, hold and scatter
  fetch_1: fetch_t;
  fetch_2: fetch_t;
  hold: array [hold_t] of hold_entry_t;
  hold_count: hold_count_t;
  s0: fetch_t;
  s1: stage_t;
  s2: stage_t;

  -- row buffers, report order, report and readout
  buffer: array [buffer_t] of row_buffer_t;
  order: array [order_t] of report_t;
  order_count: order_count_t;
  row_valid: boolean;
  report_empty: boolean;
  report_sel: buffer_t;
  ack_q: boolean;
  skip_q: boolean;
  acked_sel: buffer_t;
  read_sel: buffer_t;
  next_frame: tag_t;
  next_report: row_t;

-- pages

function free_pages(): page_count_t;
var
  n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if free[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The free list gives its lowest page. Pages are a scalarset here, so the
-- first free page in the checker's order stands for any of them.
function first_free(): page_t;
begin
  for p: page_t do
    if free[p] then
      return p;
    end;
  end;
  error "page taken from an empty free list";
end;

function list_pages(first: page_t; last: page_t): page_count_t;
var
  p: page_t;
  n: page_count_t;
begin
  p := first;
  n := 1;
  for i: page_t do
    if p = last | isundefined(next[p]) then
      return n;
    end;
    p := next[p];
    n := n + 1;
  end;
  return n;
end;

-- window rows

function row_slot(row: reach_t): window_t;
begin
  return row % ROW_WINDOW;
end;

function slot_row(k: window_t): reach_t;
begin
  return base + (k - base % ROW_WINDOW + ROW_WINDOW) % ROW_WINDOW;
end;

function tail_slot_row(k: window_t): reach_t;
begin
  return tail_row + (k - tail_row % ROW_WINDOW + ROW_WINDOW) % ROW_WINDOW;
end;

-- Rows of the tail from tail_limit up share their entries with rows below
-- them, so only an entry below both limits is still to be read.
function tail_live(k: window_t): boolean;
begin
  return tail_busy & tail_slot_row(k) < tail_end & tail_slot_row(k) < tail_limit;
end;

function next_row(row: row_t): row_t;
begin
  return (row + 1) % FRAME_ROWS;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.has_page := false;
  e.filed := 0;
end;

-- runs: the row at the start if it holds records, or else the empty rows up
-- to the next row with records or the limit

function run_end(limit: base_t): base_t;
begin
  if entry[row_slot(base)].has_page then
    return base + 1;
  end;
  for r: row_t do
    if r > base & r < limit & r < base + ROW_WINDOW & entry[row_slot(r)].has_page then
      return r;
    end;
  end;
  return limit;
end;

function tail_here(): boolean;
begin
  return tail_row < tail_limit & tail_entry[row_slot(tail_row)].has_page;
end;

function tail_run_end(): base_t;
begin
  if tail_here() then
    return tail_row + 1;
  end;
  for r: row_t do
    if r > tail_row & r < tail_end & r < tail_limit & tail_entry[row_slot(r)].has_page then
      return r;
    end;
  end;
  return tail_end;
end;

-- the queue's front as the drain sees it: a tail entry shows its next run
function front_entry(): closed_t;
var
  f: closed_t;
begin
  if !queue[0].tail then
    return queue[0];
  end;
  undefine f;
  f.tail := true;
  f.frame := tail_frame;
  if tail_here() then
    f.row := tail_row;
    f.list := tail_entry[row_slot(tail_row)];
  else
    f.row := tail_run_end() - 1;
    clear_entry(f.list);
  end;
  return f;
end;

-- the writer's decision on the held input

function decide(): decision_t;
var
  d: decision_t;
  rows_left: boolean;
  closing: boolean;
  at_end: boolean;
  passed: boolean;
  room: boolean;
  k: window_t;
  oldest: boolean;
  available: boolean;
begin
  undefine d;
  d.drop_late := false;
  d.finish_marker := false;
  d.advance_frame := false;
  d.set_bound := false;
  d.watermark_close := false;
  d.frame_close := false;
  d.want_close := false;
  d.want_file := false;
  d.refile := false;
  d.join := false;
  d.frame_closed := false;
  d.here := false;
  d.live := false;
  d.need_page := false;
  d.file := false;
  d.stall := false;
  rows_left := base < FRAME_ROWS;
  closing := rows_left & base < bound;
  at_end := false;

  if holding then
    switch held_kind
    case END_OF_FRAME:
      if rows_left then
        d.frame_close := true;
      else
        d.finish_marker := true;
        d.advance_frame := true;
      end;
    case WATERMARK:
      d.finish_marker := true;
      d.set_bound := bound < held_row;
      d.watermark_close := rows_left & base < held_row;
    case NEXT_FRAME:
      if rows_left then
        d.frame_close := true;
      else
        d.advance_frame := true;
      end;
    else
      if held_row < base | held_row < bound then
        d.drop_late := true;
      elsif held_row >= base + ROW_WINDOW then
        d.want_close := true;
        at_end := held_row = base + ROW_WINDOW;
      else
        d.want_file := true;
      end;
    end;
  end;

  -- a record far above the window moves the rows below its window to the
  -- tail table when they hold records
  passed := false;
  if d.want_close & !at_end then
    for r: row_t do
      if r >= base & r + ROW_WINDOW <= held_row & r < base + ROW_WINDOW
         & entry[row_slot(r)].has_page then
        passed := true;
      end;
    end;
  end;
  d.flush := (d.frame_close | passed) & !tail_busy & queue_count < QUEUE;

  -- the run at base, up to the close's limit or the bound
  if rows_left then
    if d.want_close then
      d.limit := held_row - ROW_WINDOW + 1;
    elsif d.watermark_close then
      d.limit := held_row;
    elsif d.frame_close then
      d.limit := FRAME_ROWS;
    else
      d.limit := base + 1;
    end;
    if !d.flush & closing & bound > d.limit then
      d.limit := bound;
    end;
    d.here := entry[row_slot(base)].has_page;
    d.run_end := run_end(d.limit);
    d.join := !d.here & last_run & queue_count >= 2;
  end;
  room := queue_count < QUEUE | d.join;

  -- A record one row above the window is filed into the entry of the row
  -- at base in the cycle that closes that row, and starts the entry afresh.
  d.refile := at_end & room;

  -- pages for the held record; one page is kept for the oldest open row
  if d.want_file | d.refile then
    k := row_slot(held_row);
    d.live := entry[k].has_page & !d.refile;
    d.need_page := !d.live | entry[k].fill = SLOTS - 1;
    oldest := !tail_busy & !d.want_close & k = row_slot(base);
    if oldest then
      available := free_pages() >= 1;
    else
      available := free_pages() >= 1 + RESERVED;
    end;
    d.file := !d.need_page | available;
    d.stall := d.need_page & !available;
  end;

  d.early_close := !tail_busy & d.stall & !d.want_close & queue_count = 0 & !closing
                 & stall_q & waiting_q;
  d.close := ((d.want_close | d.watermark_close | d.frame_close | closing) & !d.flush & room)
           | d.early_close;
  d.frame_closed := d.frame_close & d.close & d.run_end = FRAME_ROWS;
  d.consume := d.drop_late | d.finish_marker | d.file
             | (d.frame_close & held_kind = END_OF_FRAME & (d.flush | d.frame_closed));
  return d;
end;

-- the writer takes a new input when the held one is done by the end of the cycle
function input_ready(): boolean;
var
  d: decision_t;
begin
  if !holding then
    return true;
  end;
  d := decide();
  return d.consume;
end;

-- each page is on the free list or in exactly one row's list
procedure own(var owned: array [page_t] of 0..PAGES+1; first: page_t; last: page_t);
var
  p: page_t;
  done: boolean;
begin
  p := first;
  done := false;
  for i: page_t do
    if !done then
      if owned[p] <= PAGES then
        owned[p] := owned[p] + 1;
      end;
      if p = last then
        done := true;
      elsif isundefined(next[p]) then
        done := true;
        owned[last] := PAGES + 1;
      else
        p := next[p];
      end;
    end;
  end;
  if !done then
    owned[last] := PAGES + 1;
  end;
end;

-- The drain reads an open row from its own page pointer, and the head of the
-- entry that holds the row is then stale. That entry is the row table's at
-- base until the row closes, and then the queue's front.
function single_owners(): boolean;
var
  owned: array [page_t] of 0..PAGES+1;
  open_row: boolean;
  front_tail: boolean;
begin
  for p: page_t do
    if free[p] then
      owned[p] := 1;
    else
      owned[p] := 0;
    end;
  end;
  open_row := started & !closed;
  front_tail := queue_count > 0 & queue[0].tail;
  for k: window_t do
    if entry[k].has_page then
      if open_row & queue_count = 0 & k = row_slot(base) then
        own(owned, page, entry[k].tail);
      else
        own(owned, entry[k].head, entry[k].tail);
      end;
    end;
    if tail_live(k) & tail_entry[k].has_page then
      if open_row & front_tail & tail_slot_row(k) = tail_row then
        own(owned, page, tail_entry[k].tail);
      else
        own(owned, tail_entry[k].head, tail_entry[k].tail);
      end;
    end;
  end;
  for q: queue_t do
    if q < queue_count & !queue[q].tail & queue[q].list.has_page then
      if open_row & q = 0 then
        own(owned, page, queue[q].list.tail);
      else
        own(owned, queue[q].list.head, queue[q].list.tail);
      end;
    end;
  end;
  if started & closed then
    own(owned, page, tail);
  end;
  return forall p: page_t do owned[p] = 1 end;
end;

-- A row table entry with pages holds the records of the row that the window
-- gives its slot, in the current frame. A tail table entry still to be read
-- holds its own row of the tail's frame.
function in_window(k: window_t): boolean;
begin
  if tail_live(k) & tail_entry[k].has_page then
    if tail_entry[k].frame != tail_frame | tail_entry[k].row != tail_slot_row(k) then
      return false;
    end;
  end;
  if !entry[k].has_page then
    return true;
  end;
  return entry[k].frame = frame & entry[k].row = slot_row(k);
end;

function younger_pages(): page_count_t;
var
  n: page_count_t;
begin
  n := 0;
  for k: window_t do
    if entry[k].has_page & slot_row(k) != base then
      n := n + list_pages(entry[k].head, entry[k].tail);
    end;
  end;
  return n;
end;

function in_flight(b: buffer_t): boolean;
begin
  return (s0.valid & s0.buffer = b) | (s1.valid & s1.buffer = b)
       | (s2.valid & s2.buffer = b);
end;

startstate "reset"
begin
  holding := false;
  undefine held_kind;
  undefine held_row;
  frame := 0;
  base := 0;
  bound := 0;
  last_run := false;
  for k: window_t do
    clear_entry(entry[k]);
  end;
  tail_busy := false;
  undefine tail_entry;
  undefine tail_frame;
  undefine tail_row;
  undefine tail_limit;
  undefine tail_end;
  for p: page_t do
    free[p] := true;
    undefine next[p];
    undefine bucket[p];
  end;
  write_valid := false;
  undefine write_page;
  undefine write_slot;
  undefine write_arrival;
  undefine queue;
  queue_count := 0;
  stall_q := false;
  waiting_q := false;

  started := false;
  closed := false;
  claimed := false;
  fill_sel := 0;
  early_count := 0;
  undefine page;
  undefine slot;
  undefine tail;
  undefine last_slot;
  undefine hand_row;
  undefine hand_filed;
  undefine hand_read;

  undefine fetch_1;
  fetch_1.valid := false;
  undefine fetch_2;
  fetch_2.valid := false;
  undefine hold;
  hold_count := 0;
  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;

  for b: buffer_t do
    undefine buffer[b];
    buffer[b].state := FREE;
  end;
  undefine order;
  order_count := 0;
  row_valid := false;
  undefine report_empty;
  report_sel := 0;
  ack_q := false;
  undefine skip_q;
  undefine acked_sel;
  read_sel := 0;
  next_frame := 0;
  next_report := 0;
end;

ruleset kind: input_t; row: base_t; top: top_t; read: boolean do
  rule "cycle"
    (top = IDLE | row_valid)
    & (!read | buffer[read_sel].state = READING)
    & (TOP_WAITS | ((top = ACK) = row_valid & read = (buffer[read_sel].state = READING)))
    & (kind = EVENT | kind = NEXT_FRAME | kind = WATERMARK | row = 0)
    & ((kind != EVENT & kind != NEXT_FRAME) | row < FRAME_ROWS)
    & (kind != WATERMARK | (WATERMARKS & row > 0))
    & (kind != NEXT_FRAME | NEXT_FRAMES)
    & (kind = NOTHING | input_ready())
  ==>
  var
    d: decision_t;
    base_slot: window_t;
    held_slot: window_t;
    held_entry: entry_t;
    open_entry: entry_t;
    new_page: page_t;
    link: page_t;
    pushed: closed_t;
    closing: boolean;
    pending_full: boolean;
    queue_valid: boolean;
    front: closed_t;
    front_last: boolean;
    order_room: boolean;
    on_tail: boolean;
    page_end: boolean;
    readable: boolean;
    early_allowed: boolean;
    claim: boolean;
    issue: boolean;
    early_issue: boolean;
    row_end: boolean;
    take_queue: boolean;
    take_open: boolean;
    take_close: boolean;
    take_next: boolean;
    take_empty: boolean;
    load_hand: boolean;
    queue_pop: boolean;
    waiting: boolean;
    read_arrival: arrival_t;
    freeing: array [buffer_t] of boolean;
    available: array [buffer_t] of boolean;
    ack_pending: array [buffer_t] of boolean;
    last_counted: array [buffer_t] of boolean;
    complete: array [buffer_t] of boolean;
    read_last: boolean;
    report_load: boolean;
    shown: report_t;
    ack_reads: boolean;
    still_reading: boolean;
    other_reading: boolean;
    from_hold: boolean;
    arriving: hold_entry_t;
    hold_front: hold_entry_t;
    advance: boolean;
    hold_pop: boolean;
    hold_push: boolean;
    new_hold: array [hold_t] of hold_entry_t;
    new_count: hold_count_t;
    sel: buffer_t;
    old_read_sel: buffer_t;
    staying: boolean;
  begin
    d := decide();
    base_slot := row_slot(base);
    closing := base < FRAME_ROWS & base < bound;
    if base < FRAME_ROWS then
      open_entry := entry[base_slot];
    else
      clear_entry(open_entry);
    end;
    if d.file then
      held_slot := row_slot(held_row);
      held_entry := entry[held_slot];
      if d.need_page then
        new_page := first_free();
      end;
    end;
    pending_full := closing & queue_count = QUEUE & d.stall;

    -- each cover applies at the size that can reach it
    cover "stall" d.stall;
    cover "early close" d.early_close | ROW_WINDOW = 1;
    cover "pending closes, full queue and a stalled record"
      pending_full | ROW_WINDOW = 1 | !WATERMARKS;
    cover "hold full" hold_count = HOLD | !TOP_WAITS;

    -- run cases
    cover "run of several empty rows closed"
      (d.close & !d.here & d.run_end > base + 1) | FRAME_ROWS = 1 | (QUEUE = 1 & !WATERMARKS);
    cover "empty run joins the queue's last entry" (d.close & d.join) | QUEUE < 2;
    cover "frame's rows move to the tail table" d.flush & d.frame_close;
    cover "frame's tail longer than the window"
      (d.flush & d.frame_close & base + ROW_WINDOW < FRAME_ROWS) | FRAME_ROWS <= ROW_WINDOW;
    cover "record far above the window moves rows to the tail table"
      (d.flush & d.want_close) | FRAME_ROWS <= ROW_WINDOW + 1;
    staying := false;
    if d.flush & d.want_close then
      for k: window_t do
        if entry[k].has_page & slot_row(k) >= d.limit then
          staying := true;
        end;
      end;
    end;
    cover "rows with records stay in the window above a tail"
      staying | ROW_WINDOW < 3 | FRAME_ROWS < ROW_WINDOW + 2;
    cover "frame end closes a run while the tail table is in use"
      (d.frame_close & d.close & tail_busy) | QUEUE < 2;
    cover "frame advances at a run while the tail table is in use"
      (d.frame_closed & tail_busy) | QUEUE < 2;
    cover "record far above the window closes a run while the tail table is in use"
      (d.want_close & !d.refile & d.close & tail_busy) | QUEUE < 2 | FRAME_ROWS <= ROW_WINDOW + 1;
    cover "record filed while the tail table is in use" d.file & tail_busy;
    cover "watermark taken while the tail table is in use"
      (holding & held_kind = WATERMARK & tail_busy) | !WATERMARKS;

    -- refile cases
    cover "refile" (d.refile & d.file) | FRAME_ROWS <= ROW_WINDOW;
    cover "refile of a row with pages"
      (d.refile & d.file & open_entry.has_page) | FRAME_ROWS <= ROW_WINDOW;
    cover "refile of the open row in hand"
      (d.refile & d.file & started & !closed) | FRAME_ROWS <= ROW_WINDOW;
    cover "refile without a page closes only" (d.refile & !d.file) | FRAME_ROWS <= ROW_WINDOW;

    -- row buffers as the top leaves them
    for b: buffer_t do
      ack_pending[b] := ack_q & acked_sel = b;
    end;
    read_last := read;
    for b: buffer_t do
      freeing[b] := (read_last & read_sel = b) | (ack_pending[b] & skip_q);
      available[b] := buffer[b].state = FREE | freeing[b];
      last_counted[b] := s0.valid & s0.last & s0.buffer = b;
      complete[b] := (buffer[b].state = READY & !ack_pending[b])
                   | (buffer[b].state = FILLING & last_counted[b]);
    end;

    -- drain: row in hand and issue
    queue_valid := queue_count > 0;
    front_last := false;
    if queue_valid then
      front := front_entry();
      front_last := !front.tail | tail_run_end() = tail_end;
    else
      undefine front;
    end;
    order_room := order_count < ORDER;
    page_end := false;
    on_tail := false;
    claim := false;
    issue := false;
    early_issue := false;
    row_end := false;
    if started then
      on_tail := closed & page = tail;
      if on_tail then
        page_end := slot = last_slot;
      else
        page_end := slot = SLOTS - 1;
      end;
      readable := closed | (!queue_valid & page != open_entry.tail);
      early_allowed := early_count != EARLY & !(on_tail & page_end);
      claim := !claimed & available[fill_sel];
      issue := readable & (claimed | claim | early_allowed);
      early_issue := issue & !claimed & !claim;
      row_end := issue & page_end & on_tail;
    end;
    take_queue := !started & queue_valid & front.list.has_page & order_room;
    take_open := !started & !queue_valid & open_entry.has_page;
    take_close := started & !closed & queue_valid & order_room;
    take_next := row_end & queue_valid & front.list.has_page & order_room;
    take_empty := queue_valid & !front.list.has_page & (!started | closed) & order_room;
    load_hand := take_queue | take_close | take_next;
    queue_pop := load_hand | take_empty;
    if started then
      waiting := !queue_valid & !closed & page = open_entry.tail;
    else
      waiting := !queue_valid & (!open_entry.has_page | open_entry.head = open_entry.tail);
    end;

    cover "empty run leaves the queue while a row is issued" (take_empty & started) | ORDER = 1;
    cover "open row in hand moves to the tail table" d.flush & started & !closed;
    cover "tail read in several runs"
      (queue_pop & queue_valid & front.tail & !front_last) | FRAME_ROWS = 1;
    cover "tail run of empty rows" take_empty & front.tail;
    cover "tail run of several empty rows" (take_empty & front.tail & front.row > tail_row) | FRAME_ROWS = 1;
    cover "report order full" order_count = ORDER;

    -- bucket read
    if issue then
      assert !(write_valid & write_page = page) "page written and read in one cycle";
      read_arrival := bucket[page][slot];
      assert read_arrival = hand_read "record read out of order";
      if row_end then
        assert (hand_read + 1) % ARRIVALS = hand_filed "record lost in its row";
      end;
    end;
    if take_empty then
      assert front.list.filed = 0 "record lost in its row";
    end;
    if queue_pop & front.list.has_page then
      assert front.list.row = front.row "queue entry holds another row's records";
    end;

    -- hold ahead of s0
    from_hold := hold_count != 0;
    undefine arriving;
    if fetch_2.valid then
      arriving.early := fetch_2.early & !claim;
      arriving.buffer := fetch_2.buffer;
      arriving.last := fetch_2.last;
      arriving.arrival := fetch_2.arrival;
    end;
    if from_hold then
      hold_front := hold[0];
    else
      hold_front := arriving;
    end;
    advance := (from_hold | fetch_2.valid) & !(hold_front.early & !claim);
    hold_pop := advance & from_hold;
    hold_push := fetch_2.valid & (from_hold | !advance);
    new_hold := hold;
    new_count := hold_count;
    if hold_pop then
      for h: hold_t do
        if h < HOLD - 1 then
          new_hold[h] := hold[h + 1];
        end;
      end;
      undefine new_hold[HOLD - 1];
      new_count := new_count - 1;
    end;
    if hold_push then
      assert new_count < HOLD "hold overrun";
      new_hold[new_count] := arriving;
      new_count := new_count + 1;
    end;
    if claim then
      for h: hold_t do
        if h < new_count then
          new_hold[h].early := false;
        end;
      end;
    end;

    -- readout
    if read then
      assert !in_flight(read_sel) "buffer read before its write-back";
    end;
    report_load := (!row_valid | top != IDLE) & order_count > 0
                 & (order[0].empty | complete[report_sel]);
    ack_reads := ack_q & !skip_q;
    still_reading := buffer[read_sel].state = READING & !read_last;
    other_reading := buffer[1 - read_sel].state = READING;

    -- records in s0 belong to a claimed buffer, one each in arrival order
    if s0.valid then
      assert buffer[s0.buffer].state = FILLING "early record in s0 before its buffer's claim";
      assert s0.arrival = buffer[s0.buffer].arrival "record lost or duplicated before s0";
    end;

    -- checks on the writer's closes
    if d.early_close then
      assert !(exists q: queue_t do q < queue_count & (queue[q].tail | queue[q].list.has_page) end)
             & !(started & closed)
        "early close while a closed row holds pages";
      assert !(started & readable)
             & (started | !open_entry.has_page | open_entry.head = open_entry.tail)
        "early close while the drain has a page to read";
      assert younger_pages() + 2 >= PAGES "early close inside the envelope";
    end;
    if d.close & d.file & !d.refile then
      assert held_row >= d.run_end "close passes a record's row that is then filed";
    end;
    if d.file & d.need_page & (tail_busy | held_row != base) then
      assert free_pages() >= 1 + RESERVED "younger row takes the reserved page";
    end;

    -- An early close can still drop a held record of the oldest row, once
    -- that row has filled the pages it took, the reserved one included,
    -- because the drain reads an open row's tail page only after its close.
    if d.close & holding & !d.refile & held_kind = EVENT & !d.drop_late then
      if held_row >= base & held_row < d.run_end then
        assert d.early_close & open_entry.has_page "record of the oldest open row lost";
      end;
    end;

    -- top: acknowledge
    sel := report_sel;
    old_read_sel := read_sel;
    if ack_reads & !still_reading then
      read_sel := acked_sel;
    elsif read_last & other_reading then
      read_sel := 1 - read_sel;
    end;
    if top != IDLE & !report_empty then
      ack_q := true;
      skip_q := top = SKIP;
      acked_sel := 1 - sel;
    else
      ack_q := false;
      undefine skip_q;
      undefine acked_sel;
    end;

    -- report register, loaded from the report order
    if report_load then
      shown := order[0];
      assert shown.frame = next_frame
             & (shown.row = next_report | (shown.empty & shown.row > next_report))
        "row reported out of order";
      if !shown.empty then
        assert buffer[sel].row = shown.row "row reported out of order";
        report_sel := 1 - sel;
      end;
      if shown.row = FRAME_ROWS - 1 then
        next_frame := 1 - next_frame;
      end;
      next_report := next_row(shown.row);
      row_valid := true;
      report_empty := shown.empty;
      for o: order_t do
        if o < ORDER - 1 then
          order[o] := order[o + 1];
        end;
      end;
      undefine order[ORDER - 1];
      order_count := order_count - 1;
    elsif top != IDLE then
      row_valid := false;
      undefine report_empty;
    end;

    -- rows enter the report order as they leave the queue
    if queue_pop then
      assert order_count < ORDER "report order overrun";
      order[order_count].empty := take_empty;
      order[order_count].frame := front.frame;
      order[order_count].row := front.row;
      order_count := order_count + 1;
    end;

    -- buffer life cycle
    for b: buffer_t do
      alias f: buffer[b] do
        if claim & fill_sel = b then
          f.state := FILLING;
          f.arrival := 0;
          undefine f.row;
        else
          switch f.state
          case FILLING:
            if s0.valid & s0.buffer = b then
              f.arrival := (f.arrival + 1) % ARRIVALS;
            end;
            if last_counted[b] then
              f.state := READY;
              undefine f.arrival;
            end;
          case READY:
            if ack_pending[b] then
              if freeing[b] then
                f.state := FREE;
              else
                f.state := READING;
              end;
            end;
          case READING:
            if read_last & old_read_sel = b then
              f.state := FREE;
            end;
          end;
        end;
        if row_end & fill_sel = b then
          f.row := hand_row;
        end;
        if f.state = FREE then
          undefine f;
          f.state := FREE;
        end;
      end;
    end;

    -- scatter stages
    s2.valid := s1.valid;
    if s2.valid then
      s2.buffer := s1.buffer;
    else
      undefine s2.buffer;
    end;
    s1.valid := s0.valid;
    if s1.valid then
      s1.buffer := s0.buffer;
    else
      undefine s1.buffer;
    end;
    undefine s0;
    s0.valid := advance;
    if advance then
      s0.buffer := hold_front.buffer;
      s0.last := hold_front.last;
      s0.arrival := hold_front.arrival;
    end;
    hold := new_hold;
    hold_count := new_count;

    -- fetch pipeline
    fetch_2 := fetch_1;
    if fetch_2.valid then
      fetch_2.early := fetch_1.early & !claim;
    end;
    undefine fetch_1;
    fetch_1.valid := issue;
    if issue then
      fetch_1.buffer := fill_sel;
      fetch_1.last := row_end;
      fetch_1.early := early_issue;
      fetch_1.arrival := read_arrival;
    end;

    -- row in hand
    if row_end then
      claimed := false;
      fill_sel := 1 - fill_sel;
    elsif claim then
      claimed := true;
    end;
    if claim then
      early_count := 0;
    elsif early_issue then
      early_count := early_count + 1;
    end;
    if issue then
      if page_end then
        free[page] := true;
        undefine bucket[page];
        if !on_tail then
          link := next[page];
        end;
        undefine next[page];
        if !on_tail then
          page := link;
        end;
        slot := 0;
      else
        slot := slot + 1;
      end;
      hand_read := (hand_read + 1) % ARRIVALS;
    end;
    if take_open then
      started := true;
      closed := false;
      page := open_entry.head;
      slot := 0;
      hand_row := base;
      hand_read := 0;
    end;
    if take_close then
      assert front.row = hand_row & front.list.has_page "row reported out of order";
    end;
    if load_hand then
      started := true;
      closed := true;
      tail := front.list.tail;
      last_slot := front.list.fill;
      hand_row := front.row;
      hand_filed := front.list.filed;
    end;
    if take_queue | take_next then
      page := front.list.head;
      slot := 0;
      hand_read := 0;
    end;
    if row_end & !take_next then
      started := false;
      closed := false;
      undefine page;
      undefine slot;
      undefine tail;
      undefine last_slot;
      undefine hand_row;
      undefine hand_filed;
      undefine hand_read;
    end;

    -- The cycle of a tail copies the rows that it moves into the tail table
    -- and queues one entry for them. Other closes queue their run, or join
    -- an empty run to the queue's last entry.
    if d.flush then
      tail_busy := true;
      tail_frame := frame;
      tail_row := base;
      tail_limit := base + ROW_WINDOW;
      tail_end := d.limit;
      for k: window_t do
        if slot_row(k) < d.limit then
          tail_entry[k] := entry[k];
          clear_entry(entry[k]);
        else
          clear_entry(tail_entry[k]);
        end;
      end;
      undefine pushed;
      pushed.tail := true;
      queue[queue_count] := pushed;
      queue_count := queue_count + 1;
    elsif d.close then
      undefine pushed;
      pushed.tail := false;
      pushed.frame := frame;
      if d.here then
        pushed.row := base;
        pushed.list := open_entry;
      else
        pushed.row := d.run_end - 1;
        clear_entry(pushed.list);
      end;
      if d.join then
        queue[queue_count - 1] := pushed;
      else
        queue[queue_count] := pushed;
        queue_count := queue_count + 1;
      end;
      clear_entry(entry[base_slot]);
    end;

    -- closed row queue; a tail entry leaves with its last run
    -- A read row's copy stays while the tail row a window above it is still
    -- to come, so that a read of that row through the copy would be seen.
    if queue_pop & !front_last then
      if tail_here() & tail_row + ROW_WINDOW >= tail_end then
        clear_entry(tail_entry[row_slot(tail_row)]);
        tail_row := tail_row + 1;
      else
        tail_row := tail_run_end();
      end;
    elsif queue_pop then
      if front.tail then
        assert !exists k: window_t do tail_live(k) & tail_entry[k].has_page
                                      & tail_slot_row(k) != tail_row end
          "tail ends with a row left to read";
        tail_busy := false;
        undefine tail_entry;
        undefine tail_frame;
        undefine tail_row;
        undefine tail_limit;
        undefine tail_end;
      end;
      for q: queue_t do
        if q < QUEUE - 1 then
          queue[q] := queue[q + 1];
        end;
      end;
      undefine queue[QUEUE - 1];
      queue_count := queue_count - 1;
    end;

    -- bucket write, one cycle after filing
    if write_valid then
      bucket[write_page][write_slot] := write_arrival;
    end;
    write_valid := d.file;
    if d.file then
      if d.refile then
        clear_entry(held_entry);
      end;
      if d.need_page then
        free[new_page] := false;
        undefine bucket[new_page];
        if d.live then
          next[held_entry.tail] := new_page;
        else
          held_entry.head := new_page;
        end;
        held_entry.has_page := true;
        held_entry.tail := new_page;
        held_entry.fill := 0;
      else
        held_entry.fill := held_entry.fill + 1;
      end;
      write_page := held_entry.tail;
      write_slot := held_entry.fill;
      write_arrival := held_entry.filed;
      held_entry.filed := (held_entry.filed + 1) % ARRIVALS;
      held_entry.row := held_row;
      held_entry.frame := frame;
      entry[held_slot] := held_entry;
    else
      undefine write_page;
      undefine write_slot;
      undefine write_arrival;
    end;

    -- window and frame; a tail entry is never joined
    if d.flush then
      last_run := false;
      if d.want_close then
        base := d.limit;
      end;
    elsif d.close then
      base := d.run_end;
      last_run := !d.here;
    end;
    if d.set_bound then
      bound := held_row;
    end;
    if d.advance_frame | (d.flush & d.frame_close) | d.frame_closed then
      frame := 1 - frame;
      base := 0;
      bound := 0;
      last_run := false;
    end;

    -- A bound at or below base closes nothing and makes no record late that
    -- base does not, so it is cleared to keep the state count down.
    if bound <= base then
      bound := 0;
    end;

    stall_q := d.stall;
    waiting_q := waiting;
    -- the early close is off while the tail table is in use
    if tail_busy then
      undefine stall_q;
      undefine waiting_q;
    end;

    -- The head of the open row that the drain has started is stale and
    -- never read again, and read_sel matters only while a buffer is read,
    -- so both are cleared to keep the state count down.
    if started & !closed then
      if queue_count = 0 then
        undefine entry[row_slot(base)].head;
      elsif queue[0].tail then
        undefine tail_entry[row_slot(tail_row)].head;
      else
        undefine queue[0].list.head;
      end;
    end;
    if !exists b: buffer_t do buffer[b].state = READING end then
      read_sel := 0;
    end;

    -- input from the fifo
    if d.consume then
      holding := false;
      undefine held_kind;
      undefine held_row;
    elsif holding & held_kind = NEXT_FRAME
          & (d.advance_frame | (d.flush & d.frame_close) | d.frame_closed) then
      held_kind := EVENT;
    end;
    if kind != NOTHING then
      holding := true;
      held_kind := kind;
      if kind != END_OF_FRAME then
        held_row := row;
      end;
    end;
  end;
end;

invariant "row table entry outside the window"
  forall k: window_t do
    in_window(k)
  end;

invariant "every page has exactly one owner"
  single_owners();

function tail_entries(): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  for q: queue_t do
    if q < queue_count & queue[q].tail then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "tail table held by one queue entry"
  tail_entries() = (tail_busy ? 1 : 0);

-- the held input is done by the end of the cycle, which leaves the writer
-- empty when nothing follows it; this holds in more states than !holding
-- and keeps the liveness proof short
liveness "the held record is taken"
  !CHECK_LIVENESS | input_ready();

liveness "pending closes are done"
  !CHECK_LIVENESS | ((base = FRAME_ROWS | bound = 0) & !tail_busy);
