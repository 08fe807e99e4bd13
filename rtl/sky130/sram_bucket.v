module sram_bucket (
    input         clk,
    input         wr_en,
    input  [8:0]  wr_addr,
    input  [31:0] wr_data,
    input         rd_en,
    input  [8:0]  rd_addr,
    output [31:0] rd_data
);

    wire [31:0] macro_dout;
    wire [31:0] unused_read_data;
    reg         rd_pending;
    reg  [31:0] rd_word;

    // port 0 writes, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (unused_read_data),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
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
