module bucket_writer
    import page_store::*;
#(
    parameter integer ROW_WINDOW = 64,
    parameter integer QUEUE_DEPTH_LOG2 = 4
) (
    input                                clk,
    input                                rst_n,
    input                                power_rst_n,
    input                                scan_en,

    input                                cfg_enable,
    input      [11:0]                    cfg_frame_rows_m1,

    input                                record_valid,
    input      [31:0]                    record_data,
    output                               record_ready,
    output reg                           running,

    output                               bucket0_wr_en,
    output                               bucket1_wr_en,
    output     [BANK_ADDRESS_BITS - 1:0] bucket_wr_addr,
    output     [11:0]                    bucket_wr_data,

    output                               queue_valid,
    output     [7:0]                     queue_tag,
    output     [11:0]                    queue_row,
    output                               queue_has_page,
    output     [PAGE_BITS - 1:0]         queue_head,
    output     [PAGE_BITS - 1:0]         queue_tail,
    output     [2:0]                     queue_last_slot,
    input                                queue_pop,

    output                               open_has_page,
    output     [PAGE_BITS - 1:0]         open_head,
    output     [PAGE_BITS - 1:0]         open_tail,

    input      [PAGE_BITS - 1:0]         cursor_page,
    output     [PAGE_BITS - 1:0]         next_page,
    input                                page_free,
    input                                drain_waiting,

    output reg                           stat_stall,
    output reg                           stat_late,
    output reg                           stat_overflow
);

    function integer clog2;
        input integer value;
        integer remaining;
        begin
            clog2 = 0;
            remaining = value - 1;
            while (remaining > 0) begin
                remaining = remaining >> 1;
                clog2 = clog2 + 1;
            end
        end
    endfunction

    localparam SLOT_WIDTH = clog2(ROW_WINDOW);

    // row entry {has_page, head, tail, fill}, queued with a tail flag, its tag and the row after
    // its run
    localparam ENTRY_WIDTH = 2 * PAGE_BITS + 4;
    localparam QUEUE_WIDTH = ENTRY_WIDTH + 22;

    localparam [11:0] WINDOW_SIZE = ROW_WINDOW[11:0];
    localparam [12:0] WINDOW_END = ROW_WINDOW[12:0];
    localparam [SLOT_WIDTH:0] LAST_SLOT = WINDOW_END[SLOT_WIDTH:0] - 1'b1;
    localparam integer SEARCH_WIDTH = 1 << SLOT_WIDTH;

    // configuration
    reg         enable_q;
    reg  [11:0] rows_m1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            rows_m1_q <= 12'hfff;
        end else begin
            enable_q <= cfg_enable;
            rows_m1_q <= cfg_frame_rows_m1;
        end
    end

    // input stage, with the window slot of the row precomputed
    reg                      held_valid;
    reg  [31:0]              held;
    reg  [SLOT_WIDTH - 1:0]  held_slot;
    wire                     consume;
    wire                     take = record_ready & record_valid;
    wire [11:0]              incoming_row = record_data[23:12];
    wire [11:0]              incoming_remainder = incoming_row % WINDOW_SIZE;
    wire [SLOT_WIDTH - 1:0]  incoming_slot = incoming_remainder[SLOT_WIDTH - 1:0];
    wire [11 - SLOT_WIDTH:0] unused_remainder = incoming_remainder[11:SLOT_WIDTH];
    wire                     held_clk;

    assign record_ready = enable_q & (~held_valid | consume);

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (take) begin
            held_valid <= 1'b1;
        end else if (consume) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 32'd0;
            held_slot <= {SLOT_WIDTH{1'b0}};
        end else begin
            held <= record_data;
            held_slot <= incoming_slot;
        end
    end

    wire [7:0]  held_tag = held[31:24];
    wire [11:0] held_row = held[23:12];
    wire        held_marker = held_tag == 8'hff;
    wire        held_end_of_frame = held[2];

    // the frame tag survives a core reset alone and is cleared only together with the link reset
    reg                     fresh;
    reg                     open;
    reg  [7:0]              frame_tag;
    reg  [12:0]             base;
    reg  [12:0]             base_end;
    reg  [SLOT_WIDTH - 1:0] base_slot;
    reg  [12:0]             bound;
    // A tail: the rows of the row table from base up to the tail's end, moved at once into the tail
    // table and queued as one tail entry, which the drain reads as the rows themselves. The
    // writer goes on with the next frame, or with the window above them, meanwhile.
    reg                     tail_busy;
    reg  [7:0]              tail_tag;

    wire [12:0] held_row_wide = {1'b0, held_row};
    wire [12:0] frame_end = {1'b0, rows_m1_q} + 13'd1;
    wire [8:0]  tag_difference = {1'b0, held_tag} - {1'b0, frame_tag};
    wire [7:0]  tag_distance = tag_difference[8] ? tag_difference[7:0] - 8'd1 : tag_difference[7:0];
    wire        tag_equal = held_tag == frame_tag;
    wire        tag_newer = (tag_distance != 8'd0) & (tag_distance < 8'd128);
    wire        rows_left = base <= {1'b0, rows_m1_q};
    wire        closing = rows_left & (base < bound);
    wire        below_base = (held_row_wide < base) | (held_row_wide < bound);
    wire        beyond_frame = held_row > rows_m1_q;
    wire        above_window = held_row_wide >= base_end;
    wire        at_window_end = held_row_wide == base_end;
    // a record a whole window or more above the window closes every row of it
    wire        whole_window = held_row_wide >= base_end + WINDOW_END - 13'd1;
    wire        under_watermark = base < held_row_wide;
    wire        raise_bound = bound < held_row_wide;

    // row table and tail table
    wire [ENTRY_WIDTH * ROW_WINDOW - 1:0] table_bits;
    reg  [ENTRY_WIDTH * ROW_WINDOW - 1:0] tail_bits;
    wire [ROW_WINDOW - 1:0]               occupied;
    wire [ENTRY_WIDTH - 1:0]              held_entry = table_bits[ENTRY_WIDTH * held_slot +: ENTRY_WIDTH];
    wire [ENTRY_WIDTH - 1:0]              row_entry = table_bits[ENTRY_WIDTH * base_slot +: ENTRY_WIDTH];
    wire                                  held_has_page = held_entry[ENTRY_WIDTH - 1];
    wire [PAGE_BITS - 1:0]                held_head = held_entry[ENTRY_WIDTH - 2:PAGE_BITS + 3];
    wire [PAGE_BITS - 1:0]                held_tail = held_entry[PAGE_BITS + 2:3];
    wire [2:0]                            held_fill = held_entry[2:0];
    wire                                  base_occupied = row_entry[ENTRY_WIDTH - 1];

    assign open_has_page = base_occupied;
    assign open_head = row_entry[ENTRY_WIDTH - 2:PAGE_BITS + 3];
    assign open_tail = row_entry[PAGE_BITS + 2:3];

    genvar s;
    generate
        for (s = 0; s < ROW_WINDOW; s = s + 1) begin : g_occupied
            assign occupied[s] = table_bits[ENTRY_WIDTH * s + ENTRY_WIDTH - 1];
        end
    endgenerate

    // the rows from base to a record above the window, in slots base_slot to held_slot
    reg  [ROW_WINDOW - 1:0] passed_rows;
    integer r;

    always @* begin
        for (r = 0; r < ROW_WINDOW; r = r + 1) begin
            if (whole_window) begin
                passed_rows[r] = 1'b1;
            end else if (base_slot <= held_slot) begin
                passed_rows[r] = (r >= base_slot) & (r <= held_slot);
            end else begin
                passed_rows[r] = (r >= base_slot) | (r <= held_slot);
            end
        end
    end

    wire        passed_records = |(occupied & passed_rows);

    // free pages
    wire [PAGE_BITS - 1:0] first_free;
    wire                   free_one;
    wire                   free_two;

    // decision for the held record
    reg         want_close;
    reg         want_file;
    reg         drop_late;
    reg         finish_marker;
    reg         advance_frame;
    reg         adopt_tag;
    reg         set_bound;
    reg         watermark_close;
    reg         frame_close;

    always @* begin
        want_close = 1'b0;
        want_file = 1'b0;
        drop_late = 1'b0;
        finish_marker = 1'b0;
        advance_frame = 1'b0;
        adopt_tag = 1'b0;
        set_bound = 1'b0;
        watermark_close = 1'b0;
        frame_close = 1'b0;
        if (held_valid) begin
            if (held_marker) begin
                if (!open) begin
                    finish_marker = 1'b1;
                    advance_frame = held_end_of_frame;
                end else if (held_end_of_frame) begin
                    if (rows_left) begin
                        frame_close = 1'b1;
                    end else begin
                        finish_marker = 1'b1;
                        advance_frame = 1'b1;
                    end
                end else begin
                    finish_marker = 1'b1;
                    set_bound = raise_bound;
                    watermark_close = rows_left & under_watermark;
                end
            end else if (tag_equal) begin
                if (!open | beyond_frame | below_base) begin
                    drop_late = 1'b1;
                end else if (above_window) begin
                    want_close = 1'b1;
                end else begin
                    want_file = 1'b1;
                end
            end else if (tag_newer) begin
                if (!open) begin
                    adopt_tag = 1'b1;
                end else if (rows_left) begin
                    frame_close = 1'b1;
                end else begin
                    advance_frame = 1'b1;
                end
            end else begin
                drop_late = 1'b1;
            end
        end
    end

    // An end-of-frame marker, or a record with a newer tag, moves the frame's open rows into the
    // tail table while it is free, and the frame advances in that cycle. A record above the window
    // does the same with the rows below its window when they hold records and more than one row
    // closes. A tail needs a queue entry of its own.
    wire        queue_full;
    wire        queue_several;
    wire        begin_tail = frame_close & ~tail_busy & ~queue_full;
    wire        window_tail = want_close & ~at_window_end & passed_records & ~tail_busy & ~queue_full;
    wire        flush = begin_tail | window_tail;

    // Other closes take one run a cycle. A run is the row at base if it has records, or else the
    // rows from base up to the next row with records or the limit. A run without records joins
    // the queue's last entry when that is a run of the same frame behind the queue's front.
    reg         last_run;
    wire        join_run = ~base_occupied & last_run & queue_several;
    wire        queue_room = ~queue_full | join_run;

    wire [12:0]             window_limit = held_row_wide - WINDOW_END + 13'd1;
    wire [SLOT_WIDTH - 1:0] window_limit_slot = ({1'b0, held_slot} == LAST_SLOT) ? {SLOT_WIDTH{1'b0}} : held_slot + 1'b1;
    wire [12:0]             frame_end_remainder = frame_end % WINDOW_END;
    wire [SLOT_WIDTH - 1:0] frame_end_slot = frame_end_remainder[SLOT_WIDTH - 1:0];
    wire [12:0]             bound_remainder = bound % WINDOW_END;
    wire [SLOT_WIDTH - 1:0] bound_slot = bound_remainder[SLOT_WIDTH - 1:0];
    wire [11:0]             unused_remainders = {frame_end_remainder[12:SLOT_WIDTH], bound_remainder[12:SLOT_WIDTH]};
    wire                    bound_in_frame = bound < frame_end;
    wire                    watermark_in_frame = held_row_wide < frame_end;
    wire [12:0]             base_next = base + 13'd1;
    wire [SLOT_WIDTH - 1:0] base_slot_next = ({1'b0, base_slot} == LAST_SLOT) ? {SLOT_WIDTH{1'b0}} : base_slot + 1'b1;

    // the request's limit, raised to the bound's while rows below the bound are left
    reg  [12:0]             request_limit;
    reg  [SLOT_WIDTH - 1:0] request_slot;
    reg  [12:0]             close_limit;
    reg  [SLOT_WIDTH - 1:0] close_slot;

    always @* begin
        if (want_close) begin
            request_limit = window_limit;
            request_slot = window_limit_slot;
        end else if (watermark_close) begin
            request_limit = watermark_in_frame ? held_row_wide : frame_end;
            request_slot = watermark_in_frame ? held_slot : frame_end_slot;
        end else if (frame_close) begin
            request_limit = frame_end;
            request_slot = frame_end_slot;
        end else begin
            request_limit = base_next;
            request_slot = base_slot_next;
        end

        close_limit = request_limit;
        close_slot = request_slot;
        if (!flush & closing) begin
            if (!bound_in_frame) begin
                close_limit = frame_end;
                close_slot = frame_end_slot;
            end else if (bound > request_limit) begin
                close_limit = bound;
                close_slot = bound_slot;
            end
        end
    end

    wire                    run_here;
    wire [12:0]             run_end;
    wire [12:0]             run_length;
    wire [SLOT_WIDTH - 1:0] run_end_slot;

    row_run #(
        .ROW_WINDOW (ROW_WINDOW),
        .SLOT_WIDTH (SLOT_WIDTH)
    ) u_run (
        .occupied   (occupied),
        .row        (base),
        .slot       (base_slot),
        .limit      (close_limit),
        .limit_slot (close_slot),
        .limit_gap  (close_limit - base),
        .empty_gap  (WINDOW_END),
        .here       (run_here),
        .end_row    (run_end),
        .end_offset (run_length),
        .end_slot   (run_end_slot)
    );


    // A record above the window is filed in the cycle that closes the rows below its window,
    // into the entry of the last of them, which it then starts afresh: when it lies one row
    // above, when those rows hold no records and close as one run, and with a tail.
    wire        refile = want_close & (window_tail | (queue_room & (at_window_end | ~passed_records)));
    wire        entry_live = held_has_page & ~refile;

    // one page is kept for the oldest open row
    wire        need_page = ~entry_live | (held_fill == 3'd7);
    wire        oldest = ~tail_busy & ~above_window & (held_slot == base_slot);
    wire        page_available = oldest ? free_one : free_two;
    wire        file = (want_file | refile) & (~need_page | page_available);
    wire        stall = (want_file | refile) & need_page & ~page_available;
    // The drain's state is taken a cycle late. This is safe because a record that stalled in the
    // cycle before changed nothing that could give the drain a page to read, and a row closed
    // in that cycle, behind a watermark or below a record above the window, is in the queue in
    // this one.
    reg         stall_q;
    reg         waiting_q;
    wire        early_close = stall & ~want_close & stall_q & waiting_q & ~queue_valid & ~closing & ~tail_busy;
    wire        close = ((want_close | watermark_close | frame_close | closing) & ~flush & queue_room) | early_close;
    wire        allocate = file & need_page;

    assign consume = drop_late | finish_marker | file | (held_marker & begin_tail);

    wire [PAGE_BITS - 1:0] file_page = need_page ? first_free : held_tail;
    wire [2:0]             file_slot = need_page ? 3'd0 : held_fill + 3'd1;
    wire [PAGE_BITS - 1:0] file_head = entry_live ? held_head : first_free;

    // Filing and closing share the table's write data, and a close can come in the same cycle
    // as filing. The closed entry takes has_page clear, and its other fields are then unused,
    // unless the record filed is the one above the window, which takes the entry over.
    wire [ENTRY_WIDTH - 2:0] table_data = {file_head, file_page, file_slot};

    generate
        for (s = 0; s < ROW_WINDOW; s = s + 1) begin : g_row
            wire                     row_clk;
            wire                     file_here = file & (held_slot == s);
            wire                     close_here = (close & (base_slot == s)) | begin_tail | (window_tail & passed_rows[s]);
            reg  [ENTRY_WIDTH - 1:0] entry;

            // the gate opens during reset too, so that simulators which see no reset edge at
            // time zero still clear the entry
            clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | file_here | close_here),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= {ENTRY_WIDTH{1'b0}};
                end else begin
                    entry <= {file_here, table_data};
                end
            end

            assign table_bits[ENTRY_WIDTH * s +: ENTRY_WIDTH] = entry;
        end
    endgenerate

    // tail table
    wire tail_clk;

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (~rst_n | flush),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_bits <= {(ENTRY_WIDTH * ROW_WINDOW){1'b0}};
        end else begin
            tail_bits <= table_bits;
        end
    end

    // window and frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            open <= 1'b0;
            base <= 13'd0;
            base_end <= WINDOW_END;
            base_slot <= {SLOT_WIDTH{1'b0}};
            bound <= 13'd0;
            last_run <= 1'b0;
        end else begin
            running <= 1'b1;

            if (!running) begin
                open <= fresh;
            end else if (advance_frame | adopt_tag) begin
                open <= 1'b1;
            end

            if (advance_frame | adopt_tag | begin_tail) begin
                base <= 13'd0;
                base_end <= WINDOW_END;
                base_slot <= {SLOT_WIDTH{1'b0}};
            end else if (window_tail) begin
                base <= window_limit;
                base_end <= held_row_wide + 13'd1;
                base_slot <= window_limit_slot;
            end else if (close) begin
                base <= run_end;
                base_end <= run_end + WINDOW_END;
                base_slot <= run_end_slot;
            end

            if (advance_frame | adopt_tag | begin_tail) begin
                bound <= 13'd0;
            end else if (set_bound) begin
                bound <= held_row_wide;
            end

            if (advance_frame | adopt_tag | begin_tail | window_tail) begin
                last_run <= 1'b0;
            end else if (close) begin
                last_run <= ~run_here;
            end
        end
    end

    always @(posedge clk or negedge power_rst_n) begin
        if (!power_rst_n) begin
            fresh <= 1'b1;
            frame_tag <= 8'd0;
        end else begin
            if (running) begin
                fresh <= 1'b0;
            end

            if (adopt_tag) begin
                frame_tag <= held_tag;
            end else if (advance_frame | begin_tail) begin
                frame_tag <= (frame_tag == 8'd254) ? 8'd0 : frame_tag + 8'd1;
            end
        end
    end

    // closed rows wait here for the drain
    wire                     queue_pop_entry;
    wire                     queue_front_tail;
    wire [QUEUE_WIDTH - 1:0] queue_front;

    closed_row_queue #(
        .WIDTH      (QUEUE_WIDTH),
        .DEPTH_LOG2 (QUEUE_DEPTH_LOG2)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (flush | (close & ~join_run)),
        .join_last   (close & join_run),
        .push_data   ({flush, frame_tag, run_end, row_entry}),
        .pop         (queue_pop_entry),
        .front_valid (queue_valid),
        .front_data  (queue_front),
        .full        (queue_full),
        .several     (queue_several)
    );

    // The tail's rows are read from the tail table one run at a time, each made ready in the
    // cycle in which the one before leaves. The rows with records still to read are kept as
    // pending slots, those at or after the tail's first slot searched ahead of those before it,
    // so that no search starts from a moving slot. Runs are counted in rows from the tail's
    // first row.
    reg  [12:0]             tail_start;
    reg  [SLOT_WIDTH - 1:0] tail_start_slot;
    reg  [12:0]             tail_length;
    reg  [ROW_WINDOW - 1:0] tail_upper;
    reg  [ROW_WINDOW - 1:0] tail_pending;
    reg                     emit_here;
    reg  [SLOT_WIDTH - 1:0] emit_slot;
    reg  [12:0]             emit_end;
    reg                     emit_last;

    reg  [ROW_WINDOW - 1:0] from_base;
    reg  [ROW_WINDOW - 1:0] base_one;

    always @* begin
        for (r = 0; r < ROW_WINDOW; r = r + 1) begin
            from_base[r] = r >= base_slot;
            base_one[r] = r[SLOT_WIDTH - 1:0] == base_slot;
        end
    end

    wire                    upper_found;
    wire                    lower_found;
    wire [SLOT_WIDTH - 1:0] upper_index;
    wire [SLOT_WIDTH - 1:0] lower_index;

    priority_encoder #(
        .INDEX_WIDTH (SLOT_WIDTH)
    ) u_tail_upper (
        .bits  ({{(SEARCH_WIDTH - ROW_WINDOW){1'b0}}, tail_pending & tail_upper}),
        .found (upper_found),
        .index (upper_index)
    );

    priority_encoder #(
        .INDEX_WIDTH (SLOT_WIDTH)
    ) u_tail_lower (
        .bits  ({{(SEARCH_WIDTH - ROW_WINDOW){1'b0}}, tail_pending & ~tail_upper}),
        .found (lower_found),
        .index (lower_index)
    );

    wire                    pending_found = upper_found | lower_found;
    wire [SLOT_WIDTH - 1:0] pending_slot = upper_found ? upper_index : lower_index;
    wire [SLOT_WIDTH:0]     pending_offset = upper_found ? {1'b0, upper_index} - {1'b0, tail_start_slot}
                                                         : {1'b0, lower_index} + WINDOW_END[SLOT_WIDTH:0] - {1'b0, tail_start_slot};
    wire [12:0]             pending_row = {{(12 - SLOT_WIDTH){1'b0}}, pending_offset};
    wire                    pending_here = pending_found & (pending_row == emit_end);
    wire [12:0]             next_end = pending_here ? emit_end + 13'd1 : (pending_found ? pending_row : tail_length);
    reg  [ROW_WINDOW - 1:0] pending_one;

    always @* begin
        for (r = 0; r < ROW_WINDOW; r = r + 1) begin
            pending_one[r] = pending_here & (r[SLOT_WIDTH - 1:0] == pending_slot);
        end
    end

    assign queue_front_tail = queue_valid & queue_front[QUEUE_WIDTH - 1];
    assign queue_pop_entry = queue_pop & (~queue_front_tail | emit_last);

    wire emit_next = queue_pop & queue_front_tail & ~emit_last;
    wire emit_clk;

    clock_gate u_emit_gate (
        .clk         (clk),
        .enable      (flush | emit_next),
        .test_enable (scan_en),
        .gated_clk   (emit_clk)
    );

    always @(posedge emit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_tag <= 8'd0;
            tail_start <= 13'd0;
            tail_start_slot <= {SLOT_WIDTH{1'b0}};
            tail_length <= 13'd0;
            tail_upper <= {ROW_WINDOW{1'b0}};
            tail_pending <= {ROW_WINDOW{1'b0}};
            emit_here <= 1'b0;
            emit_slot <= {SLOT_WIDTH{1'b0}};
            emit_end <= 13'd0;
            emit_last <= 1'b0;
        end else if (flush) begin
            tail_tag <= frame_tag;
            tail_start <= base;
            tail_start_slot <= base_slot;
            tail_length <= close_limit - base;
            tail_upper <= from_base;
            tail_pending <= occupied & (begin_tail ? {ROW_WINDOW{1'b1}} : passed_rows) & ~base_one;
            emit_here <= run_here;
            emit_slot <= base_slot;
            emit_end <= run_length;
            emit_last <= run_end == close_limit;
        end else begin
            tail_pending <= tail_pending & ~pending_one;
            emit_here <= pending_here;
            emit_slot <= pending_slot;
            emit_end <= next_end;
            emit_last <= pending_here ? (emit_end + 13'd1 == tail_length) : ~pending_found;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_busy <= 1'b0;
        end else if (flush) begin
            tail_busy <= 1'b1;
        end else if (queue_pop & queue_front_tail & emit_last) begin
            tail_busy <= 1'b0;
        end
    end

    wire [ENTRY_WIDTH - 1:0] tail_entry = tail_bits[ENTRY_WIDTH * emit_slot +: ENTRY_WIDTH];
    wire [ENTRY_WIDTH - 1:0] front_entry = queue_front_tail ? {emit_here, tail_entry[ENTRY_WIDTH - 2:0]}
                                                            : queue_front[ENTRY_WIDTH - 1:0];
    wire                     unused_tail_page = tail_entry[ENTRY_WIDTH - 1];

    // the queue holds the row after each run, and its last row is reported
    wire [12:0] front_end = queue_front_tail ? tail_start + emit_end : queue_front[ENTRY_WIDTH + 12:ENTRY_WIDTH];
    wire [12:0] front_last = front_end - 13'd1;
    wire        unused_front_last = front_last[12];

    assign queue_tag = queue_front_tail ? tail_tag : queue_front[QUEUE_WIDTH - 2:ENTRY_WIDTH + 13];
    assign queue_row = front_last[11:0];
    assign queue_has_page = front_entry[ENTRY_WIDTH - 1];
    assign queue_head = front_entry[ENTRY_WIDTH - 2:PAGE_BITS + 3];
    assign queue_tail = front_entry[PAGE_BITS + 2:3];
    assign queue_last_slot = front_entry[2:0];

    page_free_list u_free (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .alloc        (allocate),
        .release_page (page_free),
        .released     (cursor_page),
        .first_free   (first_free),
        .at_least_one (free_one),
        .at_least_two (free_two)
    );

    page_links u_links (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .link      (allocate & entry_live),
        .link_from (held_tail),
        .link_to   (first_free),
        .read_page (cursor_page),
        .read_next (next_page)
    );

    // bucket write, one cycle after filing
    reg                            write_valid;
    reg                            write_bank;
    reg  [BANK_ADDRESS_BITS - 1:0] write_addr;
    reg  [11:0]                    write_data;
    wire                           write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (file),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= file;
        end
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            write_addr <= {BANK_ADDRESS_BITS{1'b0}};
            write_data <= 12'd0;
        end else begin
            write_bank <= file_page[0];
            write_addr <= {file_page[PAGE_BITS - 1:1], file_slot};
            write_data <= held[11:0];
        end
    end

    assign bucket0_wr_en = write_valid & ~write_bank;
    assign bucket1_wr_en = write_valid & write_bank;
    assign bucket_wr_addr = write_addr;
    assign bucket_wr_data = write_data;

    // counter pulses and overflow inputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_stall <= 1'b0;
            stat_late <= 1'b0;
            stat_overflow <= 1'b0;
            stall_q <= 1'b0;
            waiting_q <= 1'b0;
        end else begin
            stall_q <= stall;
            waiting_q <= drain_waiting;
            stat_stall <= stall;
            stat_late <= drop_late;
            stat_overflow <= early_close;
        end
    end

endmodule
