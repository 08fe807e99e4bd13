module stat_counter #(
    parameter STEP_WIDTH = 1
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,
    input [STEP_WIDTH-1:0] step,
    output reg [31:0]      count
);

    wire gated_clk;

    // a single-bit step only opens the clock, so it stays out of the carry chain
    wire [31:0] increment = (STEP_WIDTH == 1) ? 32'd1 : {{(32-STEP_WIDTH){1'b0}}, step};

    clock_gate u_gate (
        .clk         (clk),
        .enable      (|step),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count <= count + increment;
        end
    end

endmodule
