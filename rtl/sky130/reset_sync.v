module reset_sync #(
    parameter ASYNC_ASSERT = 0
) (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    wire first;
    wire second;

    // Both edges of the reset are normally taken through the flops, so no asynchronous clear.
    // With ASYNC_ASSERT the flops clear at once and only the release waits for the clock.
    sky130_fd_sc_hd__dfrtp_1 u_first (
        .CLK     (clk),
        .D       (ASYNC_ASSERT ? 1'b1 : rst_in_n),
        .RESET_B (ASYNC_ASSERT ? rst_in_n : 1'b1),
        .Q       (first)
    );

    sky130_fd_sc_hd__dfrtp_1 u_second (
        .CLK     (clk),
        .D       (first),
        .RESET_B (ASYNC_ASSERT ? rst_in_n : 1'b1),
        .Q       (second)
    );

    // port passes straight through in test mode
    sky130_fd_sc_hd__mux2_4 u_bypass (
        .A0 (second),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
