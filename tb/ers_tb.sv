`timescale 1ns/1ps

module ers_tb;

  localparam int TILES = 4;
  localparam int STIM_SIZE = 40000;
  localparam int EXPECTED_SIZE = 8192;
  localparam int META_SIZE = 256;
  // records that a tile takes with ENABLE clear from an empty FIFO: 16 entries and the output register
  localparam int ENABLE_CLEAR_RECORDS = 17;

  localparam logic [3:0] OP_END = 0;
  localparam logic [3:0] OP_SEND = 1;
  localparam logic [3:0] OP_IDLE = 2;
  localparam logic [3:0] OP_SIGNAL = 3;
  localparam logic [3:0] OP_WAIT = 4;
  localparam logic [3:0] OP_DRAIN = 5;
  localparam logic [3:0] OP_RESUME = 6;
  localparam logic [3:0] OP_HALT = 7;
  localparam logic [3:0] OP_WAIT_WORDS = 8;
  localparam logic [3:0] OP_GRANT_CHECK = 9;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_FRAME_ROWS_M1 = 12'h008;
  localparam logic [11:0] ADDR_FRACTION_FRAMES_M1 = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH = 12'h014;
  localparam logic [11:0] ADDR_FRACTIONS = 12'h018;
  localparam logic [11:0] ADDR_EVENTS = 12'h01C;
  localparam logic [11:0] ADDR_OUT_STALLS = 12'h020;
  localparam logic [11:0] ADDR_TILE_STALLS = 12'h040;
  localparam logic [11:0] ADDR_TILE_LATE = 12'h044;
  localparam logic [11:0] ADDR_TILE_OVERFLOWS = 12'h048;
  localparam logic [31:0] ID_VALUE = 32'h4E455253;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // latency budgets in core cycles, measured at the ports with out_ready high.
  // A row's budget runs from the sampling of the watermark that completes it on the
  // last link to the first output word that holds its events:
  //   link input register, FIFO write and two-flop pointer synchronizer   6
  //   FIFO read, marker decode and row close                              4
  //   read of the row's last page (8 slots) and its scatter write-back   12
  //   row report, merge acknowledge and first credit                      3
  //   credit to row data at the partition pins                            3
  //   row-buffer read to packed word register (stage table)              10
  //   output FIFO write, read and output register                        4
  //   margin for the tile order of the merge                             6
  localparam int ROW_LATENCY_BUDGET = 48;
  // A fraction's budget adds the close of each remaining row of the frame, its
  // report and merge (4 cycles a row), one cycle for each occupied row-buffer word of the
  // last row, which is merged after the marker, and the end-of-frame code with padding.
  localparam int FRACTION_LATENCY_ROW = 4;
  localparam int FRACTION_LATENCY_BASE = 56;

  // the links run at 10.02 ns (tiles 0 and 1) and 9.98 ns (tiles 2 and 3), each pair in
  // antiphase. In picoseconds every core edge is 10 modulo 30, the edges of tiles 0 and 1 are
  // 3 modulo 30 and those of tiles 2 and 3 are 1 modulo 10, so no link edge ever meets a core
  // edge and simulators that order simultaneous events differently give the same cycles.
  realtime core_period = 8.70;
  realtime link_half_period [TILES] = '{5.010, 5.010, 4.990, 4.990};
  realtime link_phase [TILES] = '{0.303, 5.313, 2.101, 7.091};

  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic [TILES-1:0] link_clk = '0;

  logic core_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic s_axi_aresetn = 1'b1;
  logic [TILES-1:0] link_rst_n = '1;

  logic out_ready = 1'b0;
  wire [63:0] out_data;
  wire out_valid;
  wire out_last;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  wire [TILES-1:0] link_credit;
  wire [19:0] scan_out;

  ers_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link0_clk(link_clk[0]),
    .link0_rst_n(link_rst_n[0]),
    .link0_valid(link[0].valid),
    .link0_data(link[0].data),
    .link0_credit(link_credit[0]),
    .link1_clk(link_clk[1]),
    .link1_rst_n(link_rst_n[1]),
    .link1_valid(link[1].valid),
    .link1_data(link[1].data),
    .link1_credit(link_credit[1]),
    .link2_clk(link_clk[2]),
    .link2_rst_n(link_rst_n[2]),
    .link2_valid(link[2].valid),
    .link2_data(link[2].data),
    .link2_credit(link_credit[2]),
    .link3_clk(link_clk[3]),
    .link3_rst_n(link_rst_n[3]),
    .link3_valid(link[3].valid),
    .link3_data(link[3].data),
    .link3_credit(link_credit[3]),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(20'b0),
    .scan_out(scan_out)
  );

  // run selection and case files
  string test_name;
  string case_name;
  bit dump_words;
  logic [63:0] stim [0:STIM_SIZE-1];
  logic [71:0] expected [0:EXPECTED_SIZE-1];
  logic [31:0] meta [0:META_SIZE-1];
  int tile_first [TILES];
  int tile_last [TILES];

  int errors = 0;
  int max_errors = 20;
  bit finished = 1'b0;
  bit flag [256];
  bit enabled = 1'b0;
  bit started = 1'b0;
  bit powered = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    dump_words = $test$plusargs("dump");
    void'($value$plusargs("max_errors=%d", max_errors));
    for (int i = 0; i < STIM_SIZE; i++)
      stim[i] = '0;
    for (int i = 0; i < EXPECTED_SIZE; i++)
      expected[i] = {8'hFF, 64'h0};
    for (int i = 0; i < META_SIZE; i++)
      meta[i] = '0;
    $readmemh({"tests/cases/", case_name, ".stim"}, stim);
    $readmemh({"tests/cases/", case_name, ".exp"}, expected);
    $readmemh({"tests/cases/", case_name, ".meta"}, meta);
    begin
      int tile;
      tile = 0;
      tile_first[0] = 0;
      for (int i = 0; i < STIM_SIZE && tile < TILES; i++) begin
        if (stim[i][63:60] == OP_END) begin
          tile_last[tile] = i;
          tile++;
          if (tile < TILES)
            tile_first[tile] = i + 1;
        end
      end
      if (tile != TILES)
        fail($sformatf("case %s: stimulus for %0d tiles only", case_name, tile));
    end
    if (expected[0][71:64] != 8'h80)
      fail($sformatf("case %s: expected stream missing", case_name));
    $display("TEST %s case %s core_period %0.3f ns frame_rows %0d fraction_frames %0d", test_name, case_name,
             core_period, meta[0] + 1, meta[1] + 1);
  end

  // clock generation: s_axi_aclk rises on every second rising edge of core_clk
  initial begin
    #1;
    forever begin
      #(core_period / 2);
      core_clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(core_period / 2);
      core_clk = 1'b0;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : clocks
    initial begin
      #(link_phase[t]);
      forever #(link_half_period[t]) link_clk[t] = ~link_clk[t];
    end
  end

  // progress
  realtime time_limit;
  longint core_cycle = 0;
  longint last_activity = 0;

  // resets
  int core_reset_count = 0;
  realtime core_reset_start = 0;
  realtime core_reset_end = 0;
  realtime axi_reset_start = 0;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_start = $realtime;
    core_reset_count++;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_reset_end = $realtime;
    if (started)
      next_segment();
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #1 assert_core_reset();
    repeat (16) @(posedge core_clk);
    #1 release_core_reset();
  endtask

  task automatic pulse_link_reset(input int tile);
    link_rst_n[tile] = 1'b0;
    repeat (16) @(posedge link_clk[tile]);
    #1 link_rst_n[tile] = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    @(posedge s_axi_aclk);
    #1 s_axi_aresetn = 1'b0;
    axi_reset_start = $realtime;
    repeat (16) @(posedge s_axi_aclk);
    #1 s_axi_aresetn = 1'b1;
  endtask

  // all resets together at their minimum lengths: 16 cycles of every clock that each names.
  task automatic reset_all();
    @(posedge core_clk);
    #1;
    fork
      begin
        assert_core_reset();
        repeat (16) @(posedge core_clk);
        #1 release_core_reset();
      end
      begin
        s_axi_aresetn = 1'b0;
        axi_reset_start = $realtime;
        repeat (16) @(posedge s_axi_aclk);
        #1 s_axi_aresetn = 1'b1;
      end
      pulse_link_reset(0);
      pulse_link_reset(1);
      pulse_link_reset(2);
      pulse_link_reset(3);
    join
  endtask

  // links
  longint records_taken_total = 0;
  realtime mark_time [256][TILES];
  int held [TILES];
  int link_pc [TILES];
  int records_sent [TILES];
  int longest_wait [TILES];
  bit link_done [TILES];
  longint send_cycles [TILES][$];
  int segment_words = 0;

  for (genvar t = 0; t < TILES; t++) begin : link
    logic valid = 1'b0;
    logic [31:0] data = '0;
    int pc;
    int gap = -1;
    int idle = -1;
    int drain_wait = 0;
    int grant_quiet = -1;
    int credit_wait = 0;
    int reset_cycles = 0;
    int core_reset_cycles = 0;
    longint cycle = 0;
    bit parked = 1'b0;

    initial begin
      pc = 0;
      held[t] = 0;
      records_sent[t] = 0;
      longest_wait[t] = 0;
      link_done[t] = 1'b0;
    end

    // records are driven on the falling edge and sampled by the block on the next rising edge.
    // A credit seen in one cycle is used from the next cycle on.
    always @(negedge link_clk[t]) if (powered) begin
      bit credit;
      cycle++;
      if (cycle == 1)
        pc = tile_first[t];

      reset_cycles = link_rst_n[t] ? 0 : reset_cycles + 1;
      core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
      if (started && $isunknown(link_credit[t]))
        fail($sformatf("link %0d: credit is unknown", t));
      credit = link_credit[t] === 1'b1;
      if (credit) begin
        if (reset_cycles > 2)
          fail($sformatf("link %0d: credit during the link reset", t));
        else if (core_reset_cycles > 6)
          fail($sformatf("link %0d: credit during the core reset", t));
        if (grant_quiet > 0)
          fail($sformatf("link %0d: credit beyond the 16 granted", t));
      end

      if (!link_rst_n[t]) begin
        valid = 1'b0;
        held[t] = 0;
        gap = -1;
        idle = -1;
        drain_wait = 0;
        grant_quiet = -1;
        credit_wait = 0;
        // a sender that is reset after power-up starts again at its next resume point
        if (started && !parked && stim[pc][63:60] != OP_WAIT) begin
          int next;
          next = pc;
          while (next < tile_last[t] && stim[next][63:60] != OP_RESUME)
            next++;
          pc = next;
        end
        parked = 1'b1;
      end else begin
        parked = 1'b0;
        step();
        link_pc[t] = pc;
        if (credit) begin
          held[t]++;
          if (held[t] > 16)
            fail($sformatf("link %0d: %0d credits held, more than the FIFO holds", t, held[t]));
        end
      end
    end

    task automatic step();
      bit busy = 1'b1;
      logic [63:0] entry;
      logic next_valid = 1'b0;
      while (busy) begin
        entry = stim[pc];
        case (entry[63:60])
          OP_END: begin
            link_done[t] = 1'b1;
            busy = 1'b0;
          end
          OP_SEND: begin
            if (gap < 0)
              gap = entry[47:32];
            if (gap > 0) begin
              gap--;
              busy = 1'b0;
            end else if (held[t] > 0) begin
              next_valid = 1'b1;
              data = entry[31:0];
              if (entry[55:48] != 0)
                mark_time[entry[55:48]][t] = $realtime + link_half_period[t];
              records_taken_total++;
              last_activity = core_cycle;
              held[t]--;
              records_sent[t]++;
              if (enabled)
                send_cycles[t].push_back(cycle);
              credit_wait = 0;
              gap = -1;
              pc++;
              busy = 1'b0;
            end else begin
              if (enabled) begin
                credit_wait++;
                if (credit_wait > longest_wait[t])
                  longest_wait[t] = credit_wait;
              end
              busy = 1'b0;
            end
          end
          OP_IDLE: begin
            if (idle < 0)
              idle = entry[47:32];
            if (idle > 0) begin
              idle--;
              busy = 1'b0;
            end else begin
              idle = -1;
              pc++;
            end
          end
          OP_SIGNAL: begin
            flag[entry[55:48]] = 1'b1;
            pc++;
          end
          OP_WAIT: begin
            if (flag[entry[55:48]])
              pc++;
            else
              busy = 1'b0;
          end
          OP_DRAIN, OP_GRANT_CHECK: begin
            if (grant_quiet > 0) begin
              grant_quiet--;
              busy = 1'b0;
            end else if (grant_quiet == 0) begin
              grant_quiet = -1;
              pc++;
            end else if (held[t] == 16) begin
              drain_wait = 0;
              if (entry[63:60] == OP_GRANT_CHECK) begin
                grant_quiet = 64;
                busy = 1'b0;
              end else begin
                pc++;
              end
            end else begin
              drain_wait++;
              if (drain_wait == 20000)
                fail($sformatf("link %0d: %0d credits held[t] after the FIFO drained, not 16", t, held[t]));
              busy = 1'b0;
            end
          end
          OP_RESUME: pc++;
          OP_HALT: busy = 1'b0;
          OP_WAIT_WORDS: begin
            if (segment_words >= entry[47:32])
              pc++;
            else
              busy = 1'b0;
          end
          default: begin
            fail($sformatf("link %0d: bad stimulus entry %h", t, entry));
            pc++;
          end
        endcase
      end
      valid = next_valid;
    endtask
  end

  function automatic bit links_done();
    return link_done[0] && link_done[1] && link_done[2] && link_done[3];
  endfunction

  // output
  int ready_mode = 0;
  int ready_hold = 0;
  int segment_base = 0;
  int segment_count = 0;
  int ready_phase = 0;
  int ready_schedule = 0;
  logic [31:0] ready_random = 32'h1;
  longint out_stall_count = 0;
  int last_held_count = 0;

  // patterns of out_ready. Low runs of odd and even length leave the output FIFO at both
  // fill parities when reading resumes. Mode 5 holds every fraction-ending word for 4 cycles.
  always @(negedge core_clk) begin
    ready_random = {ready_random[30:0], ready_random[31] ^ ready_random[21] ^ ready_random[1] ^ ready_random[0]};
    ready_phase++;
    ready_hold = (out_valid === 1'b1 && next_is_last()) ? ready_hold + 1 : 0;
    // words left from the start state are not taken before the power-up reset ends
    if (!started)
      out_ready = 1'b0;
    else case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ready_phase[0];
      2: out_ready = (ready_phase % 3) == 2;
      3: out_ready = (ready_phase % 4) != 3;
      4: out_ready = ready_random[7:0] < 8'd128;
      5: out_ready = next_is_last() ? ready_hold > 4 : ready_random[7:0] < 8'd200;
      6: out_ready = (ready_phase % 700) >= 600;
      7: out_ready = (ready_phase % 10) < 3;
      default: out_ready = 1'b0;
    endcase
  end

  // stream check
  int segment_index = 0;
  bit segment_prefix = 1'b0;
  int segment_fractions = 0;
  int total_words = 0;
  int mismatches = 0;
  logic [31:0] fraction_hash = 32'h811C9DC5;
  longint word_cycle [EXPECTED_SIZE];
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [63:0] prev_data = '0;
  logic prev_last = 1'b0;
  int core_low = 0;
  int core_high = 0;

  function automatic logic [31:0] fnv(input logic [31:0] hash, input logic [7:0] value);
    return (hash ^ {24'h0, value}) * 32'h01000193;
  endfunction

  task automatic open_segment(input int base);
    segment_base = base;
    segment_words = 0;
    segment_fractions = 0;
    fraction_hash = 32'h811C9DC5;
    if (expected[base][71:64] == 8'h80) begin
      segment_count = expected[base][31:0];
      segment_prefix = expected[base][32];
    end else begin
      segment_count = 0;
      segment_prefix = 1'b0;
      fail($sformatf("no expected segment %0d", segment_index));
    end
  endtask

  task automatic next_segment();
    if (!segment_prefix && segment_words != segment_count)
      fail($sformatf("segment %0d: %0d of %0d words before the core reset", segment_index, segment_words, segment_count));
    $display("SEGMENT %0d words %0d of %0d", segment_index, segment_words, segment_count);
    segment_index++;
    open_segment(segment_base + segment_count + 1);
  endtask

  initial begin
    #2;
    open_segment(0);
  end

  always @(posedge core_clk) if (powered) begin
    core_low = core_rst_n ? 0 : core_low + 1;
    core_high = core_rst_n ? core_high + 1 : 0;
    if (!core_rst_n)
      out_stall_count = 0;

    if (started && core_high > 3 && $isunknown({out_valid, out_valid && out_last}))
      fail("out_valid or out_last unknown");
    if (core_low > 3 && out_valid === 1'b1)
      fail("out_valid high during the core reset");

    if (core_high > 1 && prev_valid && !prev_ready) begin
      if (out_valid !== 1'b1)
        fail("out_valid dropped before the transfer");
      else if (out_data !== prev_data || out_last !== prev_last)
        fail($sformatf("word changed under back-pressure: %h/%b to %h/%b", prev_data, prev_last, out_data, out_last));
    end

    if (out_valid === 1'b1 && out_ready === 1'b0)
      out_stall_count++;
    if (out_valid === 1'b1 && out_ready === 1'b0 && out_last === 1'b1)
      last_held_count++;

    if (started && out_valid === 1'b1 && out_ready === 1'b1)
      take_word(out_data, out_last);

    prev_valid = out_valid === 1'b1;
    prev_ready = out_ready === 1'b1;
    prev_data = out_data;
    prev_last = out_last;
  end

  task automatic take_word(input logic [63:0] word, input logic last);
    logic [71:0] entry;
    last_activity = core_cycle;
    if (segment_words >= segment_count) begin
      fail($sformatf("segment %0d: word %0d (%h, last %b) beyond the %0d expected", segment_index, segment_words,
                     word, last, segment_count));
    end else begin
      entry = expected[segment_base + 1 + segment_words];
      if (entry[63:0] !== word || entry[64] !== last) begin
        mismatches++;
        fail($sformatf("segment %0d word %0d: expected %h last %b, got %h last %b", segment_index, segment_words,
                       entry[63:0], entry[64], word, last));
      end
    end
    if (segment_index == segment_last() && segment_words < EXPECTED_SIZE)
      word_cycle[segment_words] = core_cycle;
    if (dump_words)
      $display("WORD %0d %0d %h %b", segment_index, segment_words, word, last);
    for (int i = 0; i < 8; i++)
      fraction_hash = fnv(fraction_hash, word[63 - 8 * i -: 8]);
    if (last) begin
      $display("STREAM segment %0d fraction %0d words %0d hash %h", segment_index, segment_fractions, segment_words + 1,
               fraction_hash);
      fraction_hash = 32'h811C9DC5;
      segment_fractions++;
    end
    if (segment_index == segment_last())
      latency_word(segment_words);
    segment_words++;
    total_words++;
  endtask

  function automatic bit next_is_last();
    return segment_words < segment_count && expected[segment_base + 1 + segment_words][64];
  endfunction

  function automatic int segment_last();
    return meta[2] - 1;
  endfunction

  task automatic wait_words(input int count);
    while (segment_words < count)
      @(posedge core_clk);
  endtask

  task automatic wait_segment();
    wait_words(segment_count);
  endtask

  task automatic wait_flag(input int id);
    while (!flag[id])
      @(posedge core_clk);
  endtask

  // watchdog

  initial begin
    // about twice each run's length, so that a hang costs little simulation time
    case (test_name)
      "sparse": time_limit = 160_000;
      "workload", "dense", "pages": time_limit = 100_000;
      default: time_limit = 80_000;
    endcase
    #(time_limit);
    report_state();
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, time_limit));
    finish_run();
  end

  task automatic report_state();
    for (int t = 0; t < TILES; t++)
      $display("STATE link %0d: entry %0d of %0d to %0d, op %0d, %0d credits held", t, link_pc[t], tile_first[t],
               tile_last[t], stim[link_pc[t]][63:60], held[t]);
    $display("STATE segment %0d: %0d of %0d words", segment_index, segment_words, segment_count);
    for (int id = 0; id < 256; id++)
      if (flag[id])
        $display("STATE flag %0d set", id);
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (started && !finished && core_cycle - last_activity > 5000) begin
      report_state();
      fail("watchdog: no record taken and no word sent for 5000 core cycles");
      finish_run();
    end
  end

  // latency
  int latency_failures = 0;

  task automatic latency_word(input int index);
    for (int i = 0; i < meta[32]; i++) begin
      int id = meta[33 + 4 * i];
      int kind = meta[34 + 4 * i];
      int word = meta[35 + 4 * i];
      int place = meta[36 + 4 * i];
      if (word == index) begin
        realtime mark = 0;
        int cycles;
        for (int t = 0; t < TILES; t++)
          if (mark_time[id][t] > mark)
            mark = mark_time[id][t];
        cycles = $rtoi(($realtime - mark) / core_period);
        if (kind == 1) begin
          $display("LATENCY row frame %0d row %0d cycles %0d", place >> 16, place & 16'hFFFF, cycles);
          if (cycles > ROW_LATENCY_BUDGET) begin
            latency_failures++;
            fail($sformatf("row %0d of frame %0d: %0d cycles, budget %0d", place & 16'hFFFF, place >> 16, cycles,
                           ROW_LATENCY_BUDGET));
          end
        end else begin
          int budget = FRACTION_LATENCY_BASE + FRACTION_LATENCY_ROW * (meta[0] + 1) + (place & 16'hFFFF);
          $display("LATENCY fraction frame %0d cycles %0d", place >> 16, cycles);
          if (cycles > budget) begin
            latency_failures++;
            fail($sformatf("fraction ending frame %0d: %0d cycles, budget %0d", place >> 16, cycles, budget));
          end
        end
      end
    end
  endtask

  // AXI
  int axi_core_low = 0;
  int axi_reset_low = 0;
  int axi_since_release = 0;
  bit axi_write_taken = 1'b0;
  bit axi_read_taken = 1'b0;
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;
  int axi_write_accepts = 0;
  int axi_read_accepts = 0;
  int read_responses = 0;
  longint read_accept_cycle = 0;
  longint write_accept_cycle = 0;

  always @(posedge s_axi_aclk) if (powered) begin
    bit in_reset;
    axi_core_low = core_rst_n ? 0 : axi_core_low + 1;
    axi_reset_low = s_axi_aresetn ? 0 : axi_reset_low + 1;
    axi_since_release = (core_rst_n && s_axi_aresetn) ? axi_since_release + 1 : 0;
    // the first two edges after an assertion belong to its synchronizer
    in_reset = axi_core_low > 2 || axi_reset_low > 2 || (axi_since_release <= 1 && started);

    if (started && axi_since_release > 3 &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("AXI handshake output unknown");

    if (in_reset && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("AXI ready high while a reset holds the register file");
    if (axi_reset_low > 2 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("AXI response valid during s_axi_aresetn");

    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
      fail("s_axi_awready without both write valids");
    if (s_axi_awready === 1'b1 && prev_bvalid && !(prev_bready))
      fail("write accepted while a write response waits");
    if (s_axi_arready === 1'b1 && !s_axi_arvalid)
      fail("s_axi_arready without s_axi_arvalid");
    if (s_axi_arready === 1'b1 && prev_rvalid && !prev_rready)
      fail("read accepted while a read response waits");

    if (axi_write_taken && axi_reset_low == 0 && s_axi_bvalid !== 1'b1)
      fail("no write response in the cycle after the write was accepted");
    if (axi_read_taken && axi_reset_low == 0 && s_axi_rvalid !== 1'b1)
      fail("no read response in the cycle after the read was accepted");

    if (axi_reset_low == 0 && prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
      fail("write response changed before it was accepted");
    if (axi_reset_low == 0 && prev_rvalid && !prev_rready &&
        (s_axi_rvalid !== 1'b1 || s_axi_rdata !== prev_rdata || s_axi_rresp !== prev_rresp))
      fail("read response changed before it was accepted");

    axi_write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1;
    axi_read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    if (axi_write_taken) begin
      axi_write_accepts++;
      write_accept_cycle = core_cycle;
    end
    if (axi_read_taken) begin
      axi_read_accepts++;
      read_accept_cycle = core_cycle;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      read_responses++;
    prev_bvalid = s_axi_bvalid === 1'b1;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid === 1'b1;
    prev_rready = s_axi_rready;
    prev_rdata = s_axi_rdata;
    prev_rresp = s_axi_rresp;
  end

  localparam int AXI_TIMEOUT = 200;

  // the master drives and observes a quarter core period after each rising edge of s_axi_aclk,
  // away from every core and AXI edge. A handshake seen then completes at the next rising edge.
  realtime axi_tick_time = -1;

  task automatic axi_tick();
    @(posedge s_axi_aclk);
    #(core_period / 4);
    axi_tick_time = $realtime;
  endtask

  task automatic axi_align();
    if ($realtime != axi_tick_time)
      axi_tick();
  endtask

  task automatic axi_write_issue(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes);
    int cycles = 0;
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      axi_tick();
      cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("AXI write to %h not accepted", address));
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_write_collect(output logic [1:0] response);
    int cycles = 0;
    axi_align();
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      axi_tick();
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT)
      fail("AXI write response missing");
    response = s_axi_bresp;
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_issue(input logic [11:0] address);
    int cycles = 0;
    axi_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      axi_tick();
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT)
      fail($sformatf("AXI read of %h not accepted", address));
    axi_tick();
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_collect(output logic [31:0] value, output logic [1:0] response);
    int cycles = 0;
    axi_align();
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      axi_tick();
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT)
      fail("AXI read response missing");
    value = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                           input logic [1:0] want);
    logic [1:0] response;
    axi_write_issue(address, value, strobes);
    axi_write_collect(response);
    if (response !== want)
      fail($sformatf("AXI write %h to %h: response %b, expected %b", value, address, response, want));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    axi_read_issue(address);
    axi_read_collect(value, response);
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (value !== want || response !== want_response)
      fail($sformatf("AXI read of %h: %h/%b, expected %h/%b", address, value, response, want, want_response));
  endtask

  task automatic configure();
    axi_write(ADDR_FRAME_ROWS_M1, meta[0], 4'hF, OKAY);
    axi_write(ADDR_FRACTION_FRAMES_M1, meta[1], 4'hF, OKAY);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY);
    enabled = 1'b1;
  endtask

  // an access raised as a reset ends, 1 ns after the clock edge that released it, so that the
  // first AXI edge after the release samples it. Its result is checked.
  task automatic first_cycle_read(input logic [11:0] address, input logic [31:0] want);
    axi_tick_time = $realtime;
    axi_expect(address, want, OKAY);
  endtask

  // end of run
  int stall_counts [TILES];
  logic [11:0] unlisted [8] = '{12'h024, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h080, 12'hFFC};

  task automatic final_checks();
    logic [31:0] value;
    logic [1:0] response;
    while (!links_done())
      @(posedge core_clk);
    wait_segment();
    repeat (400) @(posedge core_clk);
    if (segment_index != segment_last())
      fail($sformatf("run ended in segment %0d of %0d", segment_index, segment_last() + 1));
    if (segment_words != segment_count)
      fail($sformatf("%0d of %0d words received", segment_words, segment_count));

    for (int t = 0; t < TILES; t++) begin
      axi_read(ADDR_TILE_LATE + 12'h10 * t, value, response);
      if (value < meta[4 + t] || value > meta[8 + t])
        fail($sformatf("TILE%0d_LATE %0d, expected %0d to %0d", t, value, meta[4 + t], meta[8 + t]));
      axi_expect(ADDR_TILE_OVERFLOWS + 12'h10 * t, meta[12 + t], OKAY);
      axi_read(ADDR_TILE_STALLS + 12'h10 * t, value, response);
      $display("COUNTER tile %0d stalls %0d longest_credit_wait %0d", t, value, longest_wait[t]);
      stall_counts[t] = value;
    end
    axi_expect(ADDR_EVENTS, meta[16], OKAY);
    axi_expect(ADDR_FRACTIONS, meta[17], OKAY);
    if (segment_fractions != meta[17])
      fail($sformatf("%0d fractions ended with out_last, expected %0d", segment_fractions, meta[17]));
    axi_expect(ADDR_OUT_STALLS, out_stall_count, OKAY);
    axi_read(ADDR_STATUS, value, response);
    if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[15:8] !== meta[18][7:0])
      fail($sformatf("STATUS %h, expected locked, started and frame tag %0d", value, meta[18]));
    for (int t = 0; t < TILES; t++)
      if (held[t] != 16)
        fail($sformatf("link %0d: %0d credits held at the end, not 16", t, held[t]));
    $display("COUNTER words %0d out_stalls %0d held_last_words %0d", total_words, out_stall_count, last_held_count);
  endtask

  // figures
  // link_records_per_kcycle: records sampled per 1000 cycles of the tile's own link clock, from
  // 1000 cycles after its first record to 200 cycles before its last, for the slowest tile.
  // peak_events_per_cycle: the largest, over runs of 40 consecutive output words, of the event
  // codes that end in those words divided by the core cycles from the word before the run to
  // the run's last word. It is taken with out_ready high, so the words leave at the rate at
  // which the encoder codes events.
  task automatic workload_figures();
    int lowest = 1000000;
    real peak = 0.0;
    for (int t = 0; t < TILES; t++) begin
      longint first = send_cycles[t][0];
      longint last = send_cycles[t][send_cycles[t].size() - 1];
      longint from = first + 1000;
      longint to = last - 200;
      int count = 0;
      int rate;
      for (int i = 0; i < send_cycles[t].size(); i++)
        if (send_cycles[t][i] >= from && send_cycles[t][i] < to)
          count++;
      rate = (to > from) ? int'((64'd1000 * count) / (to - from)) : 0;
      $display("RATE tile %0d records %0d link_cycles %0d per_kcycle %0d", t, count, to - from, rate);
      if (rate < lowest)
        lowest = rate;
    end
    for (int i = 1; i + 40 <= segment_count; i++) begin
      int events = 0;
      longint cycles = word_cycle[i + 39] - word_cycle[i - 1];
      for (int j = i; j < i + 40; j++)
        events += expected[segment_base + 1 + j][70:65];
      if (cycles > 0 && real'(events) / real'(cycles) > peak)
        peak = real'(events) / real'(cycles);
    end
    $display("FIGURE link_records_per_kcycle %0d", lowest);
    $display("FIGURE peak_events_per_cycle %0.2f", peak);
  endtask

  // tests
  // The resets start inactive and are asserted after a few cycles, so that every asynchronous
  // reset sees an edge even where a simulator starts the design's registers at 0.
  event first_reset_started;
  bit   first_read_done;
  bit   first_reset_done;

  initial begin
    @(first_reset_started);
    reset_all();
    first_reset_done = 1'b1;
  end

  // a read raised during the power-up reset is taken once the register file is out of reset
  initial begin
    @(first_reset_started);
    #5;
    axi_expect(ADDR_ID, ID_VALUE, OKAY);
    first_read_done = 1'b1;
  end

  // no fork in this block: Verilator loses a fork's join when it splits a long initial block into
  // functions, so the first reset and the read during it run in blocks of their own
  initial begin
    repeat (4) @(posedge s_axi_aclk);
    if (test_name == "test_clocks") begin
      test_clocks();
      finish_run();
    end
    powered = 1'b1;
    -> first_reset_started;
    wait (first_reset_done && first_read_done);
    started = 1'b1;
    case (test_name)
      "workload": test_plain();
      "stream": test_stream();
      "axi": test_axi();
      "dense": test_plain();
      "pages": test_plain();
      "sparse": test_sparse();
      "latency": test_plain();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // test mode: the link domains run on core_clk through their clock muxes and the reset
  // synchronizers pass their ports, so the 16 credits after the resets must follow core_clk alone
  // while the link clocks run at their own rate
  task automatic test_clocks();
    int credits [TILES];
    logic [TILES-1:0] early;
    logic [TILES-1:0] late;
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    link_rst_n = '0;
    repeat (20) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    link_rst_n = '1;
    for (int t = 0; t < TILES; t++)
      credits[t] = 0;
    repeat (60) begin
      @(posedge core_clk);
      #(core_period / 4);
      early = link_credit;
      #(core_period / 2);
      late = link_credit;
      if ($isunknown(early) || early !== late)
        fail($sformatf("test mode: link credits %b changed to %b between the edges of core_clk", early, late));
      for (int t = 0; t < TILES; t++)
        if (early[t] === 1'b1)
          credits[t]++;
    end
    for (int t = 0; t < TILES; t++)
      if (credits[t] != 16)
        fail($sformatf("test mode: link %0d granted %0d credits, not 16", t, credits[t]));
    $display("TEST_CLOCKS credits %0d %0d %0d %0d", credits[0], credits[1], credits[2], credits[3]);
  endtask

  task automatic test_plain();
    configure();
    final_checks();
    if (test_name == "workload")
      workload_figures();
  endtask

  // disorder, late records, tag skips and empty frames under changing back-pressure.
  task automatic test_stream();
    configure();
    fork
      begin
        int modes [8] = '{1, 2, 5, 3, 4, 6, 7, 5};
        while (!links_done() || segment_words < segment_count) begin
          ready_mode = modes[ready_schedule % 8];
          ready_schedule++;
          repeat (900) @(posedge core_clk);
        end
        ready_mode = 0;
      end
    join
    final_checks();
    if (last_held_count == 0)
      fail("no fraction-ending word was held under back-pressure");
  endtask

  // stall counters: a tile whose sender waited for credits over 32 link cycles must show
  // stalls, and one whose sender never waited must show none.
  task automatic test_sparse();
    configure();
    final_checks();
    for (int t = 0; t < TILES; t++) begin
      if (longest_wait[t] >= 32 && stall_counts[t] == 0)
        fail($sformatf("tile %0d was back-pressured for %0d link cycles but counts no stall", t, longest_wait[t]));
      if (longest_wait[t] == 0 && stall_counts[t] != 0)
        fail($sformatf("tile %0d was never back-pressured but counts %0d stalls", t, stall_counts[t]));
    end
    if (longest_wait[0] < 32 || longest_wait[1] < 32 || longest_wait[2] != 0 || longest_wait[3] != 0)
      fail("the sparse traffic did not back-pressure exactly tiles 0 and 1");
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] response;

    // reset values
    axi_expect(ADDR_ID, ID_VALUE, OKAY);
    axi_expect(ADDR_ID | 12'h3, ID_VALUE, OKAY);
    axi_expect(ADDR_CONTROL, 32'h0, OKAY);
    axi_expect(ADDR_FRAME_ROWS_M1, 32'hFFF, OKAY);
    axi_expect(ADDR_FRACTION_FRAMES_M1, 32'h27, OKAY);
    axi_expect(ADDR_STATUS, 32'h0, OKAY);
    axi_expect(ADDR_SCRATCH, 32'h0, OKAY);
    axi_expect(ADDR_FRACTIONS, 32'h0, OKAY);
    axi_expect(ADDR_EVENTS, 32'h0, OKAY);
    axi_expect(ADDR_OUT_STALLS, 32'h0, OKAY);
    for (int t = 0; t < TILES; t++) begin
      axi_expect(ADDR_TILE_STALLS + 12'h10 * t, 32'h0, OKAY);
      axi_expect(ADDR_TILE_LATE + 12'h10 * t, 32'h0, OKAY);
      axi_expect(ADDR_TILE_OVERFLOWS + 12'h10 * t, 32'h0, OKAY);
    end

    // unlisted offsets and read-only registers
    foreach (unlisted[i]) begin
      axi_expect(unlisted[i], 32'h0, SLVERR);
      axi_write(unlisted[i], 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    axi_write(ADDR_ID, 32'h0, 4'hF, SLVERR);
    axi_write(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, SLVERR);
    axi_write(ADDR_FRACTIONS, 32'h5, 4'hF, SLVERR);
    axi_write(ADDR_EVENTS, 32'h5, 4'hF, SLVERR);
    axi_write(ADDR_OUT_STALLS, 32'h5, 4'hF, SLVERR);
    for (int t = 0; t < TILES; t++) begin
      axi_write(ADDR_TILE_STALLS + 12'h10 * t, 32'h7, 4'hF, SLVERR);
      axi_write(ADDR_TILE_LATE + 12'h10 * t, 32'h7, 4'hF, SLVERR);
      axi_write(ADDR_TILE_OVERFLOWS + 12'h10 * t, 32'h7, 4'hF, SLVERR);
    end
    axi_expect(ADDR_ID, ID_VALUE, OKAY);
    axi_expect(ADDR_STATUS, 32'h0, OKAY);
    axi_expect(ADDR_EVENTS, 32'h0, OKAY);
    axi_expect(ADDR_TILE_LATE + 12'h20, 32'h0, OKAY);

    // strobes
    axi_write(ADDR_SCRATCH, 32'h12345678, 4'hF, OKAY);
    axi_expect(ADDR_SCRATCH, 32'h12345678, OKAY);
    axi_write(ADDR_SCRATCH, 32'hAABBCCDD, 4'b0101, OKAY);
    axi_expect(ADDR_SCRATCH, 32'h12BB56DD, OKAY);
    axi_write(ADDR_SCRATCH, 32'hEEFF0011, 4'b1010, OKAY);
    axi_expect(ADDR_SCRATCH | 12'h2, 32'hEEBB00DD, OKAY);
    axi_write(ADDR_SCRATCH, 32'h0, 4'b0000, OKAY);
    axi_expect(ADDR_SCRATCH, 32'hEEBB00DD, OKAY);
    axi_write(ADDR_FRAME_ROWS_M1, 32'h00000ABC, 4'b0001, OKAY);
    axi_expect(ADDR_FRAME_ROWS_M1, 32'hFBC, OKAY);
    axi_write(ADDR_FRAME_ROWS_M1, 32'h00000300, 4'b0010, OKAY);
    axi_expect(ADDR_FRAME_ROWS_M1, 32'h3BC, OKAY);
    axi_write(ADDR_FRAME_ROWS_M1, 32'hFFFFFFFF, 4'hF, OKAY);
    axi_expect(ADDR_FRAME_ROWS_M1, 32'hFFF, OKAY);
    axi_write(ADDR_FRACTION_FRAMES_M1, 32'hFFFFFF03, 4'hF, OKAY);
    axi_expect(ADDR_FRACTION_FRAMES_M1, 32'h03, OKAY);
    axi_write(ADDR_FRACTION_FRAMES_M1, 32'h00000055, 4'b1110, OKAY);
    axi_expect(ADDR_FRACTION_FRAMES_M1, 32'h03, OKAY);
    axi_write(ADDR_CONTROL, 32'hFFFFFFFE, 4'hF, OKAY);
    axi_expect(ADDR_CONTROL, 32'h0, OKAY);
    axi_write(ADDR_CONTROL, 32'h1, 4'b1110, OKAY);
    axi_expect(ADDR_CONTROL, 32'h0, OKAY);

    // handshakes: the write waits for both valids, and a waiting response holds the next request
    axi_handshakes();

    // a read and a write of one register accepted in one cycle
    axi_write(ADDR_SCRATCH, 32'h11111111, 4'hF, OKAY);
    axi_same_cycle(ADDR_SCRATCH, 32'h22222222, 32'h11111111);
    axi_expect(ADDR_SCRATCH, 32'h22222222, OKAY);

    // configuration locks when ENABLE is first set
    configure();
    axi_read(ADDR_STATUS, value, response);
    if (value[0] !== 1'b1 || value[31:16] !== 16'h0)
      fail($sformatf("STATUS %h after ENABLE", value));
    axi_write(ADDR_FRAME_ROWS_M1, 32'h7, 4'hF, SLVERR);
    axi_write(ADDR_FRACTION_FRAMES_M1, 32'h7, 4'hF, SLVERR);
    axi_expect(ADDR_FRAME_ROWS_M1, meta[0], OKAY);
    axi_expect(ADDR_FRACTION_FRAMES_M1, meta[1], OKAY);
    axi_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY);
    axi_expect(ADDR_CONTROL, 32'h1, OKAY);

    // mid-traffic: counters while they run, and s_axi_aresetn alone with a write response waiting
    ready_mode = 4;
    wait_words(40);
    begin
      longint stalls_before = out_stall_count;
      axi_read(ADDR_OUT_STALLS, value, response);
      if (value < stalls_before || value > out_stall_count + 2)
        fail($sformatf("OUT_STALLS read %0d, count between %0d and %0d", value, stalls_before, out_stall_count));
    end
    axi_write_issue(ADDR_SCRATCH, 32'h5A5A5A5A, 4'hF);
    repeat (3) axi_tick();
    if (s_axi_bvalid !== 1'b1)
      fail("write response not waiting before s_axi_aresetn");
    pulse_axi_reset();
    if (s_axi_bvalid === 1'b1)
      fail("write response kept through s_axi_aresetn");
    first_cycle_read(ADDR_SCRATCH, 32'h5A5A5A5A);
    axi_expect(ADDR_FRAME_ROWS_M1, meta[0], OKAY);
    axi_read(ADDR_STATUS, value, response);
    if (value[1:0] !== 2'b11 || value[31:16] !== 16'h0)
      fail($sformatf("STATUS %h during traffic", value));
    wait_words(segment_count / 2);
    ready_mode = 7;
    wait_words(3 * segment_count / 4);
    ready_mode = 0;
    final_checks();
  endtask

  task automatic axi_handshakes();
    logic [1:0] response;
    logic [31:0] value;
    int cycles;

    axi_align();
    // the write waits for both valids, and a waiting write response holds the next write
    s_axi_awaddr = ADDR_SCRATCH;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0BADF00D;
    s_axi_wstrb = 4'hF;
    repeat (4) axi_tick();
    if (s_axi_awready === 1'b1)
      fail("write address taken without write data");
    s_axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      axi_tick();
      cycles++;
    end while (s_axi_awready !== 1'b1 && cycles < AXI_TIMEOUT);
    axi_tick();
    s_axi_awaddr = ADDR_CONTROL;
    s_axi_wdata = 32'h0;
    repeat (6) axi_tick();
    if (s_axi_bvalid !== 1'b1)
      fail("write response not held while s_axi_bready is low");
    axi_write_collect(response);
    cycles = 0;
    while (s_axi_awready !== 1'b1 && cycles < AXI_TIMEOUT) begin
      axi_tick();
      cycles++;
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_write_collect(response);
    axi_expect(ADDR_SCRATCH, 32'h0BADF00D, OKAY);

    // likewise a waiting read response holds the next read
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    do
      axi_tick();
    while (s_axi_arready !== 1'b1);
    axi_tick();
    s_axi_araddr = ADDR_SCRATCH;
    repeat (6) axi_tick();
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE)
      fail("read response not held while s_axi_rready is low");
    s_axi_rready = 1'b1;
    axi_tick();
    s_axi_rready = 1'b0;
    while (s_axi_arready !== 1'b1)
      axi_tick();
    axi_tick();
    s_axi_arvalid = 1'b0;
    axi_read_collect(value, response);
    if (value !== 32'h0BADF00D)
      fail($sformatf("second read returned %h", value));

    // the response code is held too while the next request names a register of the other outcome
    axi_held_read(12'h024, 32'h0, SLVERR, ADDR_ID, ID_VALUE, OKAY);
    axi_held_read(ADDR_ID, ID_VALUE, OKAY, 12'h024, 32'h0, SLVERR);
  endtask

  task automatic axi_held_read(input logic [11:0] first, input logic [31:0] first_value, input logic [1:0] first_response,
                               input logic [11:0] second, input logic [31:0] second_value,
                               input logic [1:0] second_response);
    logic [1:0] response;
    logic [31:0] value;
    axi_align();
    s_axi_araddr = first;
    s_axi_arvalid = 1'b1;
    do
      axi_tick();
    while (s_axi_arready !== 1'b1);
    axi_tick();
    s_axi_araddr = second;
    repeat (4) begin
      axi_tick();
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== first_value || s_axi_rresp !== first_response)
        fail($sformatf("read of %h held as %b/%h/%b while the next request reads %h, expected %h/%b", first,
                       s_axi_rvalid, s_axi_rdata, s_axi_rresp, second, first_value, first_response));
    end
    s_axi_rready = 1'b1;
    axi_tick();
    s_axi_rready = 1'b0;
    while (s_axi_arready !== 1'b1)
      axi_tick();
    axi_tick();
    s_axi_arvalid = 1'b0;
    axi_read_collect(value, response);
    if (value !== second_value || response !== second_response)
      fail($sformatf("read of %h after a held response: %h/%b, expected %h/%b", second, value, response, second_value,
                     second_response));
  endtask

  task automatic axi_same_cycle(input logic [11:0] address, input logic [31:0] value, input logic [31:0] old_value);
    logic [1:0] response;
    logic [31:0] data;
    int cycles = 0;
    bit write_seen = 1'b0;
    bit read_seen = 1'b0;
    int write_cycle = -1;
    int read_cycle = -1;
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    while (!(write_seen && read_seen) && cycles < AXI_TIMEOUT) begin
      axi_tick();
      cycles++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        write_seen = 1'b1;
        write_cycle = cycles;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_seen = 1'b1;
        read_cycle = cycles;
      end
      if (write_seen || read_seen) begin
        axi_tick();
        cycles++;
        if (write_seen)
          {s_axi_awvalid, s_axi_wvalid} = 2'b00;
        if (read_seen)
          s_axi_arvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (write_cycle != read_cycle)
      fail("the read and the write of one register were not accepted together");
    fork
      axi_write_collect(response);
      axi_read_collect(data, response);
    join
    if (data !== old_value)
      fail($sformatf("read accepted with a write of the same register returned %h, expected %h", data, old_value));
  endtask

  // core resets alone: tiles in different frames with a read response held, then full FIFOs.
  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    int sent_before [TILES];
    configure();
    axi_write(ADDR_SCRATCH, 32'hC0DEC0DE, 4'hF, OKAY);
    ready_mode = 4;

    for (int id = 1; id <= 5; id++)
      wait_flag(id);
    flag[6] = 1'b1;
    axi_read_issue(ADDR_SCRATCH);
    if (s_axi_rvalid !== 1'b1)
      fail("read response not valid before the core reset");
    fork
      pulse_core_reset();
      begin
        // a write raised during the reset waits until the register file is out of reset
        repeat (3) @(posedge s_axi_aclk);
        axi_write_issue(ADDR_SCRATCH, 32'h600DF00D, 4'hF);
      end
    join
    enabled = 1'b0;
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'hC0DEC0DE)
      fail($sformatf("read response not held through the core reset: valid %b data %h", s_axi_rvalid, s_axi_rdata));
    begin
      int responses = read_responses;
      axi_align();
      s_axi_rready = 1'b1;
      axi_tick();
      s_axi_rready = 1'b0;
      repeat (4) axi_tick();
      if (read_responses != responses + 1)
        fail($sformatf("held read response delivered %0d times", read_responses - responses));
    end
    axi_write_collect(response);
    axi_expect(ADDR_SCRATCH, 32'h600DF00D, OKAY);
    configure();

    for (int t = 0; t < TILES; t++)
      wait_flag(10 + t);
    wait_segment();
    axi_write(ADDR_CONTROL, 32'h0, 4'hF, OKAY);
    enabled = 1'b0;
    for (int t = 0; t < TILES; t++)
      sent_before[t] = records_sent[t];
    flag[20] = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      int cycles = 0;
      while (held[t] != 0 && cycles < 2000) begin
        @(posedge link_clk[t]);
        cycles++;
      end
    end
    repeat (100) @(posedge link_clk[0]);
    for (int t = 0; t < TILES; t++)
      if (held[t] != 0)
        fail($sformatf("link %0d: FIFO not full with ENABLE clear (%0d credits held)", t, held[t]));
    for (int t = 0; t < TILES; t++) begin
      int taken = records_sent[t] - sent_before[t];
      $display("COUNTER tile %0d enable_clear_records %0d", t, taken);
      if (taken != ENABLE_CLEAR_RECORDS)
        fail($sformatf("link %0d: %0d records taken with ENABLE clear, expected %0d", t, taken, ENABLE_CLEAR_RECORDS));
    end
    fork
      pulse_core_reset();
      begin
        repeat (2) @(posedge s_axi_aclk);
        axi_expect(ADDR_ID, ID_VALUE, OKAY);
      end
    join
    for (int t = 0; t < TILES; t++)
      if (held[t] != 0)
        fail($sformatf("link %0d: credits returned by a core reset with ENABLE clear", t));
    axi_tick();
    configure();
    final_checks();
  endtask

  // link resets alone: mid-traffic, swept across a record's crossing, and with the FIFO empty.
  task automatic test_link_reset();
    int steps = meta[20];
    configure();
    ready_mode = 3;

    wait_flag(1);
    repeat (3) @(posedge link_clk[0]);
    #1 link_reset_with_access(0);
    flag[101] = 1'b1;

    wait_flag(3);
    link_reset_with_access(2);

    wait_flag(4);
    repeat (5) @(posedge link_clk[3]);
    #1 link_reset_with_access(3);
    flag[102] = 1'b1;

    // the record sent as the flag is raised is crossing when the reset starts, 0.5 to 92.5 ns later
    // in steps of 4 ns, so its write, the pointer synchronizers, the read and the credit return
    // are each met at several link and core phases.
    for (int step = 0; step < steps; step++) begin
      wait_flag(10 + step);
      #(4.0 * step + 0.5);
      link_reset_with_access(1);
    end

    wait_flag(5);
    repeat (4) @(posedge link_clk[2]);
    #1 link_reset_with_access(2);
    final_checks();
  endtask

  task automatic link_reset_with_access(input int tile);
    fork
      pulse_link_reset(tile);
      axi_expect(ADDR_ID, ID_VALUE, OKAY);
    join
    first_cycle_read(ADDR_CONTROL, 32'h1);
  endtask

  // all resets together from the start, each reset alone between frames, then all together again.
  task automatic test_power_up();
    logic [1:0] response;
    configure();
    axi_write(ADDR_SCRATCH, 32'h13572468, 4'hF, OKAY);
    for (int t = 0; t < TILES; t++)
      wait_flag(1 + t);
    wait_segment();

    axi_write_issue(ADDR_SCRATCH, 32'h24681357, 4'hF);
    pulse_axi_reset();
    first_cycle_read(ADDR_SCRATCH, 32'h24681357);

    for (int t = 0; t < TILES; t++)
      link_reset_with_access(t);

    fork
      pulse_core_reset();
      begin
        repeat (3) @(posedge s_axi_aclk);
        axi_expect(ADDR_ID, ID_VALUE, OKAY);
      end
    join
    enabled = 1'b0;
    first_cycle_read(ADDR_SCRATCH, 32'h0);
    configure();
    flag[100] = 1'b1;

    for (int t = 0; t < TILES; t++)
      wait_flag(10 + t);
    wait_segment();
    enabled = 1'b0;
    fork
      reset_all();
      begin
        repeat (3) @(posedge s_axi_aclk);
        axi_expect(ADDR_ID, ID_VALUE, OKAY);
      end
    join
    first_cycle_read(ADDR_CONTROL, 32'h0);
    configure();
    final_checks();
  endtask

endmodule
