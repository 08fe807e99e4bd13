module bit_packer (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             in_valid,
    input      [175:0] in_code,
    input      [23:0] in_length,
    input      [7:0]  in_total,
    input             in_last,
    input      [2:0]  in_events,
    output            in_ready,
    output reg [2:0]  event_step,

    input             word_space,
    input             last_space,
    output reg        reserve_word,
    output reg        reserve_last,

    output reg        word_valid,
    output reg [63:0] word_data,
    output reg        word_last
);

    reg [5:0]  fill;
    reg        partial;
    reg [3:0]  remaining;
    reg [7:0]  remaining_total;
    reg        flush_pending;

    reg         op_valid;
    reg [175:0] op_code;
    reg [27:0]  op_position;
    reg         op_emit;
    reg         op_last;
    reg [63:0]  accumulator;

    // stage 1: bit offsets
    wire [5:0] length0 = in_length[5:0];
    wire [5:0] length1 = in_length[11:6];
    wire [5:0] length2 = in_length[17:12];
    wire [5:0] length3 = in_length[23:18];
    wire [3:0] nonzero = {length3 != 6'd0, length2 != 6'd0, length1 != 6'd0, length0 != 6'd0};
    wire [3:0] lanes = partial ? remaining : nonzero;
    wire [7:0] lanes_total = partial ? remaining_total : in_total;

    wire [6:0] masked0 = lanes[0] ? {1'b0, length0} : 7'd0;
    wire [6:0] masked1 = lanes[1] ? {1'b0, length1} : 7'd0;
    wire [6:0] masked2 = lanes[2] ? {1'b0, length2} : 7'd0;
    wire [6:0] offset1 = masked0;
    wire [6:0] offset2 = masked0 + masked1;
    wire [6:0] offset3 = offset2 + masked2;

    // a cycle takes every remaining code that fits below two words, else only the first
    wire       fits = ({2'd0, fill} + lanes_total) <= 8'd127;
    wire [3:0] first = lanes & ~(lanes - 4'd1);
    wire [5:0] first_length = ({6{first[0]}} & length0) | ({6{first[1]}} & length1)
                            | ({6{first[2]}} & length2) | ({6{first[3]}} & length3);
    wire [3:0] take = fits ? lanes : first;
    wire [6:0] taken = fits ? lanes_total[6:0] : {1'b0, first_length};
    wire [6:0] filled = {1'b0, fill} + taken;

    wire go = word_space & (~in_last | last_space) & ~flush_pending;
    wire advance = in_valid & go;
    wire consume = advance & fits;
    wire flush = flush_pending & word_space;
    wire spill = filled[6] & (filled[5:0] != 6'd0);
    wire emit = filled[6] | (consume & in_last);

    assign in_ready = go & fits;

    // counts and reservations are taken a cycle late, which the space checks allow for
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_step <= 3'd0;
            reserve_word <= 1'b0;
            reserve_last <= 1'b0;
        end else begin
            event_step <= consume ? in_events : 3'd0;
            reserve_word <= (advance & emit) | flush;
            reserve_last <= consume & in_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 6'd0;
            partial <= 1'b0;
            remaining <= 4'd0;
            remaining_total <= 8'd0;
            flush_pending <= 1'b0;
        end else if (flush) begin
            fill <= 6'd0;
            flush_pending <= 1'b0;
        end else if (advance) begin
            partial <= ~fits;
            remaining <= lanes & ~first;
            remaining_total <= lanes_total - {2'd0, first_length};
            if (consume & in_last & ~spill) begin
                fill <= 6'd0;
            end else begin
                fill <= filled[5:0];
            end
            flush_pending <= consume & in_last & spill;
        end
    end

    wire op_clk;

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (advance | flush),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_code <= 176'd0;
            op_position <= 28'd0;
            op_emit <= 1'b0;
            op_last <= 1'b0;
        end else begin
            op_code <= in_code & {{44{take[3] & ~flush}}, {44{take[2] & ~flush}},
                                  {44{take[1] & ~flush}}, {44{take[0] & ~flush}}};
            op_position <= {{1'b0, fill} + offset3, {1'b0, fill} + offset2,
                            {1'b0, fill} + offset1, {1'b0, fill}};
            op_emit <= flush | emit;
            op_last <= flush | (consume & in_last & ~spill);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= advance | flush;
        end
    end

    // stage 2: shift and merge into the packed word
    reg [127:0] placed;
    integer i;

    always @(*) begin
        placed = 128'd0;
        for (i = 0; i < 4; i = i + 1) begin
            placed = placed | ({op_code[44 * i +: 44], 84'd0} >> op_position[7 * i +: 7]);
        end
    end

    wire [127:0] merged = {accumulator, 64'd0} | placed;
    wire accumulator_clk;
    wire word_clk;

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (op_valid & op_emit),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 64'd0;
        end else begin
            accumulator <= op_emit ? merged[63:0] : merged[127:64];
        end
    end

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_data <= 64'd0;
            word_last <= 1'b0;
        end else begin
            word_data <= merged[127:64];
            word_last <= op_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= op_valid & op_emit;
        end
    end

endmodule
