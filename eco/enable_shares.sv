module enable_share #(
    parameter NAME = "gate"
) (
    input clk,
    input rst_n,
    input old_enable,
    input new_enable
);

    integer cycles = 0;
    integer old_open = 0;
    integer new_open = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            cycles <= cycles + 1;
            old_open <= old_open + (old_enable === 1'b1);
            new_open <= new_open + (new_enable === 1'b1);
        end
    end

    // printed after the bench's verdict, so the make targets skip these lines when they judge a run
    final begin
        $display("ENABLE %s open %0d of %0d cycles (%0.2f%%), release 1.1 %0d (%0.2f%%)", NAME, new_open, cycles,
                 100.0 * new_open / (cycles > 0 ? cycles : 1), old_open, 100.0 * old_open / (cycles > 0 ? cycles : 1));
    end

endmodule

bind rice_encoder enable_share #(.NAME ("u_run_gate")) u_run_share (
    .clk        (clk),
    .rst_n      (rst_n),
    .old_enable (~stall),
    .new_enable (u_run_gate.enable)
);

bind out_stream enable_share #(.NAME ("u_out_gate")) u_out_share (
    .clk        (clk),
    .rst_n      (rst_n),
    .old_enable (out_free),
    .new_enable (u_out_gate.enable)
);

bind row_merge enable_share #(.NAME ("u_job0_gate")) u_job0_share (
    .clk        (clk),
    .rst_n      (rst_n),
    .old_enable (issue | ~job0_valid),
    .new_enable (u_job0_gate.enable)
);

bind row_merge enable_share #(.NAME ("u_job1_gate")) u_job1_share (
    .clk        (clk),
    .rst_n      (rst_n),
    .old_enable (~job1_valid),
    .new_enable (u_job1_gate.enable)
);

bind row_merge enable_share #(.NAME ("u_merge_gate")) u_merge_share (
    .clk        (clk),
    .rst_n      (rst_n),
    .old_enable (~stall),
    .new_enable (u_merge_gate.enable)
);
