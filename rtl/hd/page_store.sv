package page_store;

    // pages of eight records
    localparam integer PAGE_BITS = 8;
    localparam integer PAGES = 1 << PAGE_BITS;

    // bucket bank, page p in bank p[0] at {p[PAGE_BITS - 1:1], slot}
    localparam integer BANK_ADDRESS_BITS = PAGE_BITS + 2;
    localparam integer BANK_DATA_BITS = 16;

    // register map: EVENT_FLAGS at 0x028
    localparam bit HAS_EVENT_FLAGS = 1'b0;

endpackage

// Each part's package file binds this instance, so that a list holding both packages fails to
// elaborate. Simulators keep one of two packages of one name with only a warning.
bind tile_sorter page_store_guard u_page_store_guard ();
