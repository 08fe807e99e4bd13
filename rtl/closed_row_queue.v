module closed_row_queue #(
    parameter integer WIDTH = 38,
    parameter integer DEPTH_LOG2 = 4
) (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                push,
    input                join_last,
    input  [WIDTH - 1:0] push_data,
    input                pop,
    output               front_valid,
    output [WIDTH - 1:0] front_data,
    output               full,
    output               several
);

    localparam integer DEPTH = 1 << DEPTH_LOG2;

    reg  [DEPTH_LOG2 - 1:0]    write_pointer;
    reg  [DEPTH_LOG2 - 1:0]    read_pointer;
    reg  [DEPTH_LOG2:0]        count;
    wire [DEPTH_LOG2 - 1:0]    last_pointer = write_pointer - 1'b1;
    wire [DEPTH * WIDTH - 1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire                entry_clk;
            reg  [WIDTH - 1:0]  data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (write_pointer == e)) | (join_last & (last_pointer == e))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= {WIDTH{1'b0}};
                end else begin
                    data <= push_data;
                end
            end

            assign entries[WIDTH * e +: WIDTH] = data;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {DEPTH_LOG2{1'b0}};
            read_pointer <= {DEPTH_LOG2{1'b0}};
            count <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end

            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end

            if (push & ~pop) begin
                count <= count + 1'b1;
            end else if (pop & ~push) begin
                count <= count - 1'b1;
            end
        end
    end

    assign front_valid = count != {(DEPTH_LOG2 + 1){1'b0}};
    assign front_data = entries[WIDTH * read_pointer +: WIDTH];
    assign full = count[DEPTH_LOG2];
    assign several = count > {{DEPTH_LOG2{1'b0}}, 1'b1};

endmodule
