module fraction_framer #(
    parameter RICE_K = 5
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [11:0]  frame_rows_m1,
    input  [7:0]   fraction_frames_m1,
    input          merge_started,
    input  [7:0]   merge_frame_tag,

    input          in_valid,
    input          in_eof,
    input  [175:0] in_code,
    input  [23:0]  in_length,
    input  [7:0]   in_total,
    input  [2:0]   in_events,
    output         in_ready,

    output         out_valid,
    output [175:0] out_code,
    output [23:0]  out_length,
    output [7:0]   out_total,
    output         out_last,
    output [2:0]   out_events,
    input          out_ready
);

    localparam [15:0] SYNC_PATTERN = 16'hE5C0;
    localparam [2:0] HEADER_RICE_K = RICE_K;

    reg        open;
    reg [7:0]  frame_count;
    reg [15:0] fraction_number;
    reg [7:0]  frame_tag;

    wire [63:0] header = {SYNC_PATTERN, fraction_number, frame_tag, fraction_frames_m1,
                          HEADER_RICE_K, 1'b0, frame_rows_m1};

    // the header goes through the packer as a 44-bit and a 20-bit code
    assign out_valid = in_valid;
    assign out_code = open ? in_code : {88'd0, header[19:0], 24'd0, header[63:20]};
    assign out_length = open ? in_length : {12'd0, 6'd20, 6'd44};
    assign out_total = open ? in_total : 8'd64;
    assign out_events = open ? in_events : 3'd0;
    assign out_last = open & in_eof & (frame_count == fraction_frames_m1);
    assign in_ready = open & out_ready;

    wire accept = in_valid & out_ready;
    wire state_clk;

    clock_gate u_state_gate (
        .clk         (clk),
        .enable      (accept | ~merge_started),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            frame_count <= 8'd0;
            fraction_number <= 16'd0;
            frame_tag <= 8'd0;
        end else if (!merge_started) begin
            frame_tag <= merge_frame_tag;
        end else if (!open) begin
            open <= 1'b1;
        end else if (in_eof) begin
            frame_tag <= (frame_tag == 8'd254) ? 8'd0 : frame_tag + 8'd1;
            if (out_last) begin
                open <= 1'b0;
                frame_count <= 8'd0;
                fraction_number <= fraction_number + 16'd1;
            end else begin
                frame_count <= frame_count + 8'd1;
            end
        end
    end

endmodule
