const
  PAGES: 3;
  SLOTS: 2;
  ROW_WINDOW: 2;
  FRAME_ROWS: 3;
  QUEUE: 1;
  RESERVED: 1;
  HOLD: 3;
  EARLY: 3;
  ARRIVALS: 4;
  TOP_WAITS: false;
  WATERMARKS: true;
  CHECK_LIVENESS: true;

type
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES;
  slot_t: 0..SLOTS-1;
  window_t: 0..ROW_WINDOW-1;
  row_t: 0..FRAME_ROWS-1;
  base_t: 0..FRAME_ROWS;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  hold_t: 0..HOLD-1;
  hold_count_t: 0..HOLD;
  early_t: 0..EARLY;
  arrival_t: 0..ARRIVALS-1;
  buffer_t: 0..1;
  input_t: enum { NOTHING, EVENT, NEXT_FRAME, WATERMARK, END_OF_FRAME };
  state_t: enum { FREE, FILLING, READY, READING };
  top_t: enum { IDLE, ACK, SKIP };

  -- a row table entry, and a closed row in the queue
  entry_t: record
    has_page: boolean;
    head: page_t;
    tail: page_t;
    fill: slot_t;
    filed: arrival_t;
    row: row_t;
    newer: boolean;
  end;

  closed_t: record
    row: row_t;
    list: entry_t;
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
    words: boolean;
    row: row_t;
    arrival: arrival_t;
  end;

var
  -- input stage
  holding: boolean;
  held_kind: input_t;
  held_row: base_t;

  -- window, and the frame's tail
  base: base_t;
  bound: base_t;
  in_tail: boolean;
  next_bound: base_t;
  entry: array [window_t] of entry_t;
  tail_entry: array [window_t] of entry_t;
  tail_end_row: 0..FRAME_ROWS+ROW_WINDOW;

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

  -- row buffers, report and readout
  buffer: array [buffer_t] of row_buffer_t;
  row_valid: boolean;
  report_sel: buffer_t;
  ack_q: boolean;
  skip_q: boolean;
  acked_sel: buffer_t;
  read_sel: buffer_t;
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

function row_slot(row: base_t): window_t;
begin
  return row % ROW_WINDOW;
end;

function slot_row(k: window_t): 0..FRAME_ROWS+ROW_WINDOW;
begin
  return base + (k - base % ROW_WINDOW + ROW_WINDOW) % ROW_WINDOW;
end;

-- the tail table's entries below tail_end_row still hold their rows
function tail_copied(k: window_t): boolean;
begin
  return slot_row(k) < tail_end_row;
end;

function next_row(row: row_t): row_t;
begin
  return (row + 1) % FRAME_ROWS;
end;

-- the drain reads an open row from its own page pointer, and the row table's
-- head is then stale
function open_in_hand(row: 0..FRAME_ROWS+ROW_WINDOW): boolean;
begin
  return started & !closed & row < FRAME_ROWS & hand_row = row;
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

function single_owners(): boolean;
var
  owned: array [page_t] of 0..PAGES+1;
begin
  for p: page_t do
    if free[p] then
      owned[p] := 1;
    else
      owned[p] := 0;
    end;
  end;
  for k: window_t do
    if entry[k].has_page then
      if !in_tail & open_in_hand(slot_row(k)) then
        own(owned, page, entry[k].tail);
      else
        own(owned, entry[k].head, entry[k].tail);
      end;
    end;
    if in_tail then
      if tail_entry[k].has_page & tail_copied(k) then
        if open_in_hand(slot_row(k)) then
          own(owned, page, tail_entry[k].tail);
        else
          own(owned, tail_entry[k].head, tail_entry[k].tail);
        end;
      end;
    end;
  end;
  for q: queue_t do
    if q < queue_count & queue[q].list.has_page then
      if open_in_hand(queue[q].row) & q = 0 then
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
-- gives its slot, and in the tail those of the next frame's row of that slot
-- number. A tail table entry that the tail still closes holds its old row.
function in_window(k: window_t): boolean;
begin
  if in_tail & tail_entry[k].has_page & tail_copied(k) then
    if tail_entry[k].newer | tail_entry[k].row != slot_row(k) then
      return false;
    end;
  end;
  if !entry[k].has_page then
    return true;
  end;
  if in_tail then
    return entry[k].newer & entry[k].row = k;
  end;
  return !entry[k].newer & entry[k].row = slot_row(k);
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

