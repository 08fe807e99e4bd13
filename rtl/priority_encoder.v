module priority_encoder #(
    parameter INDEX_WIDTH = 8
) (
    input  [(1 << INDEX_WIDTH) - 1:0] bits,
    output                            found,
    output [INDEX_WIDTH - 1:0]        index
);

    localparam WIDTH = 1 << INDEX_WIDTH;
    localparam NODES = 2 * WIDTH - 1;

    // binary tree in heap order, leaves at WIDTH - 1 and up, lower half wins
    wire [NODES - 1:0]               node_found;
    wire [NODES * INDEX_WIDTH - 1:0] node_index;

    function integer depth_of;
        input integer node;
        integer position;
        begin
            depth_of = 0;
            position = node + 1;
            while (position > 1) begin
                position = position >> 1;
                depth_of = depth_of + 1;
            end
        end
    endfunction

    genvar n;
    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : g_leaf
            assign node_found[WIDTH - 1 + n] = bits[n];
            assign node_index[(WIDTH - 1 + n) * INDEX_WIDTH +: INDEX_WIDTH] = {INDEX_WIDTH{1'b0}};
        end

        for (n = 0; n < WIDTH - 1; n = n + 1) begin : g_node
            localparam [INDEX_WIDTH - 1:0] HALF = WIDTH >> (depth_of(n) + 1);
            wire                     low_found = node_found[2 * n + 1];
            wire                     high_found = node_found[2 * n + 2];
            wire [INDEX_WIDTH - 1:0] low_index = node_index[(2 * n + 1) * INDEX_WIDTH +: INDEX_WIDTH];
            wire [INDEX_WIDTH - 1:0] high_index = node_index[(2 * n + 2) * INDEX_WIDTH +: INDEX_WIDTH];

            assign node_found[n] = low_found | high_found;
            assign node_index[n * INDEX_WIDTH +: INDEX_WIDTH] = low_found ? low_index : (high_index | HALF);
        end
    endgenerate

    assign found = node_found[0];
    assign index = node_index[INDEX_WIDTH - 1:0];

endmodule
