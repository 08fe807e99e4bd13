const
  PAGES: 4;
  SLOTS: 2;
  ROW_WINDOW: 3;
  QUEUE: 2;
  RESERVED: 1;
  ARRIVALS: 4;

type
  page_t: 0..PAGES-1;
  link_t: -1..PAGES-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  window_t: 0..ROW_WINDOW-1;
  offset_t: 0..ROW_WINDOW;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  arrival_t: 0..ARRIVALS-1;
  input_t: enum { NOTHING, EVENT, WATERMARK };

  list_t: record
    head: link_t;
    tail: link_t;
    filed: arrival_t;
    read: arrival_t;
  end;

var
  next: array [page_t] of link_t;
  fill: array [page_t] of fill_t;
  arrival: array [page_t] of array [slot_t] of arrival_t;
  free: array [page_t] of boolean;

  row: array [window_t] of list_t;
  oldest: window_t;

  closed: array [queue_t] of list_t;
  closed_count: queue_count_t;

  read_slot: fill_t;

  holding: boolean;
  held_offset: offset_t;
  held_kind: input_t;

  stat_stall: boolean;
  stat_overflow: boolean;

-- pages

function free_pages(): 0..PAGES;
var
  n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if free[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free(): link_t;
begin
  for p: page_t do
    if free[p] then
      return p;
    end;
  end;
  return -1;
end;

function list_pages(l: list_t): 0..PAGES;
var
  n: 0..PAGES;
  p: link_t;
begin
  n := 0;
  p := l.head;
  for i: page_t do
    if p != -1 then
      n := n + 1;
      p := next[p];
    end;
  end;
  return n;
end;

function in_list(l: list_t; page: page_t): boolean;
var
  p: link_t;
begin
  p := l.head;
  for i: page_t do
    if p = page then
      return true;
    end;
    if p != -1 then
      p := next[p];
    end;
  end;
  return false;
end;

function owners(page: page_t): 0..PAGES*2;
var
  n: 0..PAGES*2;
begin
  n := 0;
  if free[page] then
    n := n + 1;
  end;
  for k: window_t do
    if in_list(row[k], page) then
      n := n + 1;
    end;
  end;
  for q: queue_t do
    if q < closed_count & in_list(closed[q], page) then
      n := n + 1;
    end;
  end;
  return n;
end;

function younger_pages(): 0..PAGES;
var
  n: 0..PAGES;
begin
  n := 0;
  for k: window_t do
    if k != 0 then
      n := n + list_pages(row[(oldest + k) % ROW_WINDOW]);
    end;
  end;
  return n;
end;

-- drain view

-- the drain takes the oldest closed row, else the oldest open row
function drain_closed(): boolean;
begin
  return closed_count > 0;
end;

function drain_list(): list_t;
begin
  if drain_closed() then
    return closed[0];
  end;
  return row[oldest];
end;

-- a page is readable when full, or as the last page of a closed row
function drain_can_read(): boolean;
var
  l: list_t;
begin
  l := drain_list();
  if l.head = -1 then
    return false;
  end;
  return drain_closed() | fill[l.head] = SLOTS;
end;

function drain_can_report(): boolean;
begin
  return drain_closed() & closed[0].head = -1;
end;

-- writer view

function held_row(): window_t;
begin
  return (oldest + held_offset) % ROW_WINDOW;
end;

function tail_has_room(r: window_t): boolean;
begin
  return row[r].tail != -1 & fill[row[r].tail] < SLOTS;
end;

-- one page is kept for the oldest open row
function page_allowed(offset: offset_t): boolean;
begin
  if offset = 0 then
    return free_pages() >= 1;
  end;
  return free_pages() >= 1 + RESERVED;
end;

function needs_close(): boolean;
begin
  return holding & (held_kind = WATERMARK | held_offset = ROW_WINDOW);
end;

function can_file(): boolean;
begin
  return holding & held_kind = EVENT & held_offset < ROW_WINDOW
       & (tail_has_room(held_row()) | page_allowed(held_offset));
end;

function early_close(): boolean;
begin
  return holding & held_kind = EVENT & held_offset < ROW_WINDOW & !can_file()
       & closed_count = 0 & !drain_can_read() & read_slot = 0;
end;

-- the fifo is read when the held input is done by the end of the cycle
function accepts(): boolean;
begin
  return !holding | can_file()
       | (needs_close() & held_kind = WATERMARK & closed_count < QUEUE);
end;

-- row table

procedure close_oldest();
begin
  assert closed_count < QUEUE "closed row queue overrun";
  closed[closed_count] := row[oldest];
  closed_count := closed_count + 1;
  row[oldest].head := -1;
  row[oldest].tail := -1;
  row[oldest].filed := 0;
  row[oldest].read := 0;
  oldest := (oldest + 1) % ROW_WINDOW;
  if holding & held_kind = EVENT then
    assert held_offset > 0 "record of the oldest open row lost";
    held_offset := held_offset - 1;
  end;
end;

procedure file_record();
var
  r: window_t;
  p: link_t;
begin
  r := held_row();
  if tail_has_room(r) then
    p := row[r].tail;
  else
    p := first_free();
    assert p != -1 "page taken from an empty free list";
    free[p] := false;
    next[p] := -1;
    fill[p] := 0;
    if row[r].tail = -1 then
      row[r].head := p;
    else
      next[row[r].tail] := p;
    end;
    row[r].tail := p;
  end;
  arrival[p][fill[p]] := row[r].filed;
  fill[p] := fill[p] + 1;
  row[r].filed := (row[r].filed + 1) % ARRIVALS;
  holding := false;
  undefine held_kind;
  undefine held_offset;
end;

startstate "reset"
begin
  for p: page_t do
    next[p] := -1;
    undefine fill[p];
    undefine arrival[p];
    free[p] := true;
  end;
  for k: window_t do
    row[k].head := -1;
    row[k].tail := -1;
    row[k].filed := 0;
    row[k].read := 0;
  end;
  oldest := 0;
  undefine closed;
  closed_count := 0;
  read_slot := 0;
  holding := false;
  undefine held_kind;
  undefine held_offset;
  stat_stall := false;
  stat_overflow := false;
end;

ruleset kind: input_t; offset: offset_t; drain_ready: boolean do
  rule "cycle"
    (kind = EVENT | offset = 0) & (kind = NOTHING | accepts())
  ==>
  var
    freed: link_t;
    read_page: link_t;
    writer_closes: boolean;
    writer_files: boolean;
    writer_overflows: boolean;
    writer_blocked: boolean;
  begin
    freed := -1;
    read_page := -1;
    stat_stall := false;
      stat_overflow := false;

    -- decisions on the state at the clock edge
    writer_closes := needs_close() & closed_count < QUEUE;
    writer_files := can_file();
    writer_overflows := early_close();
    writer_blocked := holding & held_kind = EVENT & held_offset < ROW_WINDOW & !writer_files;

    -- drain
    if drain_ready then
      if drain_can_report() then
        assert closed[0].read = closed[0].filed "record lost in its row";
        for q: queue_t do
          if q < QUEUE - 1 then
            closed[q] := closed[q + 1];
          end;
        end;
        undefine closed[QUEUE - 1];
        closed_count := closed_count - 1;
      elsif drain_can_read() then
        if drain_closed() then
          alias l: closed[0] do
            read_page := l.head;
            assert arrival[l.head][read_slot] = l.read "record read out of order";
            l.read := (l.read + 1) % ARRIVALS;
            if read_slot + 1 = fill[l.head] then
              freed := l.head;
              l.head := next[l.head];
              if l.head = -1 then
                l.tail := -1;
              end;
              read_slot := 0;
            else
              read_slot := read_slot + 1;
            end;
          end;
        else
          alias l: row[oldest] do
            read_page := l.head;
            assert arrival[l.head][read_slot] = l.read "record read out of order";
            l.read := (l.read + 1) % ARRIVALS;
            if read_slot + 1 = fill[l.head] then
              freed := l.head;
              l.head := next[l.head];
              if l.head = -1 then
                l.tail := -1;
              end;
              read_slot := 0;
            else
              read_slot := read_slot + 1;
            end;
          end;
        end;
      end;
    end;

    -- writer
    if writer_closes then
      close_oldest();
      if held_kind = WATERMARK then
        holding := false;
        undefine held_kind;
        undefine held_offset;
      end;
    elsif writer_files then
      if tail_has_room(held_row()) then
        assert row[held_row()].tail != read_page "page written and read in one cycle";
      end;
      file_record();
    elsif writer_overflows then
      assert !exists q: queue_t do q < closed_count & closed[q].head != -1 end
        "early close while a closed row holds pages";
      assert younger_pages() + 2 >= PAGES "early close inside the envelope";
      close_oldest();
      stat_overflow := true;
    end;
    stat_stall := writer_blocked;

    -- a page freed by the drain is taken from the next cycle
    if freed != -1 then
      free[freed] := true;
      next[freed] := -1;
      undefine fill[freed];
      undefine arrival[freed];
    end;

    -- input from the fifo
    if kind != NOTHING then
      holding := true;
      held_kind := kind;
      if kind = EVENT then
        held_offset := offset;
      else
        undefine held_offset;
      end;
    end;
  end;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

cover "stall" stat_stall;
cover "early close" stat_overflow;

liveness "the held record is taken"
  !holding;
