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

    // row entry {has_page, head, tail, fill}, queued with its tag and row
    localparam ENTRY_WIDTH = 2 * PAGE_BITS + 4;
    localparam QUEUE_WIDTH = ENTRY_WIDTH + 20;

    localparam [11:0] WINDOW_SIZE = ROW_WINDOW[11:0];
    localparam [12:0] WINDOW_END = ROW_WINDOW[12:0];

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
    // After an end-of-frame marker, or a record of a newer frame, with rows of its frame left
    // to close, the frame's tail: the cycle that takes the marker copies the row table into the
    // tail table, empties the row table and closes the row at base. Then frame_tag names the
    // next frame, whose records are filed into the row table while the old frame's other rows
    // are closed one a cycle from the tail table under close_tag.
    reg                     tail;
    reg  [7:0]              close_tag;
    reg  [12:0]             next_bound;
    reg  [12:0]             tail_end_row;

    wire [8:0]  tag_difference = {1'b0, held_tag} - {1'b0, frame_tag};
    wire [7:0]  tag_distance = tag_difference[8] ? tag_difference[7:0] - 8'd1 : tag_difference[7:0];
    wire        tag_equal = held_tag == frame_tag;
    wire        tag_newer = (tag_distance != 8'd0) & (tag_distance < 8'd128);
    wire        rows_left = base <= {1'b0, rows_m1_q};
    wire        closing = rows_left & (tail | (base < bound));
    wire        tail_end = tail & ~rows_left;
    wire        below_base = ({1'b0, held_row} < base) | ({1'b0, held_row} < bound);
    wire        beyond_frame = held_row > rows_m1_q;
    wire        above_window = {1'b0, held_row} >= base_end;
    wire        at_window_end = {1'b0, held_row} == base_end;
    wire        under_watermark = base < {1'b0, held_row};
    wire        raise_bound = bound < {1'b0, held_row};
    // In the tail a record of the next frame is late below next_bound, and a record above the
    // next frame's first window waits for the tail's end, because its closes queue behind it.
    wire        raise_next_bound = next_bound < {1'b0, held_row};
    wire        tail_late = {1'b0, held_row} < next_bound;
    wire        tail_in_window = held_row < WINDOW_SIZE;

    // row table and tail table
    wire [ENTRY_WIDTH * ROW_WINDOW - 1:0] table_bits;
    reg  [ENTRY_WIDTH * ROW_WINDOW - 1:0] tail_bits;
    wire [ENTRY_WIDTH - 1:0]              held_entry = table_bits[ENTRY_WIDTH * held_slot +: ENTRY_WIDTH];
    wire [ENTRY_WIDTH - 1:0]              row_entry = table_bits[ENTRY_WIDTH * base_slot +: ENTRY_WIDTH];
    wire [ENTRY_WIDTH - 1:0]              tail_copy = tail_bits[ENTRY_WIDTH * base_slot +: ENTRY_WIDTH];
    // A tail row a window or more above the base at the tail's start shares its entry with a
    // row that the tail has closed, and has no records, since none was filed above the window.
    wire                                  tail_copied = base < tail_end_row;
    wire [ENTRY_WIDTH - 1:0]              tail_entry = {tail_copy[ENTRY_WIDTH - 1] & tail_copied,
                                                        tail_copy[ENTRY_WIDTH - 2:0]};
    wire [ENTRY_WIDTH - 1:0]              base_entry = tail ? tail_entry : row_entry;
    wire                                  held_has_page = held_entry[ENTRY_WIDTH - 1];
    wire [PAGE_BITS - 1:0]                held_head = held_entry[ENTRY_WIDTH - 2:PAGE_BITS + 3];
    wire [PAGE_BITS - 1:0]                held_tail = held_entry[PAGE_BITS + 2:3];
    wire [2:0]                            held_fill = held_entry[2:0];

    assign open_has_page = base_entry[ENTRY_WIDTH - 1];
    assign open_head = base_entry[ENTRY_WIDTH - 2:PAGE_BITS + 3];
    assign open_tail = base_entry[PAGE_BITS + 2:3];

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
    reg         begin_tail;
    reg         set_next_bound;

    always @* begin
        want_close = 1'b0;
        want_file = 1'b0;
        drop_late = 1'b0;
        finish_marker = 1'b0;
        advance_frame = 1'b0;
        adopt_tag = 1'b0;
        set_bound = 1'b0;
        watermark_close = 1'b0;
        begin_tail = 1'b0;
        set_next_bound = 1'b0;
        if (held_valid) begin
            if (held_marker) begin
                if (!open) begin
                    finish_marker = 1'b1;
                    advance_frame = held_end_of_frame;
                end else if (held_end_of_frame) begin
                    if (tail) begin
                        // waits for the tail before it
                    end else if (rows_left) begin
                        finish_marker = 1'b1;
                        begin_tail = 1'b1;
                    end else begin
                        finish_marker = 1'b1;
                        advance_frame = 1'b1;
                    end
                end else if (tail) begin
                    finish_marker = 1'b1;
                    set_next_bound = raise_next_bound;
                end else begin
                    finish_marker = 1'b1;
                    set_bound = raise_bound;
                    watermark_close = rows_left & under_watermark;
                end
            end else if (tag_equal) begin
                if (!open | beyond_frame | (tail ? tail_late : below_base)) begin
                    drop_late = 1'b1;
                end else if (tail) begin
                    want_file = tail_in_window;
                end else if (above_window) begin
                    want_close = 1'b1;
                end else begin
                    want_file = 1'b1;
                end
            end else if (tag_newer) begin
                if (!open) begin
                    adopt_tag = 1'b1;
                end else if (tail) begin
                    // waits for the tail before it
                end else if (rows_left) begin
                    begin_tail = 1'b1;
                end else begin
                    advance_frame = 1'b1;
                end
            end else begin
                drop_late = 1'b1;
            end
        end
    end

    // A record one row above the window is filed in the cycle that closes the row at base, into
    // that row's entry, which it then starts afresh.
    wire        queue_full;
    wire        refile = want_close & at_window_end & ~queue_full;
    wire        entry_live = held_has_page & ~refile;

    // one page is kept for the oldest open row
    wire        need_page = ~entry_live | (held_fill == 3'd7);
    wire        oldest = ~tail & ~above_window & (held_slot == base_slot);
    wire        page_available = oldest ? free_one : free_two;
    wire        file = (want_file | refile) & (~need_page | page_available);
    wire        stall = (want_file | refile) & need_page & ~page_available;
    // The drain's state is taken a cycle late. This is safe because a record that stalled in the
    // cycle before changed nothing that could give the drain a page to read, and a row closed
    // in that cycle, behind a watermark or below a record above the window, is in the queue in
    // this one.
    reg         stall_q;
    reg         waiting_q;
    wire        early_close = stall & ~want_close & stall_q & waiting_q & ~queue_valid & ~closing & ~tail;
    wire        close = ((want_close | watermark_close | begin_tail | closing) & ~queue_full) | early_close;
    wire        allocate = file & need_page;

    assign consume = drop_late | finish_marker | file;

    wire [PAGE_BITS - 1:0] file_page = need_page ? first_free : held_tail;
    wire [2:0]             file_slot = need_page ? 3'd0 : held_fill + 3'd1;
    wire [PAGE_BITS - 1:0] file_head = entry_live ? held_head : first_free;

    // Filing and closing share the table's write data, and a close can come in the same cycle
    // as filing. The closed entry takes has_page clear, and its other fields are then unused,
    // unless the record filed is the one above the window, which takes the entry over.
    wire [ENTRY_WIDTH - 2:0] table_data = {file_head, file_page, file_slot};

    // A close in the tail reads the tail table and leaves the row table as it is. The tail
    // begins only with no record filed in its cycle, so the row table then empties.
    genvar s;
    generate
        for (s = 0; s < ROW_WINDOW; s = s + 1) begin : g_row
            wire                     row_clk;
            wire                     file_here = file & (held_slot == s);
            wire                     close_here = close & ~tail & (base_slot == s);
            reg  [ENTRY_WIDTH - 1:0] entry;

            // the gate opens during reset too, so that simulators which see no reset edge at
            // time zero still clear the entry
            clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | file_here | close_here | begin_tail),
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
        .enable      (~rst_n | begin_tail),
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
            tail <= 1'b0;
            close_tag <= 8'd0;
            next_bound <= 13'd0;
            tail_end_row <= 13'd0;
        end else begin
            running <= 1'b1;

            if (!running) begin
                open <= fresh;
            end else if (advance_frame | adopt_tag) begin
                open <= 1'b1;
            end

            if (close) begin
                base <= base + 13'd1;
                base_end <= base_end + 13'd1;
                base_slot <= ({1'b0, base_slot} == WINDOW_SIZE[SLOT_WIDTH:0] - 1'b1) ? {SLOT_WIDTH{1'b0}} : base_slot + 1'b1;
            end else if (advance_frame | adopt_tag | tail_end) begin
                base <= 13'd0;
                base_end <= WINDOW_END;
                base_slot <= {SLOT_WIDTH{1'b0}};
            end

            if (advance_frame | adopt_tag) begin
                bound <= 13'd0;
            end else if (tail_end) begin
                bound <= set_next_bound ? {1'b0, held_row} : next_bound;
            end else if (set_bound) begin
                bound <= {1'b0, held_row};
            end

            if (begin_tail) begin
                tail <= 1'b1;
                close_tag <= frame_tag;
                tail_end_row <= base_end;
            end else if (tail_end) begin
                tail <= 1'b0;
            end

            if (begin_tail) begin
                next_bound <= 13'd0;
            end else if (set_next_bound) begin
                next_bound <= {1'b0, held_row};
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
    wire [QUEUE_WIDTH - 1:0] queue_front;

    closed_row_queue #(
        .WIDTH      (QUEUE_WIDTH),
        .DEPTH_LOG2 (QUEUE_DEPTH_LOG2)
    ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (close),
        .push_data   ({tail ? close_tag : frame_tag, base[11:0], base_entry}),
        .pop         (queue_pop),
        .front_valid (queue_valid),
        .front_data  (queue_front),
        .full        (queue_full)
    );

    assign queue_tag = queue_front[QUEUE_WIDTH - 1:ENTRY_WIDTH + 12];
    assign queue_row = queue_front[ENTRY_WIDTH + 11:ENTRY_WIDTH];
    assign queue_has_page = queue_front[ENTRY_WIDTH - 1];
    assign queue_head = queue_front[ENTRY_WIDTH - 2:PAGE_BITS + 3];
    assign queue_tail = queue_front[PAGE_BITS + 2:3];
    assign queue_last_slot = queue_front[2:0];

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
