module out_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         word_valid,
    input  [63:0] word_data,
    input         word_last,
    input         reserve_word,
    input         reserve_last,
    output        word_space,
    output        last_space,

    input         fetch,
    output        fetch_taken,
    output        read_valid,
    output [63:0] read_data,
    output        read_last
);

    localparam LAST_DEPTH = 4;
    localparam [2:0] LAST_FULL = LAST_DEPTH;

    reg  [9:0] write_pointer;
    reg  [9:0] read_pointer;
    reg  [9:0] words_reserved;
    reg  [2:0] lasts_reserved;
    reg  [1:0] read_taken;
    reg  [1:0] read_bank;
    reg  [1:0] read_end;

    // held word, written a cycle late
    reg         hold_valid;
    reg  [9:0]  hold_pointer;
    reg  [63:0] hold_data;

    // word i lies in bank i mod 2, and a read wins over a write of the same bank
    // pointers carry a wrap bit so that a full buffer is told from an empty one
    wire       stored = (write_pointer != read_pointer) & ~(hold_valid & (hold_pointer == read_pointer));
    assign fetch_taken = fetch & stored;

    // A write that meets a read of its bank is held and written in the next cycle. The next
    // read is of the following word, in the other bank, so a held write never waits twice.
    wire       hold_load = word_valid & fetch_taken & (write_pointer[0] == read_pointer[0]);
    wire       write_now = word_valid & ~hold_load;

    wire [1:0] bank_read = {fetch_taken & read_pointer[0], fetch_taken & ~read_pointer[0]};
    wire [1:0] bank_hold = {hold_valid & hold_pointer[0], hold_valid & ~hold_pointer[0]};
    wire [1:0] bank_write = {write_now & write_pointer[0], write_now & ~write_pointer[0]} | bank_hold;
    wire [127:0] bank_data;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            sram_out u_sram (
                .clk     (clk),
                .en      (bank_write[b] | bank_read[b]),
                .wr_en   (bank_write[b]),
                .addr    (bank_read[b] ? read_pointer[8:1] : bank_hold[b] ? hold_pointer[8:1] : write_pointer[8:1]),
                .wr_data (bank_hold[b] ? hold_data : word_data),
                .rd_data (bank_data[64 * b +: 64])
            );
        end
    endgenerate

    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_pointer <= 10'd0;
            hold_data <= 64'd0;
        end else begin
            hold_pointer <= write_pointer;
            hold_data <= word_data;
        end
    end

    // positions of the words that end a fraction
    wire [9*LAST_DEPTH-1:0] last_position;
    reg  [1:0] last_write;
    reg  [1:0] last_read;
    reg  [2:0] last_count;

    wire last_push = word_valid & word_last;
    wire last_hit = (last_count != 3'd0) & (last_position[9 * last_read +: 9] == read_pointer[8:0]);
    wire last_pop = fetch_taken & last_hit;
    wire [LAST_DEPTH-1:0] last_clk;

    genvar e;
    generate
        for (e = 0; e < LAST_DEPTH; e = e + 1) begin : g_last
            reg [8:0] position;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (last_push & (last_write == e)),
                .test_enable (scan_en),
                .gated_clk   (last_clk[e])
            );

            always @(posedge last_clk[e] or negedge rst_n) begin
                if (!rst_n) begin
                    position <= 9'd0;
                end else begin
                    position <= write_pointer[8:0];
                end
            end

            assign last_position[9 * e +: 9] = position;
        end
    endgenerate

    // a read is decided late from out_ready, so both counts are prepared ahead
    wire [9:0] words_more = words_reserved + 10'd1;
    wire [9:0] words_fewer = words_reserved - 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            read_pointer <= 10'd0;
            words_reserved <= 10'd0;
            lasts_reserved <= 3'd0;
            last_write <= 2'd0;
            last_read <= 2'd0;
            last_count <= 3'd0;
            read_taken <= 2'd0;
            read_bank <= 2'd0;
            read_end <= 2'd0;
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= hold_load;
            if (word_valid) begin
                write_pointer <= write_pointer + 10'd1;
            end
            if (fetch_taken) begin
                read_pointer <= read_pointer + 10'd1;
            end
            if (reserve_word & ~fetch_taken) begin
                words_reserved <= words_more;
            end else if (fetch_taken & ~reserve_word) begin
                words_reserved <= words_fewer;
            end
            if (reserve_last & ~last_pop) begin
                lasts_reserved <= lasts_reserved + 3'd1;
            end else if (last_pop & ~reserve_last) begin
                lasts_reserved <= lasts_reserved - 3'd1;
            end
            if (last_push) begin
                last_write <= last_write + 2'd1;
            end
            if (last_pop) begin
                last_read <= last_read + 2'd1;
            end
            last_count <= last_count + {2'd0, last_push} - {2'd0, last_pop};
            read_taken <= {read_taken[0], fetch_taken};
            read_bank <= {read_bank[0], read_pointer[0]};
            read_end <= {read_end[0], last_pop};
        end
    end

    // one reservation may still be on its way from the packer
    assign word_space = words_reserved < 10'd511;
    assign last_space = lasts_reserved != LAST_FULL;
    assign read_valid = read_taken[1];
    assign read_data = read_bank[1] ? bank_data[127:64] : bank_data[63:0];
    assign read_last = read_end[1];

endmodule
