module sram_bucket (
    input         clk,
    input         wr_en,
    input  [9:0]  wr_addr,
    input  [15:0] wr_data,
    input         rd_en,
    input  [9:0]  rd_addr,
    output [15:0] rd_data
);

    wire [15:0] low_dout;
    wire [15:0] high_dout;
    wire [15:0] unused_low_upper_data;
    wire [15:0] unused_high_upper_data;
    wire [31:0] unused_low_read_data;
    wire [31:0] unused_high_read_data;
    reg         rd_pending;
    reg         rd_high;
    reg  [15:0] rd_word;

    // address bit 9 selects the macro; port 0 writes the lower half, port 1 reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_low (
        .clk0   (clk),
        .csb0   (~(wr_en & ~wr_addr[9])),
        .web0   (1'b0),
        .wmask0 (4'b0011),
        .addr0  (wr_addr[8:0]),
        .din0   ({16'd0, wr_data}),
        .dout0  (unused_low_read_data),
        .clk1   (clk),
        .csb1   (~(rd_en & ~rd_addr[9])),
        .addr1  (rd_addr[8:0]),
        .dout1  ({unused_low_upper_data, low_dout})
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_high (
        .clk0   (clk),
        .csb0   (~(wr_en & wr_addr[9])),
        .web0   (1'b0),
        .wmask0 (4'b0011),
        .addr0  (wr_addr[8:0]),
        .din0   ({16'd0, wr_data}),
        .dout0  (unused_high_read_data),
        .clk1   (clk),
        .csb1   (~(rd_en & rd_addr[9])),
        .addr1  (rd_addr[8:0]),
        .dout1  ({unused_high_upper_data, high_dout})
    );

    // read data register at the macro edge, fed by the macro that the registered bit 9 names
    always @(posedge clk) begin
        rd_pending <= rd_en;
    end

    always @(posedge clk) begin
        if (rd_en) begin
            rd_high <= rd_addr[9];
        end
    end

    always @(posedge clk) begin
        if (rd_pending) begin
            rd_word <= rd_high ? high_dout : low_dout;
        end
    end

    assign rd_data = rd_word;

endmodule
