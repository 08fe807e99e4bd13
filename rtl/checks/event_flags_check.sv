module event_flags_check (
    input        axi_clk,
    input        axi_rst_n,
    input        core_clk,
    input        core_rst_n,
    input        write_valid,
    input        write_ready,
    input [11:0] write_address,
    input [3:0]  write_strobes,
    input [31:0] write_data,
    input        read_valid,
    input        read_ready,
    input [11:0] read_address,
    input [31:0] read_data,
    input [3:0]  stall,
    input [3:0]  late,
    input [3:0]  overflow,
    input [2:0]  flags
);

    localparam [9:0] INDEX_EVENT_FLAGS = 10'h00A;

    reg         armed = 1'b0;
    longint     core_edge = 0;
    reg  [2:0]  model;
    reg  [2:0]  events_before [2];

    // clears, numbered as they are accepted
    int         clears = 0;
    int         clears_applied = 0;
    reg  [2:0]  clear_mask = 3'd0;
    longint     clear_edge = -100;
    reg         read_due = 1'b0;
    reg  [31:0] read_expected;

    // placements of events against the accepting edge E of a clear
    int         cleared_at_edge = 0;
    int         kept_first_cycle = 0;
    int         kept_second_cycle = 0;
    int         back_to_back = 0;

    wire [2:0]  events = {|overflow, |late, |stall};

    // Checks start once the core reset is seen at a clock edge, where the model takes its reset
    // value. A two-state simulator may start the reset low without a falling edge.
    always @(posedge core_clk) begin
        if (!core_rst_n && page_store::HAS_EVENT_FLAGS)
            armed <= 1'b1;
    end

    // AXI side: the clear and the read of EVENT_FLAGS accepted at this edge
    always @(posedge axi_clk) begin
        if (write_valid & write_ready & (write_address[11:2] == INDEX_EVENT_FLAGS) & write_strobes[0]) begin
            clears <= clears + 1;
            clear_mask <= write_data[2:0];
            clear_edge <= core_edge + 1;
            if (core_edge + 1 - clear_edge == 4)
                back_to_back <= back_to_back + 1;
        end
        read_due <= read_valid & read_ready & (read_address[11:2] == INDEX_EVENT_FLAGS);
        read_expected <= {29'd0, model};
    end

    // The manual's rule: a clear accepted at edge E acts once, at the next core edge, on the flags
    // as they stand after E, so an event counted at E is cleared and an event of either core
    // cycle of the next AXI cycle keeps its flag.
    always @(posedge core_clk) begin
        core_edge <= core_edge + 1;
        events_before[0] <= events;
        events_before[1] <= events_before[0];
        if (!core_rst_n) begin
            model <= 3'd0;
            clears_applied <= clears;
        end else begin
            model <= events | (model & ~((clears != clears_applied) ? clear_mask : 3'd0));
            clears_applied <= clears;
            if (core_edge + 1 - clear_edge == 2) begin
                if (|(events_before[1] & clear_mask & ~events_before[0]))
                    cleared_at_edge <= cleared_at_edge + 1;
                if (|(events_before[0] & clear_mask))
                    kept_first_cycle <= kept_first_cycle + 1;
                if (|(events & clear_mask & ~events_before[0]))
                    kept_second_cycle <= kept_second_cycle + 1;
            end
        end
    end

    always @(negedge core_clk) begin
        if (armed & core_rst_n) begin
            assert (flags === model)
                else $error("EVENT_FLAGS %b where the manual's rule gives %b (clear of %b accepted %0d core edges ago)",
                            flags, model, clear_mask, core_edge - clear_edge);
        end
        if (armed & axi_rst_n & read_due) begin
            assert (read_data === read_expected)
                else $error("EVENT_FLAGS read as %h where the manual's rule gives %h", read_data, read_expected);
        end
    end

    // A run that clears the flags must have placed events at the accepting edge and in both core
    // cycles after it, and must have cleared twice back to back. Runs without a clear are not
    // counted, and a run that reaches every placement prints nothing here.
    final begin
        if (armed && clears != 0) begin
            assert (cleared_at_edge != 0 && kept_first_cycle != 0 && kept_second_cycle != 0 && back_to_back != 0)
                else $error("EVENT_FLAGS placements not reached in %0d clears: %0d cleared at the accepting edge, %0d kept in the first core cycle, %0d kept in the second, %0d back to back",
                            clears, cleared_at_edge, kept_first_cycle, kept_second_cycle, back_to_back);
        end
    end

endmodule

bind axil_regs event_flags_check u_event_flags_check (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .write_valid   (s_axi_awvalid & s_axi_wvalid),
    .write_ready   (s_axi_awready),
    .write_address (s_axi_awaddr),
    .write_strobes (s_axi_wstrb),
    .write_data    (s_axi_wdata),
    .read_valid    (s_axi_arvalid),
    .read_ready    (s_axi_arready),
    .read_address  (s_axi_araddr),
    .read_data     (s_axi_rdata),
    .stall         (tile_stall),
    .late          (tile_late),
    .overflow      (tile_overflow),
    .flags         (event_flags)
);
