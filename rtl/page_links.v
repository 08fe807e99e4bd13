module page_links
    import page_store::*;
(
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input                    link,
    input  [PAGE_BITS - 1:0] link_from,
    input  [PAGE_BITS - 1:0] link_to,
    input  [PAGE_BITS - 1:0] read_page,
    output [PAGE_BITS - 1:0] read_next
);

    // the link is written one cycle late, well before the drain can reach the page
    reg                            link_q;
    reg  [PAGE_BITS - 1:0]         from_q;
    reg  [PAGE_BITS - 1:0]         to_q;
    wire [PAGES * PAGE_BITS - 1:0] links;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_q <= 1'b0;
            from_q <= {PAGE_BITS{1'b0}};
            to_q <= {PAGE_BITS{1'b0}};
        end else begin
            link_q <= link;
            if (link) begin
                from_q <= link_from;
                to_q <= link_to;
            end
        end
    end

    genvar p;
    generate
        for (p = 0; p < PAGES; p = p + 1) begin : g_page
            wire                   page_clk;
            reg  [PAGE_BITS - 1:0] next;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (link_q & (from_q == p)),
                .test_enable (scan_en),
                .gated_clk   (page_clk)
            );

            always @(posedge page_clk or negedge rst_n) begin
                if (!rst_n) begin
                    next <= {PAGE_BITS{1'b0}};
                end else begin
                    next <= to_q;
                end
            end

            assign links[PAGE_BITS * p +: PAGE_BITS] = next;
        end
    endgenerate

    assign read_next = links[PAGE_BITS * read_page +: PAGE_BITS];

endmodule
