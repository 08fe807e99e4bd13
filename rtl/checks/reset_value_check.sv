module reset_value_check #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}},
    parameter             NAME = "register"
) (
    input             clk,
    input             rst_n,
    input [WIDTH-1:0] value
);

    reg armed = 1'b0;

    // armed at the first falling edge of the reset, as in gated_bank_check
    always @(negedge rst_n) begin
        armed <= 1'b1;
    end

    // The clock runs through every core reset, so a register that lost its reset would take its
    // next value from the reset state at the first edge and hide the fault from every port.
    // Its value is therefore checked at each edge while the reset is held.
    always @(posedge clk) begin
        if (armed & ~rst_n) begin
            assert (value == RESET)
                else $error("%s at %h in reset, where its reset value is %h", NAME, value, RESET);
        end
    end

endmodule
