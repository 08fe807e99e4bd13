module sync_2ff (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    wire first;

    sky130_fd_sc_hd__dfrtp_1 u_first (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (first)
    );

    sky130_fd_sc_hd__dfrtp_1 u_second (
        .CLK     (clk),
        .D       (first),
        .RESET_B (rst_n),
        .Q       (q)
    );

endmodule
