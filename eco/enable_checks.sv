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

// encoder stages behind u_run_gate
bind rice_encoder gated_bank_check #(
    .WIDTH (1),
    .NAME  ("u_run_gate run_valid")
) u_run_valid_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (1'b1),
    .next       (in_valid),
    .value      (run_valid)
);

bind rice_encoder gated_bank_check #(
    .WIDTH (25),
    .RESET ({25{1'b1}}),
    .NAME  ("u_run_gate last_event")
) u_last_event_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (1'b1),
    .next       (in_valid ? next_event : last_event),
    .value      (last_event)
);

bind rice_encoder gated_bank_check #(
    .WIDTH (118),
    .NAME  ("u_run_gate run stage")
) u_run_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (run_valid),
    .next       ({in_eof, hit[3:1], hit[0] | in_eof, distance0, lane1_run, lane2_run, lane3_run, in_eof ? 16'd0 : in_data}),
    .value      ({run_eof, run_event, run0, run1, run2, run3, run_pixels})
);

bind rice_encoder gated_bank_check #(
    .WIDTH (1),
    .NAME  ("u_run_gate out_valid")
) u_out_valid_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (1'b1),
    .next       (run_valid),
    .value      (out_valid)
);

bind rice_encoder gated_bank_check #(
    .WIDTH (212),
    .NAME  ("u_run_gate code stage")
) u_code_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (out_valid),
    .next       ({run_eof, lane3[49:6], lane2[49:6], lane1[49:6], lane0[49:6],
                  lane3[5:0], lane2[5:0], lane1[5:0], lane0[5:0], total, events}),
    .value      ({out_eof, out_code, out_length, out_total, out_events})
);

// output register behind u_out_gate, whose value never differs
bind out_stream gated_bank_check #(
    .WIDTH (66),
    .NAME  ("u_out_gate output register")
) u_out_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (out_free),
    .read       (1'b1),
    .next       ({take_queue | take_read, take_queue ? queue0 : take_read ? {read_last, read_data} : {out_last, out_data}}),
    .value      ({out_valid, out_last, out_data})
);

// job banks behind u_job0_gate and u_job1_gate
bind row_merge gated_bank_check #(
    .WIDTH (49),
    .NAME  ("u_job0_gate job0")
) u_job0_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (issue | ~job0_valid),
    .read       (job0_valid),
    .next       (job0_load ? (job1_valid ? {job1_eof, job1_row, job1_words} : {last_row, row, new_words})
                           : {job0_eof, job0_row, words_after}),
    .value      ({job0_eof, job0_row, job0_words})
);

bind row_merge gated_bank_check #(
    .WIDTH (49),
    .NAME  ("u_job1_gate job1")
) u_job1_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~job1_valid),
    .read       (job1_valid),
    .next       ({last_row, row, new_words}),
    .value      ({job1_eof, job1_row, job1_words})
);

// merge register behind u_merge_gate
bind row_merge gated_bank_check #(
    .WIDTH (1),
    .NAME  ("u_merge_gate merge_valid")
) u_merge_valid_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (1'b1),
    .next       (load),
    .value      (merge_valid)
);

bind row_merge gated_bank_check #(
    .WIDTH (39),
    .NAME  ("u_merge_gate merge register")
) u_merge_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~stall),
    .read       (merge_valid),
    .next       (next_entry),
    .value      ({merge_eof, merge_row, merge_tile, merge_addr, merge_data})
);
