module occupancy_map (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          clear_all,
    input          set_en,
    input  [7:0]   set_addr,
    input          clear_first,
    input  [7:0]   lookup_addr,
    output         lookup_bit,
    output [7:0]   first
);

    wire [255:0] map;
    wire         unused_found;

    // lowest occupied word, cleared when it is read
    priority_encoder #(
        .INDEX_WIDTH (8)
    ) u_search (
        .bits  (map),
        .found (unused_found),
        .index (first)
    );

    // sixteen gated groups of sixteen words
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            wire        set_here = set_en & (set_addr[7:4] == g);
            wire        clear_here = clear_first & (first[7:4] == g);
            // the address is masked after the shift, so that an unknown address of an idle
            // scatter stage leaves the group's words known in simulation
            wire [15:0] set_mask = {16{set_here}} & (16'd1 << set_addr[3:0]);
            wire [15:0] clear_mask = {16{clear_here}} & (16'd1 << first[3:0]);
            wire        group_clk;
            reg  [15:0] words;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (clear_all | set_here | clear_here),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    words <= 16'd0;
                end else if (clear_all) begin
                    words <= 16'd0;
                end else begin
                    words <= (words | set_mask) & ~clear_mask;
                end
            end

            assign map[16 * g +: 16] = words;
        end
    endgenerate

    assign lookup_bit = map[lookup_addr];

endmodule