-- the writer takes a new input when the held one is done by the end of the cycle
function record_ready(): boolean;
var
  k: window_t;
begin
  if !holding then
    return true;
  end;
  switch held_kind
  case END_OF_FRAME:
    return !in_tail;
  case WATERMARK:
    return true;
  case NEXT_FRAME:
    return false;
  else
    if in_tail then
      if held_row < next_bound then
        return true;
      end;
      if held_row >= ROW_WINDOW then
        return false;
      end;
      k := row_slot(held_row);
      if entry[k].has_page & entry[k].fill < SLOTS - 1 then
        return true;
      end;
      return free_pages() >= 1 + RESERVED;
    end;
    if held_row < base | held_row < bound then
      return true;
    end;
    if held_row > base + ROW_WINDOW then
      return false;
    end;
    if held_row = base + ROW_WINDOW then
      return queue_count < QUEUE & free_pages() >= 1 + RESERVED;
    end;
    k := row_slot(held_row);
    if entry[k].has_page & entry[k].fill < SLOTS - 1 then
      return true;
    end;
    if k = row_slot(base) then
      return free_pages() >= 1;
    end;
    return free_pages() >= 1 + RESERVED;
  end;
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
  base := 0;
  bound := 0;
  in_tail := false;
  undefine next_bound;
  for k: window_t do
    undefine entry[k];
    entry[k].has_page := false;
    entry[k].filed := 0;
  end;
  undefine tail_entry;
  undefine tail_end_row;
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
  row_valid := false;
  report_sel := 0;
  ack_q := false;
  undefine skip_q;
  undefine acked_sel;
  read_sel := 0;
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
    & (kind = NOTHING | record_ready())
  ==>
  var
    rows_left: boolean;
    closing: boolean;
    tail_end: boolean;
    begin_tail: boolean;
    set_next_bound: boolean;
    want_close: boolean;
    want_file: boolean;
    refile: boolean;
    live: boolean;
    drop_late: boolean;
    finish_marker: boolean;
    advance_frame: boolean;
    set_bound: boolean;
    watermark_close: boolean;
    held_slot: window_t;
    base_slot: window_t;
    held_entry: entry_t;
    open_entry: entry_t;
    need_page: boolean;
    page_available: boolean;
    file: boolean;
    stall: boolean;
    early_close: boolean;
    close: boolean;
    consume: boolean;
    front: closed_t;
    queue_valid: boolean;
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
    finish_empty: boolean;
    finish: boolean;
    load_hand: boolean;
    queue_pop: boolean;
    waiting: boolean;
    read_arrival: arrival_t;
    freeing: array [buffer_t] of boolean;
    available: array [buffer_t] of boolean;
    ack_pending: array [buffer_t] of boolean;
    last_counted: array [buffer_t] of boolean;
    complete: array [buffer_t] of boolean;
    read_issue: boolean;
    read_last: boolean;
    report_load: boolean;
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
    pushed: closed_t;
    old_read_sel: buffer_t;
    new_page: page_t;
    link: page_t;
    pending_full: boolean;
  begin
    -- writer decision on the held input
    rows_left := base < FRAME_ROWS;
    closing := rows_left & (in_tail | base < bound);
    tail_end := in_tail & !rows_left;
    want_close := false;
    want_file := false;
    drop_late := false;
    finish_marker := false;
    advance_frame := false;
    set_bound := false;
    watermark_close := false;
    begin_tail := false;
    set_next_bound := false;
    if holding then
      switch held_kind
      case END_OF_FRAME:
        if in_tail then
          -- waits for the tail
        elsif rows_left then
          finish_marker := true;
          begin_tail := true;
        else
          finish_marker := true;
          advance_frame := true;
        end;
      case WATERMARK:
        finish_marker := true;
        if in_tail then
          set_next_bound := next_bound < held_row;
        else
          set_bound := bound < held_row;
          watermark_close := rows_left & base < held_row;
        end;
      case NEXT_FRAME:
        if in_tail then
          -- waits for the tail
        elsif rows_left then
          begin_tail := true;
        else
          advance_frame := true;
        end;
      else
        if in_tail then
          if held_row < next_bound then
            drop_late := true;
          else
            want_file := held_row < ROW_WINDOW;
          end;
        elsif held_row < base | held_row < bound then
          drop_late := true;
        elsif held_row >= base + ROW_WINDOW then
          want_close := true;
        else
          want_file := true;
        end;
      end;
    end;

    -- A record one row above the window is filed into the entry of the row
    -- at base in the cycle that closes that row, and starts the entry afresh.
    refile := want_close & held_row = base + ROW_WINDOW & queue_count < QUEUE;

    -- In the tail the row at base closes from the tail table. A tail row at
    -- or above tail_end_row shares its entry with a row that the tail has
    -- already closed, so it closes without pages.
    base_slot := row_slot(base);
    if !in_tail then
      open_entry := entry[base_slot];
    elsif base < tail_end_row then
      open_entry := tail_entry[base_slot];
    else
      undefine open_entry;
      open_entry.has_page := false;
      open_entry.filed := 0;
    end;

    -- pages for the held record; one page is kept for the oldest open row
    live := false;
    need_page := false;
    page_available := false;
    if want_file | refile then
      held_slot := row_slot(held_row);
      held_entry := entry[held_slot];
      live := held_entry.has_page & !refile;
      need_page := !live | held_entry.fill = SLOTS - 1;
      if !in_tail & !want_close & held_slot = base_slot then
        page_available := free_pages() >= 1;
      else
        page_available := free_pages() >= 1 + RESERVED;
      end;
    end;
    file := (want_file | refile) & (!need_page | page_available);
    if file & need_page then
      new_page := first_free();
    end;
    stall := (want_file | refile) & need_page & !page_available;
    queue_valid := queue_count > 0;
    early_close := !in_tail & stall & !want_close & stall_q & waiting_q & !queue_valid & !closing;
    pending_full := closing & queue_count = QUEUE & stall;
    close := ((want_close | watermark_close | begin_tail | closing) & queue_count < QUEUE) | early_close;
    consume := drop_late | finish_marker | file;
    assert record_ready() = (!holding | consume)
      "input stage ready while the held input stays";

    -- each cover applies at the size that can reach it
    cover "stall" stall;
    cover "early close" early_close | ROW_WINDOW = 1;
    cover "pending closes, full queue and a stalled record" pending_full | ROW_WINDOW = 1;
    cover "hold full" hold_count = HOLD | !TOP_WAITS;

    -- row buffers as the top leaves them
    for b: buffer_t do
      ack_pending[b] := ack_q & acked_sel = b;
    end;
    read_issue := read;
    read_last := read;
    for b: buffer_t do
      freeing[b] := (read_last & read_sel = b)
                  | (ack_pending[b] & (skip_q | !buffer[b].words));
      available[b] := buffer[b].state = FREE | freeing[b];
      last_counted[b] := s0.valid & s0.last & s0.buffer = b;
      complete[b] := (buffer[b].state = READY & !ack_pending[b])
                   | (buffer[b].state = FILLING & last_counted[b]);
    end;

    -- drain: row in hand and issue
    if queue_valid then
      front := queue[0];
    else
      undefine front;
    end;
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
    take_queue := !started & queue_valid & front.list.has_page;
    take_open := !started & !queue_valid & open_entry.has_page;
    take_close := started & !closed & queue_valid;
    take_next := row_end & queue_valid & front.list.has_page;
    finish_empty := !started & queue_valid & !front.list.has_page & available[fill_sel];
    finish := row_end | finish_empty;
    load_hand := take_queue | take_close | take_next;
    queue_pop := load_hand | finish_empty;
    if started then
      waiting := !queue_valid & !closed & page = open_entry.tail;
    else
      waiting := !queue_valid
               & (!open_entry.has_page | open_entry.head = open_entry.tail);
    end;

    -- bucket read
    if issue then
      assert !(write_valid & write_page = page) "page written and read in one cycle";
      read_arrival := bucket[page][slot];
      assert read_arrival = hand_read "record read out of order";
      if row_end then
        assert (hand_read + 1) % ARRIVALS = hand_filed "record lost in its row";
      end;
    end;
    if finish_empty then
      assert front.list.filed = 0 "record lost in its row";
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
    if read_issue then
      assert !in_flight(read_sel) "buffer read before its write-back";
    end;
    report_load := (!row_valid | top != IDLE) & complete[report_sel];
    ack_reads := ack_q & !skip_q & buffer[acked_sel].words;
    still_reading := buffer[read_sel].state = READING & !read_last;
    other_reading := buffer[1 - read_sel].state = READING;

    -- records in s0 belong to a claimed buffer, one each in arrival order
    if s0.valid then
      assert buffer[s0.buffer].state = FILLING "early record in s0 before its buffer's claim";
      assert s0.arrival = buffer[s0.buffer].arrival "record lost or duplicated before s0";
    end;

    -- checks on the writer's closes
    if early_close then
      assert !(exists q: queue_t do q < queue_count & queue[q].list.has_page end)
             & !(started & closed)
        "early close while a closed row holds pages";
      assert !(started & readable)
             & (started | !open_entry.has_page | open_entry.head = open_entry.tail)
        "early close while the drain has a page to read";
      assert younger_pages() + 2 >= PAGES "early close inside the envelope";
    end;
    if close & file & !in_tail then
      assert held_row != base "close passes a record's row that is then filed";
    end;
    if close & in_tail then
      assert !(open_entry.has_page & open_entry.newer)
             & (base >= tail_end_row | open_entry.has_page = tail_entry[base_slot].has_page)
        "tail close takes another row's entry";
    end;
    if close & file & !in_tail & held_slot = base_slot then
      assert refile "close passes a record's row that is then filed";
    end;
    if file & need_page & (in_tail | held_row != base) then
      assert free_pages() >= 1 + RESERVED "younger row takes the reserved page";
    end;

    -- tail cases
    if in_tail then
      cover "tail close and a filing of the same slot in one cycle"
        close & file & held_slot = base_slot;
      cover "tail ends with pages of the next frame"
        tail_end & exists k: window_t do entry[k].has_page end;
      cover "tail ends with pages of the next frame's row 0"
        tail_end & entry[0].has_page;
      cover "tail row above its first window closes without pages"
        (close & base >= tail_end_row & tail_entry[base_slot].has_page)
        | FRAME_ROWS <= ROW_WINDOW;
      cover "next frame's watermark in the tail" set_next_bound | !WATERMARKS;
      cover "end-of-frame marker waits for the tail" holding & held_kind = END_OF_FRAME;
      cover "next frame's record above its first window waits for the tail"
        (holding & held_kind = EVENT & held_row >= ROW_WINDOW & held_row >= next_bound)
        | FRAME_ROWS <= ROW_WINDOW;
    end;

    -- refile cases
    cover "refile" refile & file | FRAME_ROWS <= ROW_WINDOW;
    cover "refile of a row with pages"
      (refile & file & open_entry.has_page) | FRAME_ROWS <= ROW_WINDOW;
    cover "refile of the open row in hand"
      (refile & file & started & !closed) | FRAME_ROWS <= ROW_WINDOW;
    cover "refile without a page closes only" (refile & !file) | FRAME_ROWS <= ROW_WINDOW;

    -- An early close can still drop a held record of the oldest row, once
    -- that row has filled the pages it took, the reserved one included,
    -- because the drain reads an open row's tail page only after its close.
    if close & holding & !in_tail then
      if held_kind = EVENT & held_row = base & held_row >= bound then
        assert early_close & open_entry.has_page "record of the oldest open row lost";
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
    if top != IDLE then
      ack_q := true;
      skip_q := top = SKIP;
      acked_sel := 1 - sel;
    else
      ack_q := false;
      undefine skip_q;
      undefine acked_sel;
    end;

    -- report register, loaded as the row's last record is in s0
    if report_load then
      assert buffer[sel].row = next_report "row reported out of order";
      next_report := next_row(next_report);
      row_valid := true;
      report_sel := 1 - sel;
    elsif top != IDLE then
      row_valid := false;
    end;

    -- buffer life cycle, with the count of words reduced to none or some
    for b: buffer_t do
      alias f: buffer[b] do
        if claim & fill_sel = b then
          f.state := FILLING;
          f.words := false;
          f.arrival := 0;
          undefine f.row;
        elsif finish_empty & fill_sel = b then
          f.state := READY;
          f.words := false;
          undefine f.arrival;
          f.row := front.row;
        else
          switch f.state
          case FILLING:
            if s0.valid & s0.buffer = b then
              f.words := true;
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
    if finish then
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
      assert front.row = hand_row "row reported out of order";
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

    -- closed row queue
    if queue_pop then
      for q: queue_t do
        if q < QUEUE - 1 then
          queue[q] := queue[q + 1];
        end;
      end;
      undefine queue[QUEUE - 1];
      queue_count := queue_count - 1;
    end;
    if close then
      pushed.row := base;
      pushed.list := open_entry;
      queue[queue_count] := pushed;
      queue_count := queue_count + 1;
    end;

    -- bucket write, one cycle after filing
    if write_valid then
      bucket[write_page][write_slot] := write_arrival;
    end;
    write_valid := file;
    if file then
      if refile then
        undefine held_entry;
        held_entry.has_page := false;
        held_entry.filed := 0;
      end;
      if need_page then
        free[new_page] := false;
        undefine bucket[new_page];
        if live then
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
      held_entry.newer := in_tail;
    else
      undefine write_page;
      undefine write_slot;
      undefine write_arrival;
    end;

    -- row table, tail table and window
    if begin_tail then
      tail_entry := entry;
      tail_end_row := base + ROW_WINDOW;
      for k: window_t do
        undefine entry[k];
        entry[k].has_page := false;
        entry[k].filed := 0;
      end;
    end;

    -- A closed row's copy is read again only by the row a window above it,
    -- and is cleared when that row lies beyond the frame.
    if close & (in_tail | begin_tail) & base + ROW_WINDOW >= FRAME_ROWS then
      undefine tail_entry[base_slot];
      tail_entry[base_slot].has_page := false;
      tail_entry[base_slot].filed := 0;
    end;
    if close & !in_tail then
      undefine entry[base_slot];
      entry[base_slot].has_page := false;
      entry[base_slot].filed := 0;
    end;
    if file then
      entry[held_slot] := held_entry;
    end;
    if close then
      base := base + 1;
    elsif advance_frame | tail_end then
      base := 0;
    end;
    if advance_frame then
      bound := 0;
    elsif tail_end & set_next_bound then
      bound := held_row;
    elsif tail_end then
      bound := next_bound;
    elsif set_bound then
      bound := held_row;
    end;

    -- The old frame's bound is unused in the tail and next_bound outside
    -- it, so both are left undefined there. As the tail ends, the next
    -- frame becomes the current one.
    if begin_tail then
      in_tail := true;
      undefine bound;
      next_bound := 0;
    elsif tail_end then
      assert forall k: window_t do !(tail_entry[k].has_page & tail_copied(k)) end
        "row table entry outside the window";
      in_tail := false;
      undefine next_bound;
      undefine tail_entry;
      undefine tail_end_row;
      for k: window_t do
        if entry[k].has_page then
          entry[k].newer := false;
        end;
      end;
    elsif set_next_bound then
      next_bound := held_row;
    end;
    stall_q := stall;
    waiting_q := waiting;
    -- the early close is off in the tail, which leaves both registers unused
    if in_tail then
      undefine stall_q;
      undefine waiting_q;
    end;

    -- The row table's head of an open row that the drain has started is
    -- stale and never read again, and read_sel matters only while a buffer
    -- is read, so both are cleared to keep the state count down.
    if started & !closed then
      if queue_count > 0 then
        undefine queue[0].list.head;
      elsif in_tail then
        undefine tail_entry[row_slot(base)].head;
      else
        undefine entry[row_slot(base)].head;
      end;
    end;
    if !exists b: buffer_t do buffer[b].state = READING end then
      read_sel := 0;
    end;

    -- input from the fifo
    if consume then
      holding := false;
      undefine held_kind;
      undefine held_row;
    elsif (advance_frame | begin_tail) & held_kind = NEXT_FRAME then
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

-- the held input is done by the end of the cycle, which leaves the writer
-- empty when nothing follows it; this holds in more states than !holding
-- and keeps the liveness proof short
liveness "the held record is taken"
  !CHECK_LIVENESS | record_ready();

liveness "pending closes are done"
  !CHECK_LIVENESS | base = FRAME_ROWS | (!in_tail & bound <= base);
