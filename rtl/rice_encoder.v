module rice_encoder #(
    parameter RICE_K = 5
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [11:0]  frame_rows_m1,

    input              in_valid,
    input              in_eof,
    input      [11:0]  in_row,
    input      [1:0]   in_tile,
    input      [7:0]   in_addr,
    input      [15:0]  in_data,
    output             stall,

    output reg         out_valid,
    output reg         out_eof,
    output reg [175:0] out_code,
    output reg [23:0]  out_length,
    output reg [7:0]   out_total,
    output reg [2:0]   out_events,
    input              out_ready
);

    localparam TAIL_WIDTH = RICE_K + 5;
    localparam [5:0] ESCAPE_LENGTH = 6'd44;
    localparam [5:0] BASE_LENGTH = RICE_K + 5;

    assign stall = out_valid & ~out_ready;

    // stage 1: pixel decode and runs
    reg         run_valid;
    reg         run_eof;
    reg  [3:0]  run_event;
    reg  [24:0] run0;
    reg  [23:0] run1;
    reg  [23:0] run2;
    reg  [23:0] run3;
    reg  [15:0] run_pixels;
    reg  [24:0] last_event;

    wire [21:0] base = {in_row, in_tile, in_addr};
    wire [12:0] frame_rows = {1'b0, frame_rows_m1} + 13'd1;
    wire [3:0]  hit = {in_data[15:14] != 2'd0, in_data[11:10] != 2'd0,
                       in_data[7:6] != 2'd0, in_data[3:2] != 2'd0} & ~{4{in_eof}};

    // last_event holds the pixel index of the previous event, all ones at the
    // start of a frame, so a run is the lane's index plus its complement
    wire [24:0] last_inverse = ~last_event;
    wire [24:0] frame_distance = {frame_rows, 12'd0} + last_inverse;

    // lanes share one sum of the upper bits, with and without the carry of the lower two
    wire [22:0] high_sum = {1'b0, base} + last_inverse[24:2];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] high_sum_wide = {base, 1'b1} + {last_inverse[23:2], 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [21:0] high_sum_carry = high_sum_wide[22:1];
    wire [2:0]  low1 = {1'b0, last_inverse[1:0]} + 3'd1;
    wire [2:0]  low2 = {1'b0, last_inverse[1:0]} + 3'd2;
    wire [2:0]  low3 = {1'b0, last_inverse[1:0]} + 3'd3;

    wire [24:0] word_distance = {high_sum, last_inverse[1:0]};
    wire [24:0] distance0 = in_eof ? frame_distance : word_distance;
    wire [23:0] distance1 = {low1[2] ? high_sum_carry : high_sum[21:0], low1[1:0]};
    wire [23:0] distance2 = {low2[2] ? high_sum_carry : high_sum[21:0], low2[1:0]};
    wire [23:0] distance3 = {low3[2] ? high_sum_carry : high_sum[21:0], low3[1:0]};

    // a later lane's event follows an event of this frame, so its run fits in 24 bits
    wire [23:0] lane1_run = hit[0] ? 24'd0 : distance1;
    wire [23:0] lane2_run = hit[1] ? 24'd0 : hit[0] ? 24'd1 : distance2;
    wire [23:0] lane3_run = hit[2] ? 24'd0 : hit[1] ? 24'd1 : hit[0] ? 24'd2 : distance3;

    reg  [24:0] next_event;

    always @(*) begin
        if (in_eof) begin
            next_event = {25{1'b1}};
        end else if (hit[3]) begin
            next_event = {1'b0, base, 2'd3};
        end else if (hit[2]) begin
            next_event = {1'b0, base, 2'd2};
        end else if (hit[1]) begin
            next_event = {1'b0, base, 2'd1};
        end else if (hit[0]) begin
            next_event = {1'b0, base, 2'd0};
        end else begin
            next_event = last_event;
        end
    end

    // the stages load only while a word arrives or is held, because their
    // registers are read with the word's valid bit alone
    wire advance = ~stall & (in_valid | run_valid | out_valid);
    wire run_clk;

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid <= 1'b0;
            run_eof <= 1'b0;
            run_event <= 4'd0;
            run0 <= 25'd0;
            run1 <= 24'd0;
            run2 <= 24'd0;
            run3 <= 24'd0;
            run_pixels <= 16'd0;
            last_event <= {25{1'b1}};
        end else begin
            run_valid <= in_valid;
            run_eof <= in_eof;
            run_event <= {hit[3:1], hit[0] | in_eof};
            run0 <= distance0;
            run1 <= lane1_run;
            run2 <= lane2_run;
            run3 <= lane3_run;
            run_pixels <= in_eof ? 16'd0 : in_data;
            if (in_valid) begin
                last_event <= next_event;
            end
        end
    end

    // stage 2: code words and lengths, codes aligned to bit 43
    function [49:0] rice_code;
        input        event_flag;
        input [24:0] run;
        input [3:0]  pixel;
        reg          escape;
        reg   [3:0]  quotient;
        reg   [TAIL_WIDTH-1:0] tail;
        reg   [43:0] code;
        reg   [5:0]  length;
        begin
            escape = run[24:RICE_K+4] != 0;
            quotient = run[RICE_K+3:RICE_K];
            tail = {1'b0, run[RICE_K-1:0], pixel};
            if (escape) begin
                code = {16'hFFFF, run[23:0], pixel};
                length = ESCAPE_LENGTH;
            end else begin
                code = ~({44{1'b1}} >> quotient) | ({tail, {(44-TAIL_WIDTH){1'b0}}} >> quotient);
                length = BASE_LENGTH + {2'd0, quotient};
            end
            rice_code = {code, event_flag ? length : 6'd0};
        end
    endfunction

    wire [49:0] lane0 = rice_code(run_event[0], run0, run_pixels[3:0]);
    wire [49:0] lane1 = rice_code(run_event[1], {1'b0, run1}, run_pixels[7:4]);
    wire [49:0] lane2 = rice_code(run_event[2], {1'b0, run2}, run_pixels[11:8]);
    wire [49:0] lane3 = rice_code(run_event[3], {1'b0, run3}, run_pixels[15:12]);

    wire [7:0] total = {2'd0, lane0[5:0]} + {2'd0, lane1[5:0]} + {2'd0, lane2[5:0]} + {2'd0, lane3[5:0]};
    wire [2:0] events = run_eof ? 3'd0
                      : {2'd0, run_event[0]} + {2'd0, run_event[1]} + {2'd0, run_event[2]} + {2'd0, run_event[3]};

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_eof <= 1'b0;
            out_code <= 176'd0;
            out_length <= 24'd0;
            out_total <= 8'd0;
            out_events <= 3'd0;
        end else begin
            out_valid <= run_valid;
            out_eof <= run_eof;
            out_code <= {lane3[49:6], lane2[49:6], lane1[49:6], lane0[49:6]};
            out_length <= {lane3[5:0], lane2[5:0], lane1[5:0], lane0[5:0]};
            out_total <= total;
            out_events <= events;
        end
    end

endmodule
