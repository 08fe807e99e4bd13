module ers_top #(
    parameter RICE_K = 5
) (
    input         core_clk,
    input         core_rst_n,

    input         link0_clk,
    input         link0_rst_n,
    input         link0_valid,
    input  [31:0] link0_data,
    output        link0_credit,

    input         link1_clk,
    input         link1_rst_n,
    input         link1_valid,
    input  [31:0] link1_data,
    output        link1_credit,

    input         link2_clk,
    input         link2_rst_n,
    input         link2_valid,
    input  [31:0] link2_data,
    output        link2_credit,

    input         link3_clk,
    input         link3_rst_n,
    input         link3_valid,
    input  [31:0] link3_data,
    output        link3_credit,

    output [63:0] out_data,
    output        out_valid,
    output        out_last,
    input         out_ready,

    input         s_axi_aclk,
    input         s_axi_aresetn,
    input  [11:0] s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [11:0] s_axi_araddr,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    input         scan_en,
    input         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [19:0] scan_out
);

    wire        axi_clk;
    wire        core_rst_sync_n;
    wire        axi_core_rst_n;
    wire        axi_rst_n;
    wire        axi_response_rst_n;

    wire        cfg_enable;
    wire [11:0] cfg_frame_rows_m1;
    wire [7:0]  cfg_fraction_frames_m1;

    wire [3:0]  row_valid;
    wire [31:0] row_tag;
    wire [47:0] row_index;
    wire [35:0] row_words;
    wire [3:0]  row_ack;
    wire [3:0]  row_skip;
    wire [3:0]  row_credit;
    wire [3:0]  row_data_valid;
    wire [31:0] row_data_addr;
    wire [63:0] row_data;
    wire [3:0]  stat_stall;
    wire [3:0]  stat_late;
    wire [3:0]  stat_overflow;

    wire [3:0]  link_clk = {link3_clk, link2_clk, link1_clk, link0_clk};
    wire [3:0]  link_rst_n = {link3_rst_n, link2_rst_n, link1_rst_n, link0_rst_n};
    wire [3:0]  link_valid = {link3_valid, link2_valid, link1_valid, link0_valid};
    wire [127:0] link_data = {link3_data, link2_data, link1_data, link0_data};
    wire [3:0]  link_credit;

    assign link0_credit = link_credit[0];
    assign link1_credit = link_credit[1];
    assign link2_credit = link_credit[2];
    assign link3_credit = link_credit[3];

    // chains 0 to 3 belong to the top and are stitched later
    assign scan_out[3:0] = 4'd0;

    clock_reset u_clock_reset (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .s_axi_aclk         (s_axi_aclk),
        .s_axi_aresetn      (s_axi_aresetn),
        .test_mode          (test_mode),
        .axi_clk            (axi_clk),
        .core_rst_sync_n    (core_rst_sync_n),
        .axi_core_rst_n     (axi_core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .axi_response_rst_n (axi_response_rst_n)
    );

    // tile sorter partitions
    tile_sorter u_tile0 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .link_clk          (link_clk[0]),
        .link_rst_n        (link_rst_n[0]),
        .link_valid        (link_valid[0]),
        .link_data         (link_data[31:0]),
        .link_credit       (link_credit[0]),
        .cfg_enable        (cfg_enable),
        .cfg_frame_rows_m1 (cfg_frame_rows_m1),
        .row_valid         (row_valid[0]),
        .row_tag           (row_tag[7:0]),
        .row_index         (row_index[11:0]),
        .row_words         (row_words[8:0]),
        .row_ack           (row_ack[0]),
        .row_skip          (row_skip[0]),
        .row_credit        (row_credit[0]),
        .row_data_valid    (row_data_valid[0]),
        .row_data_addr     (row_data_addr[7:0]),
        .row_data          (row_data[15:0]),
        .stat_stall        (stat_stall[0]),
        .stat_late         (stat_late[0]),
        .stat_overflow     (stat_overflow[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    tile_sorter u_tile1 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .link_clk          (link_clk[1]),
        .link_rst_n        (link_rst_n[1]),
        .link_valid        (link_valid[1]),
        .link_data         (link_data[63:32]),
        .link_credit       (link_credit[1]),
        .cfg_enable        (cfg_enable),
        .cfg_frame_rows_m1 (cfg_frame_rows_m1),
        .row_valid         (row_valid[1]),
        .row_tag           (row_tag[15:8]),
        .row_index         (row_index[23:12]),
        .row_words         (row_words[17:9]),
        .row_ack           (row_ack[1]),
        .row_skip          (row_skip[1]),
        .row_credit        (row_credit[1]),
        .row_data_valid    (row_data_valid[1]),
        .row_data_addr     (row_data_addr[15:8]),
        .row_data          (row_data[31:16]),
        .stat_stall        (stat_stall[1]),
        .stat_late         (stat_late[1]),
        .stat_overflow     (stat_overflow[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    tile_sorter u_tile2 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .link_clk          (link_clk[2]),
        .link_rst_n        (link_rst_n[2]),
        .link_valid        (link_valid[2]),
        .link_data         (link_data[95:64]),
        .link_credit       (link_credit[2]),
        .cfg_enable        (cfg_enable),
        .cfg_frame_rows_m1 (cfg_frame_rows_m1),
        .row_valid         (row_valid[2]),
        .row_tag           (row_tag[23:16]),
        .row_index         (row_index[35:24]),
        .row_words         (row_words[26:18]),
        .row_ack           (row_ack[2]),
        .row_skip          (row_skip[2]),
        .row_credit        (row_credit[2]),
        .row_data_valid    (row_data_valid[2]),
        .row_data_addr     (row_data_addr[23:16]),
        .row_data          (row_data[47:32]),
        .stat_stall        (stat_stall[2]),
        .stat_late         (stat_late[2]),
        .stat_overflow     (stat_overflow[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    tile_sorter u_tile3 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .link_clk          (link_clk[3]),
        .link_rst_n        (link_rst_n[3]),
        .link_valid        (link_valid[3]),
        .link_data         (link_data[127:96]),
        .link_credit       (link_credit[3]),
        .cfg_enable        (cfg_enable),
        .cfg_frame_rows_m1 (cfg_frame_rows_m1),
        .row_valid         (row_valid[3]),
        .row_tag           (row_tag[31:24]),
        .row_index         (row_index[47:36]),
        .row_words         (row_words[35:27]),
        .row_ack           (row_ack[3]),
        .row_skip          (row_skip[3]),
        .row_credit        (row_credit[3]),
        .row_data_valid    (row_data_valid[3]),
        .row_data_addr     (row_data_addr[31:24]),
        .row_data          (row_data[63:48]),
        .stat_stall        (stat_stall[3]),
        .stat_late         (stat_late[3]),
        .stat_overflow     (stat_overflow[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16])
    );

    // registers
    wire        merge_started;
    wire [7:0]  merge_frame_tag;
    wire        fraction_done;
    wire [2:0]  event_step;
    wire        out_stall;

    axil_regs u_axil_regs (
        .axi_clk                (axi_clk),
        .axi_rst_n              (axi_rst_n),
        .axi_response_rst_n     (axi_response_rst_n),
        .axi_core_rst_n         (axi_core_rst_n),
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_sync_n),
        .scan_en                (scan_en),
        .s_axi_awaddr           (s_axi_awaddr),
        .s_axi_awvalid          (s_axi_awvalid),
        .s_axi_awready          (s_axi_awready),
        .s_axi_wdata            (s_axi_wdata),
        .s_axi_wstrb            (s_axi_wstrb),
        .s_axi_wvalid           (s_axi_wvalid),
        .s_axi_wready           (s_axi_wready),
        .s_axi_bresp            (s_axi_bresp),
        .s_axi_bvalid           (s_axi_bvalid),
        .s_axi_bready           (s_axi_bready),
        .s_axi_araddr           (s_axi_araddr),
        .s_axi_arvalid          (s_axi_arvalid),
        .s_axi_arready          (s_axi_arready),
        .s_axi_rdata            (s_axi_rdata),
        .s_axi_rresp            (s_axi_rresp),
        .s_axi_rvalid           (s_axi_rvalid),
        .s_axi_rready           (s_axi_rready),
        .cfg_enable             (cfg_enable),
        .cfg_frame_rows_m1      (cfg_frame_rows_m1),
        .cfg_fraction_frames_m1 (cfg_fraction_frames_m1),
        .merge_started          (merge_started),
        .merge_frame_tag        (merge_frame_tag),
        .tile_stall             (stat_stall),
        .tile_late              (stat_late),
        .tile_overflow          (stat_overflow),
        .fraction_done          (fraction_done),
        .event_step             (event_step),
        .out_stall              (out_stall)
    );

    // merge
    wire        encoder_stall;
    wire        merge_valid;
    wire        merge_eof;
    wire [11:0] merge_row;
    wire [1:0]  merge_tile;
    wire [7:0]  merge_addr;
    wire [15:0] merge_data;

    row_merge u_row_merge (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .frame_rows_m1  (cfg_frame_rows_m1),
        .row_valid      (row_valid),
        .row_tag        (row_tag),
        .row_index      (row_index),
        .row_words      (row_words),
        .row_ack        (row_ack),
        .row_skip       (row_skip),
        .row_credit     (row_credit),
        .row_data_valid (row_data_valid),
        .row_data_addr  (row_data_addr),
        .row_data       (row_data),
        .stall          (encoder_stall),
        .merge_valid    (merge_valid),
        .merge_eof      (merge_eof),
        .merge_row      (merge_row),
        .merge_tile     (merge_tile),
        .merge_addr     (merge_addr),
        .merge_data     (merge_data),
        .started        (merge_started),
        .frame_tag      (merge_frame_tag)
    );

    // encoder
    wire         code_valid;
    wire         code_eof;
    wire [175:0] code_bits;
    wire [23:0]  code_length;
    wire [7:0]   code_total;
    wire [2:0]   code_events;
    wire         code_ready;

    rice_encoder #(
        .RICE_K (RICE_K)
    ) u_rice_encoder (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .frame_rows_m1 (cfg_frame_rows_m1),
        .in_valid      (merge_valid),
        .in_eof        (merge_eof),
        .in_row        (merge_row),
        .in_tile       (merge_tile),
        .in_addr       (merge_addr),
        .in_data       (merge_data),
        .stall         (encoder_stall),
        .out_valid     (code_valid),
        .out_eof       (code_eof),
        .out_code      (code_bits),
        .out_length    (code_length),
        .out_total     (code_total),
        .out_events    (code_events),
        .out_ready     (code_ready)
    );

    // fraction framing
    wire         pack_valid;
    wire [175:0] pack_code;
    wire [23:0]  pack_length;
    wire [7:0]   pack_total;
    wire         pack_last;
    wire [2:0]   pack_events;
    wire         pack_ready;

    fraction_framer #(
        .RICE_K (RICE_K)
    ) u_fraction_framer (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .frame_rows_m1      (cfg_frame_rows_m1),
        .fraction_frames_m1 (cfg_fraction_frames_m1),
        .merge_started      (merge_started),
        .merge_frame_tag    (merge_frame_tag),
        .in_valid           (code_valid),
        .in_eof             (code_eof),
        .in_code            (code_bits),
        .in_length          (code_length),
        .in_total           (code_total),
        .in_events          (code_events),
        .in_ready           (code_ready),
        .out_valid          (pack_valid),
        .out_code           (pack_code),
        .out_length         (pack_length),
        .out_total          (pack_total),
        .out_last           (pack_last),
        .out_events         (pack_events),
        .out_ready          (pack_ready)
    );

    // packer
    wire        word_space;
    wire        last_space;
    wire        reserve_word;
    wire        reserve_last;
    wire        word_valid;
    wire [63:0] word_data;
    wire        word_last;

    bit_packer u_bit_packer (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .in_valid     (pack_valid),
        .in_code      (pack_code),
        .in_length    (pack_length),
        .in_total     (pack_total),
        .in_last      (pack_last),
        .in_events    (pack_events),
        .in_ready     (pack_ready),
        .event_step   (event_step),
        .word_space   (word_space),
        .last_space   (last_space),
        .reserve_word (reserve_word),
        .reserve_last (reserve_last),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_last    (word_last)
    );

    // output buffer and stream
    wire        fetch;
    wire        fetch_taken;
    wire        read_valid;
    wire [63:0] read_data;
    wire        read_last;

    out_buffer u_out_buffer (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_last    (word_last),
        .reserve_word (reserve_word),
        .reserve_last (reserve_last),
        .word_space   (word_space),
        .last_space   (last_space),
        .fetch        (fetch),
        .fetch_taken  (fetch_taken),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .read_last    (read_last)
    );

    out_stream u_out_stream (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .fetch         (fetch),
        .fetch_taken   (fetch_taken),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .read_last     (read_last),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_last      (out_last),
        .out_ready     (out_ready),
        .fraction_done (fraction_done),
        .out_stall     (out_stall)
    );

endmodule
