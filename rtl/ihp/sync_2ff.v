module sync_2ff (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    wire first;

    sg13g2_dfrbpq_1 u_first (
        .CLK     (clk),
        .D       (d),
        .RESET_B (rst_n),
        .Q       (first)
    );

    sg13g2_dfrbpq_1 u_second (
        .CLK     (clk),
        .D       (first),
        .RESET_B (rst_n),
        .Q       (q)
    );

endmodule
