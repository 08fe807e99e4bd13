module out_stream (
    input             clk,
    input             rst_n,
    input             scan_en,

    output            fetch,
    input             fetch_taken,
    input             read_valid,
    input      [63:0] read_data,
    input             read_last,

    output reg [63:0] out_data,
    output reg        out_valid,
    output reg        out_last,
    input             out_ready,

    output            fraction_done,
    output            out_stall
);

    // output register and two prefetched words
    reg  [1:0]  in_flight;
    reg  [64:0] queue0;
    reg  [64:0] queue1;
    reg  [1:0]  queued;

    wire transfer = out_valid & out_ready;
    wire [2:0] held = {2'd0, out_valid} + {1'b0, queued} + {1'b0, in_flight};

    // a slot freed by this cycle's transfer can be refilled at once
    assign fetch = (held < 3'd3) | ((held == 3'd3) & transfer);

    wire out_free = ~out_valid | transfer;
    wire take_queue = out_free & (queued != 2'd0);
    wire take_read = out_free & (queued == 2'd0) & read_valid;
    wire queue_read = read_valid & ~take_read;
    wire out_next = take_queue | take_read;

    // queue0 is the head
    wire queue0_load = (take_queue & (queued == 2'd2)) | (queue_read & ((queued == 2'd0) | ((queued == 2'd1) & take_queue)));
    wire queue1_load = queue_read & (((queued == 2'd1) & ~take_queue) | (queued == 2'd2));
    wire [64:0] queue0_next = (take_queue & (queued == 2'd2)) ? queue1 : {read_last, read_data};

    wire out_clk;
    wire queue0_clk;
    wire queue1_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_free & (out_valid | out_next)),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_queue0_gate (
        .clk         (clk),
        .enable      (queue0_load),
        .test_enable (scan_en),
        .gated_clk   (queue0_clk)
    );

    clock_gate u_queue1_gate (
        .clk         (clk),
        .enable      (queue1_load),
        .test_enable (scan_en),
        .gated_clk   (queue1_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 64'd0;
            out_last <= 1'b0;
        end else begin
            out_valid <= out_next;
            if (take_queue) begin
                {out_last, out_data} <= queue0;
            end else if (take_read) begin
                {out_last, out_data} <= {read_last, read_data};
            end
        end
    end

    always @(posedge queue0_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0 <= 65'd0;
        end else begin
            queue0 <= queue0_next;
        end
    end

    always @(posedge queue1_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue1 <= 65'd0;
        end else begin
            queue1 <= {read_last, read_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 2'd0;
            in_flight <= 2'd0;
        end else begin
            queued <= queued + {1'b0, queue_read} - {1'b0, take_queue};
            in_flight <= in_flight + {1'b0, fetch_taken} - {1'b0, read_valid};
        end
    end

    assign fraction_done = transfer & out_last;
    assign out_stall = out_valid & ~out_ready;

endmodule
