module reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    wire first;
    wire second;

    // both edges of the reset are taken through the flops, so no asynchronous clear
    sky130_fd_sc_hd__dfrtp_1 u_first (
        .CLK     (clk),
        .D       (rst_in_n),
        .RESET_B (1'b1),
        .Q       (first)
    );

    sky130_fd_sc_hd__dfrtp_1 u_second (
        .CLK     (clk),
        .D       (first),
        .RESET_B (1'b1),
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
