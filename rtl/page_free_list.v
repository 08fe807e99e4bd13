module page_free_list
    import page_store::*;
(
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input                    alloc,
    input                    release_page,
    input  [PAGE_BITS - 1:0] released,
    output [PAGE_BITS - 1:0] first_free,
    output                   at_least_one,
    output                   at_least_two
);

    wire [PAGES - 1:0] free_bits;
    wire               unused_found;
    reg  [PAGE_BITS:0] count;

    priority_encoder #(
        .INDEX_WIDTH (PAGE_BITS)
    ) u_search (
        .bits  (free_bits),
        .found (unused_found),
        .index (first_free)
    );

    // gated groups of sixteen pages
    genvar g;
    generate
        for (g = 0; g < PAGES / 16; g = g + 1) begin : g_group
            wire        alloc_here = alloc & (first_free[PAGE_BITS - 1:4] == g);
            wire        release_here = release_page & (released[PAGE_BITS - 1:4] == g);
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
            count <= PAGES[PAGE_BITS:0];
        end else if (alloc & ~release_page) begin
            count <= count - 1'b1;
        end else if (release_page & ~alloc) begin
            count <= count + 1'b1;
        end
    end

    assign at_least_one = count != {(PAGE_BITS + 1){1'b0}};
    assign at_least_two = count[PAGE_BITS:1] != {PAGE_BITS{1'b0}};

endmodule
