`timescale 1ns/1ps

module tile_tb;

  localparam int FRAME_ROWS = 4;
  localparam int FRAMES = 3;
  localparam int ROWS = FRAME_ROWS * FRAMES;
  localparam int LINK_CREDITS = 16;
  // with ENABLE clear the tile takes 16 records into the FIFO and one into its output register
  localparam int ENABLE_CLEAR_RECORDS = 17;
  localparam int RESPONSE_LATENCY = 3;
  localparam int SKIPPED_ROW = 1 * FRAME_ROWS + 3;
  localparam int LATE_RECORDS = 1;
  localparam realtime TIME_LIMIT = 30_000;

  // link edges are 3 modulo 30 ps and core edges 10 modulo 30 ps, so they never meet
  realtime core_period = 8.70;
  realtime link_half_period = 5.01;
  realtime link_phase = 0.303;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic link_valid = 1'b0;
  logic [31:0] link_data = '0;
  wire link_credit;
  logic cfg_enable = 1'b0;
  logic row_ack = 1'b0;
  logic row_skip = 1'b0;
  logic row_credit = 1'b0;
  wire row_valid;
  wire [7:0] row_tag;
  wire [11:0] row_index;
  wire [8:0] row_words;
  wire row_data_valid;
  wire [7:0] row_data_addr;
  wire [15:0] row_data;
  wire stat_stall;
  wire stat_late;
  wire stat_overflow;
  wire [3:0] scan_out;

  tile_sorter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_credit(link_credit),
    .cfg_enable(cfg_enable),
    .cfg_frame_rows_m1(12'(FRAME_ROWS - 1)),
    .row_valid(row_valid),
    .row_tag(row_tag),
    .row_index(row_index),
    .row_words(row_words),
    .row_ack(row_ack),
    .row_skip(row_skip),
    .row_credit(row_credit),
    .row_data_valid(row_data_valid),
    .row_data_addr(row_data_addr),
    .row_data(row_data),
    .stat_stall(stat_stall),
    .stat_late(stat_late),
    .stat_overflow(stat_overflow),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  int errors = 0;
  bit finished = 1'b0;
  bit checking = 1'b0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("testbench found %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stimulus and expected rows
  logic [31:0] records [$];
  logic [31:0] random_state;
  logic [1:0] hits [ROWS][1024];
  logic [1:0] first_code [ROWS][1024];
  int occupied_count [ROWS];
  logic [7:0] occupied_address [ROWS][256];

  function automatic int pick(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % range);
  endfunction

  task automatic add_record(input int tag, input int row, input int column, input int code);
    int key = tag * FRAME_ROWS + row;
    records.push_back({tag[7:0], row[11:0], column[9:0], code[1:0]});
    if (hits[key][column] == 2'd0)
      first_code[key][column] = code[1:0];
    if (hits[key][column] != 2'd3)
      hits[key][column] = hits[key][column] + 2'd1;
  endtask

  // one draw per statement, because simulators evaluate arguments in different orders
  task automatic add_random(input int tag, input int row, input int columns);
    int column;
    int code;
    column = pick(columns);
    code = pick(4);
    add_record(tag, row, column, code);
  endtask

  task automatic add_marker(input int watermark, input bit end_of_frame);
    records.push_back({8'hFF, watermark[11:0], 9'd0, end_of_frame, 2'b00});
  endtask

  function automatic logic [15:0] expected_word(input int key, input int address);
    logic [15:0] word;
    for (int p = 0; p < 4; p++)
      word[4 * p +: 4] = {hits[key][4 * address + p], first_code[key][4 * address + p]};
    return word;
  endfunction

  task automatic build_stimulus();
    for (int key = 0; key < ROWS; key++)
      for (int column = 0; column < 1024; column++) begin
        hits[key][column] = 2'd0;
        first_code[key][column] = 2'd0;
      end

    // frame 0: rows in random order, both end words, and one pixel hit four times
    add_record(0, 1, 0, 2);
    for (int i = 0; i < 60; i++)
      add_random(0, pick(FRAME_ROWS), 1024);
    add_record(0, 1, 1023, 1);
    for (int i = 1; i <= 4; i++)
      add_record(0, 2, 100, i % 4);
    add_marker(0, 1'b1);

    // frame 1: a dense row 0, an empty row 1, and a watermark that closes both
    for (int i = 0; i < 48; i++) begin
      if (pick(3) == 0)
        add_random(1, 2 + pick(2), 1024);
      else
        add_random(1, 0, 32);
    end
    add_marker(2, 1'b0);
    // below the watermark, so dropped as late
    records.push_back({8'd1, 12'd1, 10'd5, 2'd0});
    for (int i = 0; i < 20; i++)
      add_random(1, 2 + pick(2), 1024);

    // frame 2: its first record closes rows 2 and 3 of frame 1; rows 1 and 3 stay empty
    for (int i = 0; i < 24; i++)
      add_random(2, 2 * pick(2), 1024);
    add_marker(0, 1'b1);

    for (int key = 0; key < ROWS; key++) begin
      occupied_count[key] = 0;
      for (int address = 0; address < 256; address++)
        if (expected_word(key, address) != 16'd0) begin
          occupied_address[key][occupied_count[key]] = address[7:0];
          occupied_count[key]++;
        end
    end
  endtask

  // clocks
  initial begin
    #1;
    forever begin
      #(core_period / 2);
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(link_phase);
    forever #(link_half_period) link_clk = ~link_clk;
  end

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("watchdog: still running at %0.0f ns", TIME_LIMIT));
    finish_run();
  end

  // link: a record is driven on the falling edge for each credit held, from the cycle after
  // the credit on. The sender holds no credit until the resets end.
  int held = 0;
  int records_sent = 0;
  int link_gap = 0;

  always @(negedge link_clk) begin
    bit credit;
    credit = checking && link_credit === 1'b1;
    link_valid = 1'b0;
    if (checking && $isunknown(link_credit))
      fail("link_credit unknown");
    if (link_gap > 0) begin
      link_gap--;
    end else if (held > 0 && records_sent < records.size()) begin
      link_valid = 1'b1;
      link_data = records[records_sent];
      records_sent++;
      held--;
      link_gap = (pick(4) == 0) ? 1 + pick(3) : 0;
    end
    if (credit) begin
      held++;
      if (held > LINK_CREDITS)
        fail($sformatf("%0d credits held, more than the FIFO holds", held));
    end
  end

  // row bus, as the merge drives it: every output is sampled and every input driven on the
  // falling edge, so a credit driven there is the credit of the cycle that ends at the next
  // rising edge
  longint cycle = 0;
  logic [RESPONSE_LATENCY - 1:0] credit_history = '0;
  int report_next = 0;
  int ack_wait = 0;
  bit report_taken = 1'b0;
  logic report_seen = 1'b0;
  logic [28:0] report_fields = '0;
  int take_cycle [ROWS];
  int credits_issued [ROWS];
  int words_served [ROWS];
  int credit_rows [$];
  int response_rows [$];
  int late_count = 0;
  int overflow_count = 0;
  int words_checked = 0;

  always @(negedge core_clk) if (checking) begin
    cycle++;
    check_response();
    take_report();
    issue_credit();

    if ($isunknown({stat_stall, stat_late, stat_overflow}))
      fail("stat outputs unknown");
    if (stat_late === 1'b1)
      late_count++;
    if (stat_overflow === 1'b1)
      overflow_count++;
  end

  task automatic check_response();
    bit expected = credit_history[RESPONSE_LATENCY - 1];
    int key;
    int address;
    if ($isunknown(row_data_valid)) begin
      fail("row_data_valid unknown");
    end else if (row_data_valid && !expected) begin
      fail($sformatf("row_data_valid high in cycle %0d without a credit %0d cycles before", cycle, RESPONSE_LATENCY));
    end else if (!row_data_valid && expected) begin
      fail($sformatf("row_data_valid low in cycle %0d, %0d cycles after a credit", cycle, RESPONSE_LATENCY));
    end
    if (!expected)
      return;

    key = response_rows.pop_front();
    address = occupied_address[key][words_served[key]];
    words_served[key]++;
    words_checked++;
    if (row_data_valid === 1'b1 && (row_data_addr !== address[7:0] || row_data !== expected_word(key, address)))
      fail($sformatf("frame %0d row %0d: word %h at %h, expected %h at %h", key / FRAME_ROWS, key % FRAME_ROWS,
                     row_data, row_data_addr, expected_word(key, address), address[7:0]));
  endtask

  task automatic take_report();
    logic [28:0] fields = {row_tag, row_index, row_words};
    int key = report_next;
    row_ack = 1'b0;
    row_skip = 1'b0;
    if ($isunknown(row_valid)) begin
      fail("row_valid unknown");
      return;
    end
    if (report_seen && !report_taken && (row_valid !== 1'b1 || fields !== report_fields))
      fail($sformatf("report %h changed to %b/%h before it was taken", report_fields, row_valid, fields));
    report_taken = 1'b0;

    if (row_valid === 1'b1 && key >= ROWS) begin
      fail($sformatf("report of frame %0d row %0d beyond the %0d rows sent", row_tag, row_index, ROWS));
    end else if (row_valid === 1'b1) begin
      if (!report_seen) begin
        if (fields !== {8'(key / FRAME_ROWS), 12'(key % FRAME_ROWS), 9'(occupied_count[key])})
          fail($sformatf("report of frame %0d row %0d with %0d words, expected frame %0d row %0d with %0d", row_tag,
                         row_index, row_words, key / FRAME_ROWS, key % FRAME_ROWS, occupied_count[key]));
        ack_wait = (pick(3) == 0) ? pick(6) : 0;
      end
      if (ack_wait > 0) begin
        ack_wait--;
      end else begin
        row_ack = 1'b1;
        row_skip = key == SKIPPED_ROW;
        report_taken = 1'b1;
        take_cycle[key] = cycle;
        if (!row_skip && occupied_count[key] > 0)
          credit_rows.push_back(key);
        report_next++;
      end
    end
    report_seen = (row_valid === 1'b1) && !report_taken;
    report_fields = fields;
  endtask

  // credits run back to back, every other cycle or at random, by row
  task automatic issue_credit();
    int key;
    bit send;
    row_credit = 1'b0;
    if (credit_rows.size() > 0) begin
      key = credit_rows[0];
      case ((key + seed) % 3)
        0: send = 1'b1;
        1: send = cycle[0];
        default: send = pick(2) == 0;
      endcase
      if (send && take_cycle[key] < cycle) begin
        row_credit = 1'b1;
        response_rows.push_back(key);
        credits_issued[key]++;
        if (credits_issued[key] == occupied_count[key])
          void'(credit_rows.pop_front());
      end
    end
    credit_history = {credit_history[RESPONSE_LATENCY - 2:0], row_credit};
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ seed;
    for (int key = 0; key < ROWS; key++) begin
      take_cycle[key] = 0;
      credits_issued[key] = 0;
      words_served[key] = 0;
    end
    build_stimulus();
    $display("TEST tile seed %0d records %0d core_period %0.3f ns", seed, records.size(), core_period);

    // both resets together, so that the writer starts in frame 0
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (20) @(posedge link_clk);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    checking = 1'b1;

    // ENABLE clear: the sender places what the FIFO and its output register hold
    repeat (150) @(posedge link_clk);
    if (records_sent != ENABLE_CLEAR_RECORDS)
      fail($sformatf("%0d records taken with ENABLE clear, expected %0d", records_sent, ENABLE_CLEAR_RECORDS));
    @(negedge core_clk);
    cfg_enable = 1'b1;

    while (report_next < ROWS || credit_rows.size() > 0 || response_rows.size() > 0)
      @(posedge core_clk);
    repeat (40) @(posedge core_clk);

    if (records_sent != records.size())
      fail($sformatf("%0d of %0d records sent", records_sent, records.size()));
    if (held != LINK_CREDITS)
      fail($sformatf("%0d credits held at the end, not %0d", held, LINK_CREDITS));
    if (late_count != LATE_RECORDS)
      fail($sformatf("%0d records counted late, expected %0d", late_count, LATE_RECORDS));
    if (overflow_count != 0)
      fail($sformatf("%0d window overflows", overflow_count));
    $display("TILE reports %0d words %0d late %0d", report_next, words_checked, late_count);
    finish_run();
  end

endmodule
