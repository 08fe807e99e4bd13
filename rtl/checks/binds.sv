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
    .old_enable (issue | ~job0_valid | join0),
    .read       (job0_valid),
    .next       (job0_load ? (job1_valid ? {job1_eof | (join1 & step_eof), job1_row, job1_joined} : {step_eof, current, new_words})
                           : (join0 ? {step_eof, job0_row, job0_joined} : {job0_eof, job0_row, words_after})),
    .value      ({job0_eof, job0_row, job0_words})
);

bind row_merge gated_bank_check #(
    .WIDTH (49),
    .NAME  ("u_job1_gate job1")
) u_job1_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .old_enable (~job1_valid | (join1 & ~job_done)),
    .read       (job1_valid),
    .next       (join1 ? {step_eof, job1_row, job1_joined} : {step_eof, current, new_words}),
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

// valid bits of the job banks through a core reset
bind row_merge reset_value_check #(
    .WIDTH (2),
    .NAME  ("u_row_merge job1_valid, job0_valid")
) u_job_valid_reset_check (
    .clk   (clk),
    .rst_n (rst_n),
    .value ({job1_valid, job0_valid})
);
