module gated_bank_check #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}},
    parameter             NAME = "bank"
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             old_enable,
    input             read,
    input [WIDTH-1:0] next,
    input [WIDTH-1:0] value
);

    // the value that the bank would hold behind the enable of release 1.1
    reg [WIDTH-1:0] shadow;
    reg             armed = 1'b0;

    // Checks start at the first falling edge of the reset. A two-state simulator starts the
    // synchronized reset low without an edge, and a bank behind a closed gate then keeps its
    // start value until that first real reset.
    always @(negedge rst_n) begin
        armed <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= RESET;
        end else if (old_enable | scan_en) begin
            shadow <= next;
        end
    end

    always @(posedge clk) begin
        if (armed & rst_n & read) begin
            assert (value == shadow)
                else $error("%s read while stale: %h where release 1.1 holds %h", NAME, value, shadow);
        end
    end

endmodule
