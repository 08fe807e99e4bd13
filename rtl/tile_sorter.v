module tile_sorter #(
    parameter integer ROW_WINDOW = 96
) (
    input         core_clk,
    input         core_rst_n,
    input         link_clk,
    input         link_rst_n,
    input         link_valid,
    input  [31:0] link_data,
    output        link_credit,
    input         cfg_enable,
    input  [11:0] cfg_frame_rows_m1,
    output        row_valid,
    output [7:0]  row_tag,
    output [11:0] row_index,
    output [8:0]  row_words,
    input         row_ack,
    input         row_skip,
    input         row_credit,
    output        row_data_valid,
    output [7:0]  row_data_addr,
    output [15:0] row_data,
    output        stat_stall,
    output        stat_late,
    output        stat_overflow,
    input         scan_en,
    input         test_mode,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    import page_store::*;

    // scan chains are stitched in the layout
    wire [3:0] unused_scan_in = scan_in;

    assign scan_out = 4'd0;

    // clocks and resets
    wire link_clock;
    wire core_reset_n;
    wire link_reset_n;
    wire read_reset_n;
    wire power_reset_n;

    clock_mux u_link_clock (
        .clk0    (link_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (link_clock)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_link_reset (
        .clk       (link_clock),
        .rst_in_n  (link_rst_n),
        .test_mode (test_mode),
        .rst_out_n (link_reset_n)
    );

    reset_sync u_read_reset (
        .clk       (core_clk),
        .rst_in_n  (link_rst_n),
        .test_mode (test_mode),
        .rst_out_n (read_reset_n)
    );

    // asserted only while the core reset and the link reset overlap
    reset_sync u_power_reset (
        .clk       (core_clk),
        .rst_in_n  (core_reset_n | read_reset_n),
        .test_mode (test_mode),
        .rst_out_n (power_reset_n)
    );

    // ingress
    wire        running;
    wire        record_valid;
    wire [31:0] record_data;
    wire        record_ready;

    ingress_fifo u_fifo (
        .link_clk      (link_clock),
        .link_reset_n  (link_reset_n),
        .link_valid    (link_valid),
        .link_data     (link_data),
        .link_credit   (link_credit),
        .core_clk      (core_clk),
        .read_reset_n  (read_reset_n),
        .power_reset_n (power_reset_n),
        .core_running  (running),
        .read_ready    (record_ready),
        .head_valid    (record_valid),
        .head_data     (record_data),
        .scan_en       (scan_en),
        .test_mode     (test_mode)
    );

    // writer
    wire                           bucket0_wr_en;
    wire                           bucket1_wr_en;
    wire [BANK_ADDRESS_BITS - 1:0] bucket_wr_addr;
    wire [11:0]                    bucket_wr_data;
    wire                           queue_valid;
    wire [7:0]                     queue_tag;
    wire [11:0]                    queue_row;
    wire                           queue_has_page;
    wire [PAGE_BITS - 1:0]         queue_head;
    wire [PAGE_BITS - 1:0]         queue_tail;
    wire [2:0]                     queue_last_slot;
    wire                           queue_pop;
    wire                           open_has_page;
    wire [PAGE_BITS - 1:0]         open_head;
    wire [PAGE_BITS - 1:0]         open_tail;
    wire [PAGE_BITS - 1:0]         cursor_page;
    wire [PAGE_BITS - 1:0]         next_page;
    wire                           page_free;
    wire                           drain_waiting;

    bucket_writer #(
        .ROW_WINDOW (ROW_WINDOW)
    ) u_writer (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .power_rst_n       (power_reset_n),
        .scan_en           (scan_en),
        .cfg_enable        (cfg_enable),
        .cfg_frame_rows_m1 (cfg_frame_rows_m1),
        .record_valid      (record_valid),
        .record_data       (record_data),
        .record_ready      (record_ready),
        .running           (running),
        .bucket0_wr_en     (bucket0_wr_en),
        .bucket1_wr_en     (bucket1_wr_en),
        .bucket_wr_addr    (bucket_wr_addr),
        .bucket_wr_data    (bucket_wr_data),
        .queue_valid       (queue_valid),
        .queue_tag         (queue_tag),
        .queue_row         (queue_row),
        .queue_has_page    (queue_has_page),
        .queue_head        (queue_head),
        .queue_tail        (queue_tail),
        .queue_last_slot   (queue_last_slot),
        .queue_pop         (queue_pop),
        .open_has_page     (open_has_page),
        .open_head         (open_head),
        .open_tail         (open_tail),
        .cursor_page       (cursor_page),
        .next_page         (next_page),
        .page_free         (page_free),
        .drain_waiting     (drain_waiting),
        .stat_stall        (stat_stall),
        .stat_late         (stat_late),
        .stat_overflow     (stat_overflow)
    );

    // bucket banks, page p in bank p[0], records in the low 12 bits of a word
    wire                           bucket0_rd_en;
    wire                           bucket1_rd_en;
    wire [BANK_ADDRESS_BITS - 1:0] bucket_rd_addr;
    wire [BANK_DATA_BITS - 1:0]    bucket0_rd_data;
    wire [BANK_DATA_BITS - 1:0]    bucket1_rd_data;
    wire [BANK_DATA_BITS - 13:0]   unused_bucket0_bits = bucket0_rd_data[BANK_DATA_BITS - 1:12];
    wire [BANK_DATA_BITS - 13:0]   unused_bucket1_bits = bucket1_rd_data[BANK_DATA_BITS - 1:12];
    wire [BANK_DATA_BITS - 1:0]    bucket_wr_word = {{(BANK_DATA_BITS - 12){1'b0}}, bucket_wr_data};

    sram_bucket u_bucket0 (
        .clk     (core_clk),
        .wr_en   (bucket0_wr_en),
        .wr_addr (bucket_wr_addr),
        .wr_data (bucket_wr_word),
        .rd_en   (bucket0_rd_en),
        .rd_addr (bucket_rd_addr),
        .rd_data (bucket0_rd_data)
    );

    sram_bucket u_bucket1 (
        .clk     (core_clk),
        .wr_en   (bucket1_wr_en),
        .wr_addr (bucket_wr_addr),
        .wr_data (bucket_wr_word),
        .rd_en   (bucket1_rd_en),
        .rd_addr (bucket_rd_addr),
        .rd_data (bucket1_rd_data)
    );

    // drain and row buffers
    wire        row0_rd_en;
    wire [7:0]  row0_rd_addr;
    wire [15:0] row0_rd_data;
    wire        row1_rd_en;
    wire [7:0]  row1_rd_addr;
    wire [15:0] row1_rd_data;
    wire        row0_wr_en;
    wire        row1_wr_en;
    wire [7:0]  row_wr_addr;
    wire [15:0] row_wr_data;

    drain u_drain (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .queue_valid     (queue_valid),
        .queue_tag       (queue_tag),
        .queue_row       (queue_row),
        .queue_has_page  (queue_has_page),
        .queue_head      (queue_head),
        .queue_tail      (queue_tail),
        .queue_last_slot (queue_last_slot),
        .queue_pop       (queue_pop),
        .open_has_page   (open_has_page),
        .open_head       (open_head),
        .open_tail       (open_tail),
        .cursor_page     (cursor_page),
        .next_page       (next_page),
        .page_free       (page_free),
        .waiting         (drain_waiting),
        .bucket0_rd_en   (bucket0_rd_en),
        .bucket1_rd_en   (bucket1_rd_en),
        .bucket_rd_addr  (bucket_rd_addr),
        .bucket0_rd_data (bucket0_rd_data[11:0]),
        .bucket1_rd_data (bucket1_rd_data[11:0]),
        .row0_rd_en      (row0_rd_en),
        .row0_rd_addr    (row0_rd_addr),
        .row0_rd_data    (row0_rd_data),
        .row1_rd_en      (row1_rd_en),
        .row1_rd_addr    (row1_rd_addr),
        .row1_rd_data    (row1_rd_data),
        .row0_wr_en      (row0_wr_en),
        .row1_wr_en      (row1_wr_en),
        .row_wr_addr     (row_wr_addr),
        .row_wr_data     (row_wr_data),
        .row_valid       (row_valid),
        .row_tag         (row_tag),
        .row_index       (row_index),
        .row_words       (row_words),
        .row_ack         (row_ack),
        .row_skip        (row_skip),
        .row_credit      (row_credit),
        .row_data_valid  (row_data_valid),
        .row_data_addr   (row_data_addr),
        .row_data        (row_data)
    );

    sram_row u_row0 (
        .clk     (core_clk),
        .wr_en   (row0_wr_en),
        .wr_addr (row_wr_addr),
        .wr_data (row_wr_data),
        .rd_en   (row0_rd_en),
        .rd_addr (row0_rd_addr),
        .rd_data (row0_rd_data)
    );

    sram_row u_row1 (
        .clk     (core_clk),
        .wr_en   (row1_wr_en),
        .wr_addr (row_wr_addr),
        .wr_data (row_wr_data),
        .rd_en   (row1_rd_en),
        .rd_addr (row1_rd_addr),
        .rd_data (row1_rd_data)
    );

endmodule
