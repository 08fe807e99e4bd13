module row_merge (
    input             clk,
    input             rst_n,
    input             scan_en,
    input      [11:0] frame_rows_m1,

    input      [3:0]  row_valid,
    input      [31:0] row_tag,
    input      [47:0] row_index,
    input      [35:0] row_words,
    output reg [3:0]  row_ack,
    output reg [3:0]  row_skip,
    output reg [3:0]  row_credit,
    input      [3:0]  row_data_valid,
    input      [31:0] row_data_addr,
    input      [63:0] row_data,

    input             stall,
    output reg        merge_valid,
    output reg        merge_eof,
    output reg [11:0] merge_row,
    output reg [1:0]  merge_tile,
    output reg [7:0]  merge_addr,
    output reg [15:0] merge_data,

    output reg        started,
    output reg [7:0]  frame_tag
);

    localparam ENTRY_WIDTH = 39;
    localparam DEPTH = 6;
    localparam [2:0] LAST_ENTRY = DEPTH - 1;
    localparam [3:0] SLOTS = DEPTH;
    // A tile's report without words is taken at once only while its frame is fewer than
    // LEAD_FRAMES frames ahead of the merge's, so that no tile runs half the tag range ahead.
    localparam [7:0] LEAD_FRAMES = 8'd64;

    // (a - b) mod 255 for tags 0 to 254
    function [7:0] tag_distance;
        input [7:0] a;
        input [7:0] b;
        reg   [8:0] difference;
        reg   [7:0] wrapped;
        begin
            difference = {1'b0, a} - {1'b0, b};
            wrapped = a + ~b;
            tag_distance = difference[8] ? wrapped : difference[7:0];
        end
    endfunction

    reg  [2:0]  start_step;
    reg  [11:0] row;

    reg         job0_valid;
    reg         job0_eof;
    reg  [11:0] job0_row;
    reg  [35:0] job0_words;
    reg         job1_valid;
    reg         job1_eof;
    reg  [11:0] job1_row;
    reg  [35:0] job1_words;

    reg  [3:0]  reserved;

    reg  [4:0]  issue_valid;
    reg  [4:0]  issue_eof;
    reg  [59:0] issue_row;
    reg  [9:0]  issue_tile;

    // start at the newest tag of the four first reports
    wire [7:0] start_tag = row_tag[8 * start_step[1:0] +: 8];
    wire [7:0] start_distance = tag_distance(start_tag, frame_tag);
    wire       start_newer = (start_distance != 8'd0) & ~start_distance[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_step <= 3'd0;
            started <= 1'b0;
        end else if (!started) begin
            if (start_step == 3'd0) begin
                if (&row_valid) begin
                    start_step <= 3'd1;
                end
            end else if (start_step == 3'd4) begin
                started <= 1'b1;
            end else begin
                start_step <= start_step + 3'd1;
            end
        end
    end

    // classify the oldest report of each tile against frame and row
    reg  [3:0]  stale;
    reg  [3:0]  used;
    reg  [3:0]  pending;
    reg  [3:0]  covered;
    reg  [3:0]  has_words;
    reg  [3:0]  same_frame;
    reg  [3:0]  empty_seen;
    reg  [3:0]  empty_taken;
    reg  [3:0]  full;
    reg  [3:0]  known;
    reg  [3:0]  endless;
    reg  [3:0]  after;
    reg  [47:0] position;
    reg  [3:0]  lowest;
    reg  [3:0]  beyond;
    reg  [3:0]  at_last;
    reg  [7:0]  distance;
    reg  [31:0] report_ahead;
    reg  [12:0] difference;
    reg         lower_or_equal;
    reg  [12:0] lowest_row;
    reg  [11:0] following_row;
    reg  [11:0] current;
    reg         last_row;

    reg  [3:0]  remaining;
    reg  [3:0]  cover_valid;
    reg  [31:0] cover_ahead;
    reg  [47:0] cover_row;

    wire [3:0]  report = row_valid & ~row_ack;
    wire        row_open = remaining == 4'b1111;
    wire [11:0] last_but_one = frame_rows_m1 - 12'd1;

    integer t;
    integer u;

    // A report without words is taken as soon as it is seen within the lead, and the last such
    // report of each tile is kept as the rows that the tile is known to hold no words in. A row is decided at
    // the lowest row in which a tile may still have words, while no tile of the row before it is
    // decided: the report's row for a report with words, the row after the rows known to be
    // empty, none for a tile known to be in a newer frame, and the current row for a tile not
    // yet known. Each tile holds that row as a position and whether it lies after it, and the
    // lowest is found by pairwise differences, so that no sum stands before a comparison.
    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            distance = tag_distance(row_tag[8 * t +: 8], frame_tag);
            report_ahead[8 * t +: 8] = distance;
            same_frame[t] = row_tag[8 * t +: 8] == frame_tag;
            stale[t] = report[t] & ((distance >= 8'd128) | (same_frame[t] & (row_index[12 * t +: 12] < row)));
            empty_seen[t] = report[t] & ~stale[t] & (row_words[9 * t +: 9] == 9'd0);
            empty_taken[t] = empty_seen[t] & (distance < LEAD_FRAMES);
            full[t] = report[t] & ~stale[t] & (row_words[9 * t +: 9] != 9'd0);
            // a stale report enters the search as it stands, which can hold the decision for the
            // cycle in which it is skipped
            if (report[t]) begin
                known[t] = empty_seen[t];
                endless[t] = ~same_frame[t];
                after[t] = row_words[9 * t +: 9] == 9'd0;
                position[12 * t +: 12] = row_index[12 * t +: 12];
            end else if (cover_valid[t] & (cover_ahead[8 * t +: 8] != 8'd0)) begin
                known[t] = 1'b1;
                endless[t] = 1'b1;
                after[t] = 1'b1;
                position[12 * t +: 12] = cover_row[12 * t +: 12];
            end else if (cover_valid[t] & (cover_ahead[8 * t +: 8] == 8'd0) & (cover_row[12 * t +: 12] >= row)) begin
                known[t] = 1'b1;
                endless[t] = 1'b0;
                after[t] = 1'b1;
                position[12 * t +: 12] = cover_row[12 * t +: 12];
            end else begin
                known[t] = 1'b0;
                endless[t] = 1'b0;
                after[t] = 1'b0;
                position[12 * t +: 12] = row;
            end
            beyond[t] = endless[t] | (after[t] ? (position[12 * t +: 12] >= frame_rows_m1)
                                               : (position[12 * t +: 12] > frame_rows_m1));
            at_last[t] = endless[t] | (position[12 * t +: 12] >= frame_rows_m1) |
                         (after[t] & ((frame_rows_m1 == 12'd0) | (position[12 * t +: 12] >= last_but_one)));
        end
        for (t = 0; t < 4; t = t + 1) begin
            lowest[t] = 1'b1;
            for (u = 0; u < 4; u = u + 1) begin
                difference = {1'b0, position[12 * t +: 12]} - {1'b0, position[12 * u +: 12]};
                if (after[t] == after[u]) begin
                    lower_or_equal = difference[12] | (difference == 13'd0);
                end else if (after[t]) begin
                    lower_or_equal = difference[12];
                end else begin
                    lower_or_equal = difference[12] | (difference == 13'd0) | (difference == 13'd1);
                end
                if ((u != t) & ~endless[u] & (endless[t] | ~lower_or_equal)) begin
                    lowest[t] = 1'b0;
                end
            end
        end
        // the row after the decided one is taken from each tile's position, beside the sum
        lowest_row = 13'h1fff;
        following_row = row + 12'd1;
        for (t = 0; t < 4; t = t + 1) begin
            if (lowest[t] & ~endless[t]) begin
                lowest_row = {1'b0, position[12 * t +: 12]} + {12'd0, after[t]};
                if (row_open) begin
                    following_row = position[12 * t +: 12] + {10'd0, after[t], ~after[t]};
                end
            end
        end
        if (!row_open) begin
            current = row;
            last_row = row == frame_rows_m1;
        end else begin
            current = (lowest_row > {1'b0, frame_rows_m1}) ? frame_rows_m1 : lowest_row[11:0];
            last_row = &at_last;
        end
        for (t = 0; t < 4; t = t + 1) begin
            if (row_open) begin
                used[t] = full[t] & same_frame[t] & lowest[t];
                covered[t] = known[t] & (~lowest[t] | beyond[t]);
            end else begin
                used[t] = full[t] & same_frame[t] & (row_index[12 * t +: 12] == row);
                covered[t] = known[t];
            end
            pending[t] = full[t] & ~used[t];
            has_words[t] = used[t];
        end
    end

    // Tiles are decided in order, each as soon as its own report is in, so that a tile's words
    // are streamed without waiting for the reports of the tiles after it. A decision takes the
    // longest run of tiles with reports from the first tile of the row not yet decided.
    wire [3:0] passed = used | pending | covered | ~remaining;
    wire [3:0] run = remaining & {&passed[3:0], &passed[2:0], &passed[1:0], passed[0]};

    // a decision without words or end of frame queues no job, so it does not wait for the job queue
    wire step_eof = run[3] & last_row;
    wire needs_job = (|(run & has_words)) | step_eof;
    // A part of a row is decided only with a report that it uses, since a part of pending or
    // empty tiles alone would fix the row that the next decision may pass. A decision that takes
    // more tiles of the row of the queue's last job joins that job, so that a row decided in
    // parts streams as one job.
    wire join_last = ~row_open & (job1_valid ? (~job1_eof & (job1_row == row)) : (job0_valid & ~job0_eof & (job0_row == row)));
    wire decide = started & (|run) & (run[3] | (|(run & used))) & ~(job1_valid & needs_job & ~join_last);
    wire row_done = decide & run[3];
    wire join_job = decide & needs_job & join_last;
    wire push = decide & needs_job & ~join_last;
    wire [3:0] taken = run & used;

    wire [35:0] new_words = {{9{taken[3]}} & row_words[35:27],
                             {9{taken[2]}} & row_words[26:18],
                             {9{taken[1]}} & row_words[17:9],
                             {9{taken[0]}} & row_words[8:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_ack <= 4'd0;
            row_skip <= 4'd0;
        end else begin
            row_ack <= started ? (stale | empty_taken | (decide ? taken : 4'd0)) : 4'd0;
            row_skip <= started ? stale : 4'd0;
        end
    end

    // The known empty rows keep their frame as a count of frames ahead of the current one, so
    // that no tag is compared with the frame in the decision. They are dropped when their frame
    // ends, so that no tag comes round again.
    wire frame_ends = row_done & last_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cover_valid <= 4'd0;
            cover_ahead <= 32'd0;
            cover_row <= 48'd0;
        end else if (started) begin
            for (t = 0; t < 4; t = t + 1) begin
                if (empty_taken[t]) begin
                    cover_valid[t] <= ~(frame_ends & (report_ahead[8 * t +: 8] == 8'd0));
                    cover_ahead[8 * t +: 8] <= report_ahead[8 * t +: 8] - {7'd0, frame_ends & (report_ahead[8 * t +: 8] != 8'd0)};
                    cover_row[12 * t +: 12] <= row_index[12 * t +: 12];
                end else if ((decide & taken[t]) | (frame_ends & (cover_ahead[8 * t +: 8] == 8'd0))) begin
                    cover_valid[t] <= 1'b0;
                end else if (frame_ends & (cover_ahead[8 * t +: 8] != 8'd0)) begin
                    cover_ahead[8 * t +: 8] <= cover_ahead[8 * t +: 8] - 8'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 4'b1111;
        end else if (decide) begin
            remaining <= row_done ? 4'b1111 : remaining & ~run;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_tag <= 8'd0;
            row <= 12'd0;
        end else if (!started) begin
            if ((start_step == 3'd0) & (&row_valid)) begin
                frame_tag <= row_tag[7:0];
            end else if ((start_step != 3'd0) & (start_step != 3'd4) & start_newer) begin
                frame_tag <= start_tag;
            end
        end else if (row_done) begin
            if (last_row) begin
                row <= 12'd0;
                frame_tag <= (frame_tag == 8'd254) ? 8'd0 : frame_tag + 8'd1;
            end else begin
                row <= following_row;
            end
        end else if (decide) begin
            row <= current;
        end
    end

    // credit streaming, tile 0 to 3 of the current job
    wire [3:0] tile_busy = {job0_words[35:27] != 9'd0,
                            job0_words[26:18] != 9'd0,
                            job0_words[17:9] != 9'd0,
                            job0_words[8:0] != 9'd0};
    wire [3:0] tile_select = tile_busy & ~(tile_busy - 4'd1);
    wire [1:0] tile_number = {tile_select[3] | tile_select[2], tile_select[3] | tile_select[1]};
    wire [8:0] tile_words = job0_words[9 * tile_number +: 9];
    wire [3:0] tile_others = tile_busy & ~tile_select;

    // the slots cover the five cycles from issue to the merge register, so the
    // buffer drains back to empty after a stall and the latency returns to its minimum
    wire slot_free = reserved < SLOTS;
    wire issue = job0_valid & slot_free;
    wire issue_credit = issue & (|tile_busy);
    wire issue_end = issue & ~(|tile_busy);
    wire join0 = join_job & ~job1_valid;
    wire join1 = join_job & job1_valid;
    wire job_done = issue_end | (issue_credit & ~job0_eof & (tile_words == 9'd1) & (tile_others == 4'd0) & ~join0);

    reg  [35:0] words_after;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            words_after[9 * t +: 9] = job0_words[9 * t +: 9] - {8'd0, issue_credit & tile_select[t]};
        end
    end

    // the job banks' data does not wait for the decision, which sets only the valid bits and the enables
    wire job0_clk;
    wire job1_clk;
    wire job0_load = job_done | ~job0_valid;
    wire job0_valid_next = job0_load ? (job1_valid | push) : job0_valid;
    wire job1_valid_next = (push & job0_valid & ~job_done) ? 1'b1 : job_done ? 1'b0 : job1_valid;
    wire [35:0] job0_joined = words_after | new_words;
    wire [35:0] job1_joined = job1_words | (join1 ? new_words : 36'd0);

    // a bank opens only while it holds a job or takes one, because its
    // contents are read with its valid bit alone
    clock_gate u_job0_gate (
        .clk         (clk),
        .enable      (((issue | ~job0_valid) & (job0_valid | job0_valid_next)) | join0),
        .test_enable (scan_en),
        .gated_clk   (job0_clk)
    );

    clock_gate u_job1_gate (
        .clk         (clk),
        .enable      ((~job1_valid & job1_valid_next) | (join1 & ~job_done)),
        .test_enable (scan_en),
        .gated_clk   (job1_clk)
    );

    always @(posedge job0_clk or negedge rst_n) begin
        if (!rst_n) begin
            job0_eof <= 1'b0;
            job0_row <= 12'd0;
            job0_words <= 36'd0;
        end else if (job0_load) begin
            if (job1_valid) begin
                job0_eof <= job1_eof | (join1 & step_eof);
                job0_row <= job1_row;
                job0_words <= job1_joined;
            end else begin
                job0_eof <= step_eof;
                job0_row <= current;
                job0_words <= new_words;
            end
        end else if (join0) begin
            job0_eof <= step_eof;
            job0_words <= job0_joined;
        end else begin
            job0_words <= words_after;
        end
    end

    always @(posedge job1_clk or negedge rst_n) begin
        if (!rst_n) begin
            job1_eof <= 1'b0;
            job1_row <= 12'd0;
            job1_words <= 36'd0;
        end else if (join1) begin
            job1_eof <= step_eof;
            job1_words <= job1_joined;
        end else begin
            job1_eof <= step_eof;
            job1_row <= current;
            job1_words <= new_words;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job0_valid <= 1'b0;
            job1_valid <= 1'b0;
        end else begin
            job0_valid <= job0_valid_next;
            job1_valid <= job1_valid_next;
        end
    end

    // issue pipeline, aligned with the word responses at the input registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_credit <= 4'd0;
            issue_valid <= 5'd0;
            issue_eof <= 5'd0;
        end else begin
            row_credit <= tile_select & {4{issue_credit}};
            issue_valid <= {issue_valid[3:0], issue};
            issue_eof <= {issue_eof[3:0], issue_end};
        end
    end

    wire issue_clk;

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (|{issue_valid[3:0], issue}),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_row <= 60'd0;
            issue_tile <= 10'd0;
        end else begin
            issue_row <= {issue_row[47:0], job0_row};
            issue_tile <= {issue_tile[7:0], tile_number};
        end
    end

    // top input registers, one per tile
    wire [95:0] input_word;
    wire [3:0]  input_clk;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_input
            reg [23:0] word;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (row_data_valid[g]),
                .test_enable (scan_en),
                .gated_clk   (input_clk[g])
            );

            always @(posedge input_clk[g] or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 24'd0;
                end else begin
                    word <= {row_data_addr[8 * g +: 8], row_data[16 * g +: 16]};
                end
            end

            assign input_word[24 * g +: 24] = word;
        end
    endgenerate

    wire        land_valid = issue_valid[4];
    wire        land_eof = issue_eof[4];
    wire [1:0]  land_tile = issue_tile[9:8];
    wire [23:0] land_word = land_eof ? 24'd0 : input_word[24 * land_tile +: 24];
    wire [ENTRY_WIDTH-1:0] land_entry = {land_eof, issue_row[59:48], land_tile, land_word};

    // landing buffer for the words in flight while the encoder stalls
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [3:0] fill;
    wire [DEPTH*ENTRY_WIDTH-1:0] entries;
    wire [DEPTH-1:0] entry_clk;

    wire fifo_empty = fill == 4'd0;
    wire bypass = ~stall & fifo_empty & land_valid;
    wire pop = ~stall & ~fifo_empty;
    wire fifo_write = land_valid & ~bypass;
    wire load = bypass | pop;

    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
            reg [ENTRY_WIDTH-1:0] entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_write & (write_pointer == g)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[g])
            );

            always @(posedge entry_clk[g] or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= {ENTRY_WIDTH{1'b0}};
                end else begin
                    entry <= land_entry;
                end
            end

            assign entries[ENTRY_WIDTH * g +: ENTRY_WIDTH] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill <= 4'd0;
            reserved <= 4'd0;
        end else begin
            if (fifo_write) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? 3'd0 : read_pointer + 3'd1;
            end
            fill <= fill + {3'd0, fifo_write} - {3'd0, pop};
            reserved <= reserved + {3'd0, issue} - {3'd0, load};
        end
    end

    // merge register
    reg  [ENTRY_WIDTH-1:0] head_entry;

    always @(*) begin
        head_entry = entries[ENTRY_WIDTH-1:0];
        for (t = 1; t < DEPTH; t = t + 1) begin
            if (read_pointer == t[2:0]) begin
                head_entry = entries[ENTRY_WIDTH * t +: ENTRY_WIDTH];
            end
        end
    end

    wire [ENTRY_WIDTH-1:0] next_entry = pop ? head_entry : land_entry;
    wire merge_clk;

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (~stall & (load | merge_valid)),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_eof <= 1'b0;
            merge_row <= 12'd0;
            merge_tile <= 2'd0;
            merge_addr <= 8'd0;
            merge_data <= 16'd0;
        end else begin
            merge_valid <= load;
            {merge_eof, merge_row, merge_tile, merge_addr, merge_data} <= next_entry;
        end
    end

endmodule
