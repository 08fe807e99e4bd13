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

    // three prefetched words, and the count of words held or in flight
    reg  [2:0]  held;
    reg  [64:0] queue0;
    reg  [64:0] queue1;
    reg  [64:0] queue2;
    reg  [1:0]  queued;

    wire transfer = out_valid & out_ready;

    // Fetch on the registered count alone, which keeps out_ready off the banks' inputs. Four
    // words cover the two-cycle read and still leave a word a cycle.
    assign fetch = ~held[2];

    wire out_free = ~out_valid | transfer;
    wire take_queue = out_free & (queued != 2'd0);
    wire take_read = out_free & (queued == 2'd0) & read_valid;
    wire queue_read = read_valid & ~take_read;
    wire out_next = take_queue | take_read;

    // queue0 is the head, and a read joins behind the words that stay
    wire [1:0] queue_slot = queued - {1'b0, take_queue};
    wire queue0_load = (take_queue & (queued != 2'd1)) | (queue_read & (queue_slot == 2'd0));
    wire queue1_load = (take_queue & (queued == 2'd3)) | (queue_read & (queue_slot == 2'd1));
    wire queue2_load = queue_read & (queue_slot == 2'd2);
    wire [64:0] queue0_next = (take_queue & (queued != 2'd1)) ? queue1 : {read_last, read_data};
    wire [64:0] queue1_next = (take_queue & (queued == 2'd3)) ? queue2 : {read_last, read_data};

    wire out_clk;
    wire queue0_clk;
    wire queue1_clk;
    wire queue2_clk;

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

    clock_gate u_queue2_gate (
        .clk         (clk),
        .enable      (queue2_load),
        .test_enable (scan_en),
        .gated_clk   (queue2_clk)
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
            queue1 <= queue1_next;
        end
    end

    always @(posedge queue2_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue2 <= 65'd0;
        end else begin
            queue2 <= {read_last, read_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 2'd0;
            held <= 3'd0;
        end else begin
            queued <= queued + {1'b0, queue_read} - {1'b0, take_queue};
            held <= held + {2'd0, fetch_taken} - {2'd0, transfer};
        end
    end

    assign fraction_done = transfer & out_last;
    assign out_stall = out_valid & ~out_ready;

endmodule
