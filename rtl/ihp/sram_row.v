module sram_row (
    input         clk,
    input         wr_en,
    input  [7:0]  wr_addr,
    input  [15:0] wr_data,
    input         rd_en,
    input  [7:0]  rd_addr,
    output [15:0] rd_data
);

    wire [15:0] macro_dout;
    wire [15:0] unused_read_data;
    reg         rd_pending;
    reg  [15:0] rd_word;

    // port a reads, port b writes
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (16'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (16'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_read_data),
        .B_BM        ({16{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    // read data register at the macro edge
    always @(posedge clk) begin
        rd_pending <= rd_en;
    end

    always @(posedge clk) begin
        if (rd_pending) begin
            rd_word <= macro_dout;
        end
    end

    assign rd_data = rd_word;

endmodule
