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
    wire [15:0] unused_upper_data;
    wire [31:0] unused_read_data;
    reg         rd_pending;
    reg  [15:0] rd_word;

    // port 0 writes the lower half, port 1 reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'b0011),
        .addr0  (wr_addr),
        .din0   ({16'd0, wr_data}),
        .dout0  (unused_read_data),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  ({unused_upper_data, macro_dout})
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
