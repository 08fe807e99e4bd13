module row_run #(
    parameter integer ROW_WINDOW = 96,
    parameter integer SLOT_WIDTH = 7
) (
    input  [ROW_WINDOW - 1:0] occupied,
    input  [12:0]             row,
    input  [SLOT_WIDTH - 1:0] slot,
    input  [12:0]             limit,
    input  [SLOT_WIDTH - 1:0] limit_slot,
    input  [12:0]             limit_gap,
    input  [12:0]             empty_gap,
    output                    here,
    output [12:0]             end_row,
    output [12:0]             end_offset,
    output [SLOT_WIDTH - 1:0] end_slot
);

    localparam integer SEARCH_WIDTH = 1 << SLOT_WIDTH;
    localparam integer WINDOW_COUNT = ROW_WINDOW;
    localparam [SLOT_WIDTH:0] WINDOW_SIZE = WINDOW_COUNT[SLOT_WIDTH:0];

    // first occupied entry at or after slot, in window order
    reg  [ROW_WINDOW - 1:0] upper;
    integer s;

    always @* begin
        for (s = 0; s < ROW_WINDOW; s = s + 1) begin
            upper[s] = occupied[s] & (s >= slot);
        end
    end

    // two searches side by side, of the entries at or after slot and of all of them
    wire                    upper_found;
    wire                    any_found;
    wire [SLOT_WIDTH - 1:0] upper_index;
    wire [SLOT_WIDTH - 1:0] any_index;

    priority_encoder #(
        .INDEX_WIDTH (SLOT_WIDTH)
    ) u_upper (
        .bits  ({{(SEARCH_WIDTH - ROW_WINDOW){1'b0}}, upper}),
        .found (upper_found),
        .index (upper_index)
    );

    priority_encoder #(
        .INDEX_WIDTH (SLOT_WIDTH)
    ) u_any (
        .bits  ({{(SEARCH_WIDTH - ROW_WINDOW){1'b0}}, occupied}),
        .found (any_found),
        .index (any_index)
    );

    wire [SLOT_WIDTH - 1:0] found_slot = upper_found ? upper_index : any_index;

    // The limit and the first empty row come as distances from row, so that the search's result
    // is compared without a sum before it.
    wire [SLOT_WIDTH:0]     distance = upper_found ? {1'b0, upper_index} - {1'b0, slot}
                                                   : {1'b0, any_index} + WINDOW_SIZE - {1'b0, slot};
    wire [12:0]             distance_wide = {{(12 - SLOT_WIDTH){1'b0}}, distance};
    wire [12:0]             next_row = row + distance_wide;
    wire                    stop_at_next = any_found & (distance_wide < limit_gap) & (distance_wide < empty_gap);
    wire                    last_slot = {1'b0, slot} == WINDOW_SIZE - 1'b1;

    assign here = occupied[slot] & (empty_gap != 13'd0);
    assign end_row = here ? row + 13'd1 : (stop_at_next ? next_row : limit);
    assign end_offset = here ? 13'd1 : (stop_at_next ? distance_wide : limit_gap);
    assign end_slot = here ? (last_slot ? {SLOT_WIDTH{1'b0}} : slot + 1'b1) : (stop_at_next ? found_slot : limit_slot);

endmodule
