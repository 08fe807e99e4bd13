module drain
    import page_store::*;
(
    input                                clk,
    input                                rst_n,
    input                                scan_en,

    input                                queue_valid,
    input      [7:0]                     queue_tag,
    input      [11:0]                    queue_row,
    input                                queue_has_page,
    input      [PAGE_BITS - 1:0]         queue_head,
    input      [PAGE_BITS - 1:0]         queue_tail,
    input      [2:0]                     queue_last_slot,
    output                               queue_pop,

    input                                open_has_page,
    input      [PAGE_BITS - 1:0]         open_head,
    input      [PAGE_BITS - 1:0]         open_tail,

    output     [PAGE_BITS - 1:0]         cursor_page,
    input      [PAGE_BITS - 1:0]         next_page,
    output                               page_free,
    output                               waiting,

    output                               bucket0_rd_en,
    output                               bucket1_rd_en,
    output     [BANK_ADDRESS_BITS - 1:0] bucket_rd_addr,
    input      [11:0]                    bucket0_rd_data,
    input      [11:0]                    bucket1_rd_data,

    output                               row0_rd_en,
    output     [7:0]                     row0_rd_addr,
    input      [15:0]                    row0_rd_data,
    output                               row1_rd_en,
    output     [7:0]                     row1_rd_addr,
    input      [15:0]                    row1_rd_data,
    output                               row0_wr_en,
    output                               row1_wr_en,
    output     [7:0]                     row_wr_addr,
    output     [15:0]                    row_wr_data,

    output reg                           row_valid,
    output reg [7:0]                     row_tag,
    output reg [11:0]                    row_index,
    output reg [8:0]                     row_words,
    input                                row_ack,
    input                                row_skip,
    input                                row_credit,
    output reg                           row_data_valid,
    output reg [7:0]                     row_data_addr,
    output     [15:0]                    row_data
);

    localparam FREE = 2'd0;
    localparam FILLING = 2'd1;
    localparam READY = 2'd2;
    localparam READING = 2'd3;

    integer b;

    // row buffer state
    // plain vectors: synthesis took the two-entry arrays for registers without a reset
    reg  [3:0]  buffer_state;
    reg  [17:0] buffer_count;
    wire [1:0]  buffer_freeing;
    wire [1:0]  buffer_available;

    // row in hand, taken off the queue when its page walk starts, or the oldest open row
    reg                    started;
    reg                    closed;
    reg                    claimed;
    reg                    fill_sel;
    reg  [PAGE_BITS - 1:0] page;
    reg  [2:0]             slot;
    reg  [PAGE_BITS - 1:0] tail;
    reg  [2:0]             last_slot;

    wire        on_tail = page == tail;
    wire        on_open_tail = page == open_tail;

    // the tail page of an open row is still being filled, so it is read only once the row is
    // closed; in the cycle in which the row reaches the queue the open-row fields already
    // belong to the next row, so nothing is issued
    wire        readable = closed | (~queue_valid & ~on_open_tail);
    // Up to three records of a row are fetched before its buffer is claimed and wait in the
    // hold ahead of s0. The row's last record waits for the claim, so the hand never leaves an
    // unclaimed row.
    reg  [1:0]  early_count;
    wire        claim = started & ~claimed & buffer_available[fill_sel];
    wire        page_end = (closed & on_tail) ? (slot == last_slot) : (slot == 3'd7);
    wire        early_allowed = (early_count != 2'd3) & ~(closed & on_tail & page_end);
    wire        issue = started & readable & (claimed | claim | early_allowed);
    wire        early_issue = issue & ~claimed & ~claim;
    wire        row_end = issue & page_end & closed & on_tail;

    // A row enters the report order as it is taken. A row without records takes no buffer and
    // leaves the queue at once, also while the row before it is still being issued.
    wire        order_room;
    wire        take_queue = ~started & queue_valid & queue_has_page & order_room;
    wire        take_open = ~started & ~queue_valid & open_has_page;
    wire        take_close = started & ~closed & queue_valid & order_room;
    wire        take_next = row_end & queue_valid & queue_has_page & order_room;
    wire        take_empty = queue_valid & ~queue_has_page & (~started | closed) & order_room;
    wire        load_hand = take_queue | take_close | take_next;

    assign queue_pop = load_hand | take_empty;
    assign cursor_page = page;
    assign page_free = issue & page_end;
    assign waiting = ~queue_valid & ~(started & closed) & (started ? on_open_tail : (~open_has_page | (open_head == open_tail)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            closed <= 1'b0;
            claimed <= 1'b0;
            early_count <= 2'd0;
            fill_sel <= 1'b0;
            page <= {PAGE_BITS{1'b0}};
            slot <= 3'd0;
        end else begin
            if (row_end) begin
                claimed <= 1'b0;
                fill_sel <= ~fill_sel;
            end else if (claim) begin
                claimed <= 1'b1;
            end

            if (claim) begin
                early_count <= 2'd0;
            end else if (early_issue) begin
                early_count <= early_count + 2'd1;
            end

            if (take_queue | take_open) begin
                started <= 1'b1;
            end else if (row_end) begin
                started <= take_next;
            end

            if (load_hand) begin
                closed <= 1'b1;
            end else if (take_open) begin
                closed <= 1'b0;
            end

            if (take_queue | take_next) begin
                page <= queue_head;
                slot <= 3'd0;
            end else if (take_open) begin
                page <= open_head;
                slot <= 3'd0;
            end else if (issue) begin
                if (page_end) begin
                    page <= next_page;
                    slot <= 3'd0;
                end else begin
                    slot <= slot + 3'd1;
                end
            end
        end
    end

    wire hand_clk;

    clock_gate u_hand_gate (
        .clk         (clk),
        .enable      (load_hand),
        .test_enable (scan_en),
        .gated_clk   (hand_clk)
    );

    always @(posedge hand_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= {PAGE_BITS{1'b0}};
            last_slot <= 3'd0;
        end else begin
            tail <= queue_tail;
            last_slot <= queue_last_slot;
        end
    end

    // rows in report order, {empty, tag, row}
    // A run of empty rows that follows another in the order joins it while that one is not being
    // reported, so that a gap closed in parts is reported once.
    wire        report_load;
    wire        order_valid;
    wire        order_full;
    wire        order_several;
    wire [20:0] order_front;
    reg         order_last_empty;
    reg  [7:0]  order_last_tag;
    wire        order_join = take_empty & order_valid & order_last_empty & (queue_tag == order_last_tag) &
                             (order_several | ~report_load);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_last_empty <= 1'b0;
            order_last_tag <= 8'd0;
        end else if (queue_pop) begin
            order_last_empty <= take_empty;
            order_last_tag <= queue_tag;
        end
    end

    closed_row_queue #(
        .WIDTH      (21),
        .DEPTH_LOG2 (2)
    ) u_order (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (queue_pop & ~order_join),
        .join_last   (order_join),
        .push_data   ({take_empty, queue_tag, queue_row}),
        .pop         (report_load),
        .front_valid (order_valid),
        .front_data  (order_front),
        .full        (order_full),
        .several     (order_several)
    );

    assign order_room = ~order_full;

    // bucket read
    assign bucket_rd_addr = {page[PAGE_BITS - 1:1], slot};
    assign bucket0_rd_en = issue & ~page[0];
    assign bucket1_rd_en = issue & page[0];

    reg         fetch_valid_1;
    reg         fetch_bank_1;
    reg         fetch_buffer_1;
    reg         fetch_last_1;
    reg         fetch_early_1;
    reg         fetch_valid_2;
    reg         fetch_bank_2;
    reg         fetch_buffer_2;
    reg         fetch_last_2;
    reg         fetch_early_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_1 <= 1'b0;
            fetch_bank_1 <= 1'b0;
            fetch_buffer_1 <= 1'b0;
            fetch_last_1 <= 1'b0;
            fetch_early_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
            fetch_bank_2 <= 1'b0;
            fetch_buffer_2 <= 1'b0;
            fetch_last_2 <= 1'b0;
            fetch_early_2 <= 1'b0;
        end else begin
            fetch_valid_1 <= issue;
            fetch_bank_1 <= page[0];
            fetch_buffer_1 <= fill_sel;
            fetch_last_1 <= row_end;
            fetch_early_1 <= early_issue;
            fetch_valid_2 <= fetch_valid_1;
            fetch_bank_2 <= fetch_bank_1;
            fetch_buffer_2 <= fetch_buffer_1;
            fetch_last_2 <= fetch_last_1;
            fetch_early_2 <= fetch_early_1 & ~claim;
        end
    end

    wire [11:0] record = fetch_bank_2 ? bucket1_rd_data : bucket0_rd_data;

    // hold ahead of s0, entries {early, buffer, last, record}, oldest at the bottom
    // A claim releases every early record at once, because they all belong to the claimed row.
    // Three entries suffice: the hold grows only while its front is early, and then holds early
    // records alone.
    reg  [1:0]  hold_count;
    reg  [44:0] hold_entries;
    reg  [44:0] hold_next;

    wire [14:0] arriving = {fetch_early_2 & ~claim, fetch_buffer_2, fetch_last_2, record};
    wire        from_hold = hold_count != 2'd0;
    wire [14:0] front = from_hold ? hold_entries[14:0] : arriving;
    wire        advance = (from_hold | fetch_valid_2) & ~(front[14] & ~claim);
    wire        hold_pop = advance & from_hold;
    wire        hold_push = fetch_valid_2 & (from_hold | ~advance);
    wire [1:0]  push_index = hold_count - {1'b0, hold_pop};

    wire [44:0] hold_kept = hold_pop ? {15'd0, hold_entries[44:15]} : hold_entries;

    always @* begin
        hold_next[14:0] = (hold_push & (push_index == 2'd0)) ? arriving : hold_kept[14:0];
        hold_next[29:15] = (hold_push & (push_index == 2'd1)) ? arriving : hold_kept[29:15];
        hold_next[44:30] = (hold_push & (push_index == 2'd2)) ? arriving : hold_kept[44:30];
        if (claim) begin
            hold_next[14] = 1'b0;
            hold_next[29] = 1'b0;
            hold_next[44] = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_count <= 2'd0;
            hold_entries <= 45'd0;
        end else begin
            hold_count <= hold_count + {1'b0, hold_push} - {1'b0, hold_pop};
            hold_entries <= hold_next;
        end
    end

    // scatter pipeline: s0 reads the row buffer, s2 writes it back two cycles later
    reg         s0_valid;
    reg         s0_buffer;
    reg         s0_last;
    reg  [7:0]  s0_word;
    reg  [1:0]  s0_pixel;
    reg  [1:0]  s0_code;
    reg         s1_valid;
    reg         s1_buffer;
    reg  [7:0]  s1_word;
    reg  [1:0]  s1_pixel;
    reg  [1:0]  s1_code;
    reg         s1_occupied;
    reg         s2_valid;
    reg         s2_buffer;
    reg  [7:0]  s2_word;
    reg  [1:0]  s2_pixel;
    reg  [1:0]  s2_code;
    reg         s2_occupied;

    // The map is looked up in s0, so a row's word count is final as its last record leaves s0.
    // The map does not yet hold the two records in s1 and s2; they are compared here for the
    // count, and reach s2 as the forwarding writes w1 and w2 for the read-modify-write.
    wire        map0_lookup;
    wire        map1_lookup;
    wire        s0_occupied = s0_buffer ? map1_lookup : map0_lookup;
    wire        s1_same = s1_valid & (s1_buffer == s0_buffer) & (s1_word == s0_word);
    wire        s2_same = s2_valid & (s2_buffer == s0_buffer) & (s2_word == s0_word);
    wire        new_occupied = s0_valid & ~s0_occupied & ~s1_same & ~s2_same;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s0_buffer <= 1'b0;
            s0_last <= 1'b0;
            s0_word <= 8'd0;
            s0_pixel <= 2'd0;
            s0_code <= 2'd0;
            s1_valid <= 1'b0;
            s1_buffer <= 1'b0;
            s1_word <= 8'd0;
            s1_pixel <= 2'd0;
            s1_code <= 2'd0;
            s1_occupied <= 1'b0;
            s2_valid <= 1'b0;
            s2_buffer <= 1'b0;
            s2_word <= 8'd0;
            s2_pixel <= 2'd0;
            s2_code <= 2'd0;
            s2_occupied <= 1'b0;
        end else begin
            s0_valid <= advance;
            s0_buffer <= front[13];
            s0_last <= front[12];
            s0_word <= front[11:4];
            s0_pixel <= front[3:2];
            s0_code <= front[1:0];
            s1_valid <= s0_valid;
            s1_buffer <= s0_buffer;
            s1_word <= s0_word;
            s1_pixel <= s0_pixel;
            s1_code <= s0_code;
            s1_occupied <= s0_occupied;
            s2_valid <= s1_valid;
            s2_buffer <= s1_buffer;
            s2_word <= s1_word;
            s2_pixel <= s1_pixel;
            s2_code <= s1_code;
            s2_occupied <= s1_occupied;
        end
    end

    // forwarding from the two writes that the s2 read could not see
    reg         w1_valid;
    reg         w1_buffer;
    reg  [7:0]  w1_word;
    reg  [15:0] w1_data;
    reg         w2_valid;
    reg         w2_buffer;
    reg  [7:0]  w2_word;
    reg  [15:0] w2_data;

    wire        w1_hit = w1_valid & (w1_buffer == s2_buffer) & (w1_word == s2_word);
    wire        w2_hit = w2_valid & (w2_buffer == s2_buffer) & (w2_word == s2_word);
    wire [15:0] stored_word = s2_buffer ? row1_rd_data : row0_rd_data;
    wire [15:0] old_word = w1_hit ? w1_data : (w2_hit ? w2_data : (s2_occupied ? stored_word : 16'd0));
    wire [3:0]  old_pixel = old_word[4 * s2_pixel +: 4];
    wire [1:0]  old_count = old_pixel[3:2];
    wire [1:0]  new_count = (old_count == 2'd3) ? 2'd3 : old_count + 2'd1;
    wire [1:0]  new_code = (old_count == 2'd0) ? s2_code : old_pixel[1:0];
    wire [3:0]  new_pixel = {new_count, new_code};
    reg  [15:0] new_word;

    always @* begin
        case (s2_pixel)
            2'd0: new_word = {old_word[15:4], new_pixel};
            2'd1: new_word = {old_word[15:8], new_pixel, old_word[3:0]};
            2'd2: new_word = {old_word[15:12], new_pixel, old_word[7:0]};
            default: new_word = {new_pixel, old_word[11:0]};
        endcase
    end

    assign row0_wr_en = s2_valid & ~s2_buffer;
    assign row1_wr_en = s2_valid & s2_buffer;
    assign row_wr_addr = s2_word;
    assign row_wr_data = new_word;

    wire        w1_clk;
    wire        w2_clk;

    clock_gate u_w1_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (w1_clk)
    );

    clock_gate u_w2_gate (
        .clk         (clk),
        .enable      (w1_valid),
        .test_enable (scan_en),
        .gated_clk   (w2_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_valid <= 1'b0;
            w2_valid <= 1'b0;
        end else begin
            w1_valid <= s2_valid;
            w2_valid <= w1_valid;
        end
    end

    always @(posedge w1_clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_buffer <= 1'b0;
            w1_word <= 8'd0;
            w1_data <= 16'd0;
        end else begin
            w1_buffer <= s2_buffer;
            w1_word <= s2_word;
            w1_data <= new_word;
        end
    end

    always @(posedge w2_clk or negedge rst_n) begin
        if (!rst_n) begin
            w2_buffer <= 1'b0;
            w2_word <= 8'd0;
            w2_data <= 16'd0;
        end else begin
            w2_buffer <= w1_buffer;
            w2_word <= w1_word;
            w2_data <= w1_data;
        end
    end

    // readout
    reg         credit_q;
    reg         read_sel;
    reg         read_valid_1;
    reg  [7:0]  read_addr_1;
    reg         read_buffer_1;
    reg         data_sel;

    wire [7:0]  first0;
    wire [7:0]  first1;
    wire [7:0]  read_index = read_sel ? first1 : first0;

    wire        read_issue = credit_q & (buffer_state[2 * read_sel +: 2] == READING);
    wire        read_last = read_issue & (buffer_count[9 * read_sel +: 9] == 9'd1);

    assign row0_rd_en = (s0_valid & ~s0_buffer) | (read_issue & ~read_sel);
    assign row1_rd_en = (s0_valid & s0_buffer) | (read_issue & read_sel);
    assign row0_rd_addr = (buffer_state[1:0] == READING) ? first0 : s0_word;
    assign row1_rd_addr = (buffer_state[3:2] == READING) ? first1 : s0_word;
    assign row_data = data_sel ? row1_rd_data : row0_rd_data;

    occupancy_map u_map0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear_all   (claim & ~fill_sel),
        .set_en      (row0_wr_en),
        .set_addr    (s2_word),
        .clear_first (read_issue & ~read_sel),
        .lookup_addr (s0_word),
        .lookup_bit  (map0_lookup),
        .first       (first0)
    );

    occupancy_map u_map1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear_all   (claim & fill_sel),
        .set_en      (row1_wr_en),
        .set_addr    (s2_word),
        .clear_first (read_issue & read_sel),
        .lookup_addr (s0_word),
        .lookup_bit  (map1_lookup),
        .first       (first1)
    );

    // reports, loaded in row order, that is in turn from the two buffers
    reg         ack_q;
    reg         skip_q;
    reg         acked_sel;
    reg         report_sel;
    reg         report_empty;

    wire [1:0]  last_counted = {2{s0_valid & s0_last}} & {s0_buffer, ~s0_buffer};
    wire [1:0]  counting = {2{new_occupied}} & {s0_buffer, ~s0_buffer};
    wire [1:0]  ack_pending = {2{ack_q}} & {acked_sel, ~acked_sel};
    wire [1:0]  complete;
    wire [17:0] words_now;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_count
            wire [1:0] state = buffer_state[2 * g +: 2];

            // a row is complete once its last record has been counted in s0; an acknowledge
            // changes the buffer's state one cycle after it is seen, so the acknowledged buffer
            // is excluded in that cycle
            assign complete[g] = ((state == READY) & ~ack_pending[g]) | ((state == FILLING) & last_counted[g]);
            assign words_now[9 * g +: 9] = buffer_count[9 * g +: 9] + {8'd0, counting[g]};
        end
    endgenerate

    // The next report is loaded in the cycle in which the top acknowledges the one before, so the
    // report register never shows a taken report. A report leaves as its row's last record is in
    // s0. The top can take it in the next cycle and credit the row a cycle later, and the credit
    // reads the buffer in the cycle after that, which follows the record's write-back in s2.
    // A row without records is reported as soon as the report before it is taken.
    wire        order_empty = order_front[20];
    assign report_load = (~row_valid | row_ack) & order_valid & (order_empty | complete[report_sel]);
    wire        ack_reads = ack_q & ~skip_q;
    wire        other_reading = (read_sel ? buffer_state[1:0] : buffer_state[3:2]) == READING;
    wire        still_reading = (buffer_state[2 * read_sel +: 2] == READING) & ~read_last;

    assign buffer_freeing = ({2{read_last}} & {read_sel, ~read_sel}) | (ack_pending & {2{skip_q}});
    assign buffer_available = {buffer_state[3:2] == FREE, buffer_state[1:0] == FREE} | buffer_freeing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            ack_q <= 1'b0;
            skip_q <= 1'b0;
            acked_sel <= 1'b0;
            report_sel <= 1'b0;
            report_empty <= 1'b0;
            read_sel <= 1'b0;
            row_valid <= 1'b0;
            read_valid_1 <= 1'b0;
            read_addr_1 <= 8'd0;
            read_buffer_1 <= 1'b0;
            row_data_valid <= 1'b0;
            row_data_addr <= 8'd0;
            data_sel <= 1'b0;
        end else begin
            credit_q <= row_credit;
            ack_q <= row_valid & row_ack & ~report_empty;
            skip_q <= row_skip;
            acked_sel <= ~report_sel;

            if (report_load) begin
                row_valid <= 1'b1;
                report_sel <= report_sel ^ ~order_empty;
                report_empty <= order_empty;
            end else if (row_valid & row_ack) begin
                row_valid <= 1'b0;
            end

            if (ack_reads & ~still_reading) begin
                read_sel <= acked_sel;
            end else if (read_last & other_reading) begin
                read_sel <= ~read_sel;
            end

            read_valid_1 <= read_issue;
            read_addr_1 <= read_index;
            read_buffer_1 <= read_sel;
            row_data_valid <= read_valid_1;
            row_data_addr <= read_addr_1;
            data_sel <= read_buffer_1;
        end
    end

    wire report_clk;

    clock_gate u_report_gate (
        .clk         (clk),
        .enable      (report_load),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    always @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_tag <= 8'd0;
            row_index <= 12'd0;
            row_words <= 9'd0;
        end else begin
            row_tag <= order_front[19:12];
            row_index <= order_front[11:0];
            row_words <= order_empty ? 9'd0 : words_now[9 * report_sel +: 9];
        end
    end

    // buffer life cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 2; b = b + 1) begin
                buffer_state[2 * b +: 2] <= FREE;
                buffer_count[9 * b +: 9] <= 9'd0;
            end
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                if (claim & (fill_sel == b[0])) begin
                    buffer_state[2 * b +: 2] <= FILLING;
                end else begin
                    case (buffer_state[2 * b +: 2])
                        FILLING: begin
                            if (last_counted[b]) begin
                                buffer_state[2 * b +: 2] <= READY;
                            end
                        end
                        READY: begin
                            if (ack_pending[b]) begin
                                buffer_state[2 * b +: 2] <= buffer_freeing[b] ? FREE : READING;
                            end
                        end
                        READING: begin
                            if (read_last & (read_sel == b[0])) begin
                                buffer_state[2 * b +: 2] <= FREE;
                            end
                        end
                        default: begin
                            buffer_state[2 * b +: 2] <= FREE;
                        end
                    endcase
                end

                if (claim & (fill_sel == b[0])) begin
                    buffer_count[9 * b +: 9] <= 9'd0;
                end else if (counting[b]) begin
                    buffer_count[9 * b +: 9] <= words_now[9 * b +: 9];
                end else if (read_issue & (read_sel == b[0])) begin
                    buffer_count[9 * b +: 9] <= buffer_count[9 * b +: 9] - 9'd1;
                end
            end
        end
    end

endmodule
