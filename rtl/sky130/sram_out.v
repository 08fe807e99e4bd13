module sram_out (
    input         clk,
    input         en,
    input         wr_en,
    input  [7:0]  addr,
    input  [63:0] wr_data,
    output [63:0] rd_data
);

    wire [63:0] macro_dout;
    wire [63:0] unused_read_data;
    wire        read = en & ~wr_en;
    reg         rd_pending;
    reg  [63:0] rd_word;

    // one byte lane per macro, upper address bits at 0
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
                .clk0   (clk),
                .csb0   (~en),
                .web0   (~wr_en),
                .wmask0 (1'b1),
                .addr0  ({2'b00, addr}),
                .din0   (wr_data[8 * lane + 7:8 * lane]),
                .dout0  (macro_dout[8 * lane + 7:8 * lane]),
                .clk1   (clk),
                .csb1   (1'b1),
                .addr1  (10'd0),
                .dout1  (unused_read_data[8 * lane + 7:8 * lane])
            );
        end
    endgenerate

    // read data register at the macro edge
    always @(posedge clk) begin
        rd_pending <= read;
    end

    always @(posedge clk) begin
        if (rd_pending) begin
            rd_word <= macro_dout;
        end
    end

    assign rd_data = rd_word;

endmodule
