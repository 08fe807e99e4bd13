module axil_regs
    import page_store::*;
(
    input             axi_clk,
    input             axi_rst_n,
    input             axi_response_rst_n,
    input             axi_core_rst_n,
    input             core_clk,
    input             core_rst_n,
    input             scan_en,

    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input             s_axi_awvalid,
    output            s_axi_awready,
    input      [31:0] s_axi_wdata,
    input      [3:0]  s_axi_wstrb,
    input             s_axi_wvalid,
    output            s_axi_wready,
    output reg [1:0]  s_axi_bresp,
    output            s_axi_bvalid,
    input             s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input             s_axi_arvalid,
    output            s_axi_arready,
    output reg [31:0] s_axi_rdata,
    output reg [1:0]  s_axi_rresp,
    output            s_axi_rvalid,
    input             s_axi_rready,

    output            cfg_enable,
    output     [11:0] cfg_frame_rows_m1,
    output     [7:0]  cfg_fraction_frames_m1,

    input             merge_started,
    input      [7:0]  merge_frame_tag,
    input      [3:0]  tile_stall,
    input      [3:0]  tile_late,
    input      [3:0]  tile_overflow,
    input             fraction_done,
    input      [2:0]  event_step,
    input             out_stall
);

    localparam [31:0] ID_VALUE = 32'h4E455253;
    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [9:0] INDEX_ID = 10'h000;
    localparam [9:0] INDEX_CONTROL = 10'h001;
    localparam [9:0] INDEX_FRAME_ROWS = 10'h002;
    localparam [9:0] INDEX_FRACTION_FRAMES = 10'h003;
    localparam [9:0] INDEX_STATUS = 10'h004;
    localparam [9:0] INDEX_SCRATCH = 10'h005;
    localparam [9:0] INDEX_FRACTIONS = 10'h006;
    localparam [9:0] INDEX_EVENTS = 10'h007;
    localparam [9:0] INDEX_OUT_STALLS = 10'h008;
    localparam [9:0] INDEX_EVENT_FLAGS = 10'h00A;

    reg         write_ready;
    reg         read_ready;
    reg         write_response;
    reg         read_response;
    reg         control_enable;
    reg  [11:0] frame_rows_m1;
    reg  [7:0]  fraction_frames_m1;
    reg  [31:0] scratch;
    reg         locked;
    reg  [31:0] read_word;
    reg         read_error;
    wire [2:0]  event_clear;
    wire        clear_pending;
    wire        clear_seen;
    wire [2:0]  event_flags;

    wire [31:0] fractions;
    wire [31:0] events;
    wire [31:0] out_stalls;
    wire [383:0] tile_counts;

    // no request is taken while the core reset holds the registers
    assign s_axi_awready = write_ready & axi_core_rst_n;
    assign s_axi_wready = write_ready & axi_core_rst_n;
    assign s_axi_arready = read_ready & axi_core_rst_n;

    // write channel
    wire       write_request = s_axi_awvalid & s_axi_wvalid;
    wire       write_accept = write_request & s_axi_awready;
    wire [9:0] write_index = s_axi_awaddr[11:2];
    wire       write_control = write_index == INDEX_CONTROL;
    wire       write_frame_rows = write_index == INDEX_FRAME_ROWS;
    wire       write_fraction_frames = write_index == INDEX_FRACTION_FRAMES;
    wire       write_scratch = write_index == INDEX_SCRATCH;
    wire       write_event_flags = HAS_EVENT_FLAGS & (write_index == INDEX_EVENT_FLAGS);
    wire       write_locked = locked & (write_frame_rows | write_fraction_frames);
    wire       write_error = write_locked | ~(write_control | write_frame_rows | write_fraction_frames | write_scratch | write_event_flags);

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
        end else begin
            write_ready <= write_request & ~write_accept & (~write_response | s_axi_bready);
            if (write_accept) begin
                write_response <= 1'b1;
                s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axi_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    // read channel
    wire read_accept = s_axi_arvalid & s_axi_arready;

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            read_ready <= 1'b0;
            read_response <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
        end else begin
            read_ready <= s_axi_arvalid & ~read_accept & (~read_response | s_axi_rready);
            if (read_accept) begin
                read_response <= 1'b1;
                s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axi_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    // The valids are masked from the assertion of s_axi_aresetn, two edges before the channel
    // state is reset. The registers behind them keep to the synchronized reset, so that none
    // of them sees the asynchronous edge.
    assign s_axi_bvalid = write_response & axi_response_rst_n;
    assign s_axi_rvalid = read_response & axi_response_rst_n;

    wire read_data_clk;

    clock_gate u_read_data_gate (
        .clk         (axi_clk),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rdata <= 32'd0;
        end else begin
            s_axi_rdata <= read_word;
        end
    end

    // read decode
    wire [9:0] read_index = s_axi_araddr[11:2];
    wire [1:0] read_tile = read_index[3:2];
    wire [1:0] read_kind = read_index[1:0];
    wire       read_tile_range = (read_index[9:4] == 6'h01) & (read_kind != 2'd3);
    reg  [31:0] tile_word;

    always @(*) begin
        case ({read_tile, read_kind})
            4'h0:    tile_word = tile_counts[31:0];
            4'h1:    tile_word = tile_counts[63:32];
            4'h2:    tile_word = tile_counts[95:64];
            4'h4:    tile_word = tile_counts[127:96];
            4'h5:    tile_word = tile_counts[159:128];
            4'h6:    tile_word = tile_counts[191:160];
            4'h8:    tile_word = tile_counts[223:192];
            4'h9:    tile_word = tile_counts[255:224];
            4'hA:    tile_word = tile_counts[287:256];
            4'hC:    tile_word = tile_counts[319:288];
            4'hD:    tile_word = tile_counts[351:320];
            4'hE:    tile_word = tile_counts[383:352];
            default: tile_word = 32'd0;
        endcase
    end

    always @(*) begin
        read_word = 32'd0;
        read_error = 1'b0;
        if (read_tile_range) begin
            read_word = tile_word;
        end else begin
            case (read_index)
                INDEX_ID:              read_word = ID_VALUE;
                INDEX_CONTROL:         read_word = {31'd0, control_enable};
                INDEX_FRAME_ROWS:      read_word = {20'd0, frame_rows_m1};
                INDEX_FRACTION_FRAMES: read_word = {24'd0, fraction_frames_m1};
                INDEX_STATUS:          read_word = {16'd0, merge_frame_tag, 6'd0, merge_started, locked};
                INDEX_SCRATCH:         read_word = scratch;
                INDEX_FRACTIONS:       read_word = fractions;
                INDEX_EVENTS:          read_word = events;
                INDEX_OUT_STALLS:      read_word = out_stalls;
                INDEX_EVENT_FLAGS: begin
                    read_word = {29'd0, event_flags};
                    read_error = ~HAS_EVENT_FLAGS;
                end
                default:               read_error = 1'b1;
            endcase
        end
    end

    // register contents follow the core reset
    wire control_clk;
    wire frame_rows_clk;
    wire fraction_frames_clk;
    wire scratch_clk;

    clock_gate u_control_gate (
        .clk         (axi_clk),
        .enable      (write_accept & write_control),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge axi_core_rst_n) begin
        if (!axi_core_rst_n) begin
            control_enable <= 1'b0;
            locked <= 1'b0;
        end else if (s_axi_wstrb[0]) begin
            control_enable <= s_axi_wdata[0];
            locked <= locked | s_axi_wdata[0];
        end
    end

    clock_gate u_frame_rows_gate (
        .clk         (axi_clk),
        .enable      (write_accept & write_frame_rows & ~locked),
        .test_enable (scan_en),
        .gated_clk   (frame_rows_clk)
    );

    always @(posedge frame_rows_clk or negedge axi_core_rst_n) begin
        if (!axi_core_rst_n) begin
            frame_rows_m1 <= 12'hFFF;
        end else begin
            if (s_axi_wstrb[0]) begin
                frame_rows_m1[7:0] <= s_axi_wdata[7:0];
            end
            if (s_axi_wstrb[1]) begin
                frame_rows_m1[11:8] <= s_axi_wdata[11:8];
            end
        end
    end

    clock_gate u_fraction_frames_gate (
        .clk         (axi_clk),
        .enable      (write_accept & write_fraction_frames & ~locked),
        .test_enable (scan_en),
        .gated_clk   (fraction_frames_clk)
    );

    always @(posedge fraction_frames_clk or negedge axi_core_rst_n) begin
        if (!axi_core_rst_n) begin
            fraction_frames_m1 <= 8'h27;
        end else if (s_axi_wstrb[0]) begin
            fraction_frames_m1 <= s_axi_wdata[7:0];
        end
    end

    clock_gate u_scratch_gate (
        .clk         (axi_clk),
        .enable      (write_accept & write_scratch),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk or negedge axi_core_rst_n) begin
        if (!axi_core_rst_n) begin
            scratch <= 32'd0;
        end else begin
            if (s_axi_wstrb[0]) begin
                scratch[7:0] <= s_axi_wdata[7:0];
            end
            if (s_axi_wstrb[1]) begin
                scratch[15:8] <= s_axi_wdata[15:8];
            end
            if (s_axi_wstrb[2]) begin
                scratch[23:16] <= s_axi_wdata[23:16];
            end
            if (s_axi_wstrb[3]) begin
                scratch[31:24] <= s_axi_wdata[31:24];
            end
        end
    end

    assign cfg_enable = control_enable;
    assign cfg_frame_rows_m1 = frame_rows_m1;
    assign cfg_fraction_frames_m1 = fraction_frames_m1;

    // counters in the core domain
    stat_counter u_fractions (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .step    (fraction_done),
        .count   (fractions)
    );

    stat_counter #(
        .STEP_WIDTH (3)
    ) u_events (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .step    (event_step),
        .count   (events)
    );

    stat_counter u_out_stalls (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .step    (out_stall),
        .count   (out_stalls)
    );

    // event flags
    // The write data are registered on axi_clk, so that no AXI input reaches a core_clk register.
    // A clear register holds for both core cycles of the next AXI cycle, so the clear acts only
    // in the first, while clear_seen has not yet taken clear_pending; an event in either cycle
    // keeps its flag.
    generate
        if (HAS_EVENT_FLAGS) begin : g_event_flags
            wire       clear_write = write_accept & write_event_flags & s_axi_wstrb[0];
            wire [2:0] event_now = {|tile_overflow, |tile_late, |tile_stall};
            wire [2:0] clear_now = event_clear & {3{~clear_seen}};
            reg  [2:0] clear_q;
            reg        pending_q;
            reg        seen_q;
            reg  [2:0] flags_q;

            always @(posedge axi_clk or negedge axi_core_rst_n) begin
                if (!axi_core_rst_n) begin
                    clear_q <= 3'd0;
                    pending_q <= 1'b0;
                end else begin
                    clear_q <= {3{clear_write}} & s_axi_wdata[2:0];
                    pending_q <= clear_write;
                end
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    seen_q <= 1'b0;
                    flags_q <= 3'd0;
                end else begin
                    seen_q <= clear_pending;
                    flags_q <= event_now | (event_flags & ~clear_now);
                end
            end

            assign event_clear = clear_q;
            assign clear_pending = pending_q;
            assign clear_seen = seen_q;
            assign event_flags = flags_q;
        end else begin : g_no_event_flags
            // continuous assignments, which hold from time zero in every simulator
            assign event_clear = 3'd0;
            assign clear_pending = 1'b0;
            assign clear_seen = 1'b0;
            assign event_flags = 3'd0;
        end
    endgenerate

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tile
            stat_counter u_stalls (
                .clk     (core_clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .step    (tile_stall[t]),
                .count   (tile_counts[96 * t +: 32])
            );

            stat_counter u_late (
                .clk     (core_clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .step    (tile_late[t]),
                .count   (tile_counts[96 * t + 32 +: 32])
            );

            stat_counter u_overflows (
                .clk     (core_clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .step    (tile_overflow[t]),
                .count   (tile_counts[96 * t + 64 +: 32])
            );
        end
    endgenerate

endmodule
