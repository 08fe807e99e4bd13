module page_links (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        link,
    input  [6:0] link_from,
    input  [6:0] link_to,
    input  [6:0] read_page,
    output [6:0] read_next
);

    // the link is written one cycle late, well before the drain can reach the page
    reg          link_q;
    reg  [6:0]   from_q;
    reg  [6:0]   to_q;
    wire [895:0] links;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_q <= 1'b0;
            from_q <= 7'd0;
            to_q <= 7'd0;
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
        for (p = 0; p < 128; p = p + 1) begin : g_page
            wire      page_clk;
            reg [6:0] next;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (link_q & (from_q == p)),
                .test_enable (scan_en),
                .gated_clk   (page_clk)
            );

            always @(posedge page_clk or negedge rst_n) begin
                if (!rst_n) begin
                    next <= 7'd0;
                end else begin
                    next <= to_q;
                end
            end

            assign links[7 * p +: 7] = next;
        end
    endgenerate

    assign read_next = links[7 * read_page +: 7];

endmodule
