module clock_reset (
    input  core_clk,
    input  core_rst_n,
    input  s_axi_aclk,
    input  s_axi_aresetn,
    input  test_mode,
    output axi_clk,
    output core_rst_sync_n,
    output axi_core_rst_n,
    output axi_rst_n,
    output axi_response_rst_n
);

    // axi domain runs on core_clk in test mode
    clock_mux u_axi_clock_mux (
        .clk0    (s_axi_aclk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (axi_clk)
    );

    // core reset for the partitions and the core logic
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    // core reset for the register contents in the axi domain
    reset_sync u_axi_core_reset (
        .clk       (axi_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (axi_core_rst_n)
    );

    // axi channel reset
    reset_sync u_axi_reset (
        .clk       (axi_clk),
        .rst_in_n  (s_axi_aresetn),
        .test_mode (test_mode),
        .rst_out_n (axi_rst_n)
    );

    // axi response valids, cleared at once on assertion
    reset_sync #(
        .ASYNC_ASSERT (1)
    ) u_axi_response_reset (
        .clk       (axi_clk),
        .rst_in_n  (s_axi_aresetn),
        .test_mode (test_mode),
        .rst_out_n (axi_response_rst_n)
    );

endmodule
