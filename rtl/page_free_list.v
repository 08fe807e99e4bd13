module page_free_list (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        alloc,
    input        release_page,
    input  [6:0] released,
    output [6:0] first_free,
    output       at_least_one,
    output       at_least_two
);

    wire [127:0] free_bits;
    wire         unused_found;
    reg  [7:0]   count;

    priority_encoder #(
        .INDEX_WIDTH (7)
    ) u_search (
        .bits  (free_bits),
        .found (unused_found),
        .index (first_free)
    );

    // eight gated groups of sixteen pages
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            wire        alloc_here = alloc & (first_free[6:4] == g);
            wire        release_here = release_page & (released[6:4] == g);
            wire [15:0] alloc_mask = {15'd0, alloc_here} << first_free[3:0];
            wire [15:0] release_mask = {15'd0, release_here} << released[3:0];
            wire        group_clk;
            reg  [15:0] pages;

            // open during reset, as for the row table
            clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | alloc_here | release_here),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pages <= 16'hffff;
                end else begin
                    pages <= (pages & ~alloc_mask) | release_mask;
                end
            end

            assign free_bits[16 * g +: 16] = pages;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 8'd128;
        end else if (alloc & ~release_page) begin
            count <= count - 8'd1;
        end else if (release_page & ~alloc) begin
            count <= count + 8'd1;
        end
    end

    assign at_least_one = count != 8'd0;
    assign at_least_two = count[7:1] != 7'd0;

endmodule
