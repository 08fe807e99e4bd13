module ingress_fifo (
    input         link_clk,
    input         link_reset_n,
    input         link_valid,
    input  [31:0] link_data,
    output reg    link_credit,

    input         core_clk,
    input         read_reset_n,
    input         power_reset_n,
    input         core_running,
    input         read_ready,
    output reg    head_valid,
    output [31:0] head_data,

    input         scan_en,
    input         test_mode
);

    integer i;

    // link side
    wire        acknowledge_n;
    reg         valid_q;
    reg  [31:0] data_q;
    reg  [4:0]  write_pointer;
    reg  [4:0]  write_gray;
    reg  [4:0]  credit_pointer;
    reg  [4:0]  read_seen;
    wire [4:0]  read_gray_sync;
    wire        core_running_sync;
    wire [4:0]  next_write = write_pointer + 5'd1;
    reg  [4:0]  read_binary_sync;
    wire [4:0]  outstanding = credit_pointer - read_seen;
    wire        grant = link_reset_n & acknowledge_n & core_running_sync & (outstanding != 5'd16);

    // the write side clears its pointers only once the read side is seen in reset
    reset_sync u_acknowledge (
        .clk       (link_clk),
        .rst_in_n  (read_reset_n),
        .test_mode (test_mode),
        .rst_out_n (acknowledge_n)
    );

    sync_2ff u_core_running (
        .clk   (link_clk),
        .rst_n (link_reset_n),
        .d     (core_running),
        .q     (core_running_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_sync
            sync_2ff u_sync (
                .clk   (link_clk),
                .rst_n (acknowledge_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    always @* begin
        read_binary_sync[4] = read_gray_sync[4];
        for (i = 3; i >= 0; i = i - 1) begin
            read_binary_sync[i] = read_binary_sync[i + 1] ^ read_gray_sync[i];
        end
    end

    always @(posedge link_clk or negedge link_reset_n) begin
        if (!link_reset_n) begin
            valid_q <= 1'b0;
            link_credit <= 1'b0;
        end else begin
            valid_q <= link_valid;
            link_credit <= grant;
        end
    end

    always @(posedge link_clk) begin
        data_q <= link_data;
    end

    // one more stage after the synchronizer, so that the jump of the read pointer at a
    // link reset arrives no earlier than the acknowledge that masks it
    always @(posedge link_clk or negedge acknowledge_n) begin
        if (!acknowledge_n) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
            credit_pointer <= 5'd0;
            read_seen <= 5'd0;
        end else begin
            if (valid_q) begin
                write_pointer <= next_write;
                write_gray <= next_write ^ (next_write >> 1);
            end

            if (grant) begin
                credit_pointer <= credit_pointer + 5'd1;
            end

            read_seen <= read_binary_sync;
        end
    end

    // storage, one gated entry per slot
    wire [511:0] slots;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_slot
            wire        slot_clk;
            reg  [31:0] record;

            clock_gate u_gate (
                .clk         (link_clk),
                .enable      (valid_q & (write_pointer[3:0] == e)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                record <= data_q;
            end

            assign slots[32 * e +: 32] = record;
        end
    endgenerate

    // core side
    reg  [4:0]  read_pointer;
    reg  [4:0]  read_gray;
    reg  [31:0] head;
    wire [4:0]  write_gray_sync;
    reg  [4:0]  write_binary_sync;
    wire [4:0]  next_read = read_pointer + 5'd1;
    wire        filled = write_binary_sync != read_pointer;
    wire        pop = head_valid & read_ready;
    wire        load = filled & core_running & (~head_valid | read_ready);
    wire        head_clk;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_sync
            sync_2ff u_sync (
                .clk   (core_clk),
                .rst_n (read_reset_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
        end
    endgenerate

    always @* begin
        write_binary_sync[4] = write_gray_sync[4];
        for (i = 3; i >= 0; i = i - 1) begin
            write_binary_sync[i] = write_binary_sync[i + 1] ^ write_gray_sync[i];
        end
    end

    always @(posedge core_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else if (load) begin
            read_pointer <= next_read;
            read_gray <= next_read ^ (next_read >> 1);
        end
    end

    // The output register keeps its record through a link reset alone, since that record's
    // credit has already been returned. Only the overlap of both resets (power-up) empties it.
    always @(posedge core_clk or negedge power_reset_n) begin
        if (!power_reset_n) begin
            head_valid <= 1'b0;
        end else if (load) begin
            head_valid <= 1'b1;
        end else if (pop) begin
            head_valid <= 1'b0;
        end
    end

    clock_gate u_head_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head <= slots[32 * read_pointer[3:0] +: 32];
    end

    assign head_data = head;

endmodule
