module sram_out (
    input         clk,
    input         en,
    input         wr_en,
    input  [7:0]  addr,
    input  [63:0] wr_data,
    output [63:0] rd_data
);

    wire [63:0] macro_dout;
    wire        write = en & wr_en;
    wire        read = en & ~wr_en;
    reg         rd_pending;
    reg  [63:0] rd_word;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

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
