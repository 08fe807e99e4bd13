--- a/tb/ers_tb.sv
+++ b/tb/ers_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [11:0] ADDR_FRACTIONS = 12'h018;
   localparam logic [11:0] ADDR_EVENTS = 12'h01C;
   localparam logic [11:0] ADDR_OUT_STALLS = 12'h020;
+  localparam logic [11:0] ADDR_EVENT_FLAGS = 12'h028;
   localparam logic [11:0] ADDR_TILE_STALLS = 12'h040;
   localparam logic [11:0] ADDR_TILE_LATE = 12'h044;
   localparam logic [11:0] ADDR_TILE_OVERFLOWS = 12'h048;
@@ -678,6 +679,7 @@
     case (test_name)
       "sparse": time_limit = 160_000;
       "workload", "dense", "pages": time_limit = 100_000;
+      "event_flags": time_limit = 200_000;
       default: time_limit = 80_000;
     endcase
     #(time_limit);
@@ -1057,6 +1059,7 @@
       "core_reset": test_core_reset();
       "link_reset": test_link_reset();
       "power_up": test_power_up();
+      "event_flags": test_event_flags();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1564,4 +1567,481 @@
     final_checks();
   endtask
 
+  // event flags
+  // The testbench sees the tiles' events only through their counters and the clears only at the
+  // write channel. Where an event falls within the core cycles around an accepting edge is
+  // checked by the flags' bound check on RTL.
+  localparam int KIND_STALL = 0;
+  localparam int KIND_LATE = 1;
+  localparam int KIND_OVERFLOW = 2;
+  localparam int KINDS = 3;
+  localparam logic [9:0] INDEX_EVENT_FLAGS = ADDR_EVENT_FLAGS[11:2];
+  // flags of the event flag case's stimulus
+  localparam int FLAG_TILE_LATE = 1;
+  localparam int FLAG_SETTER = 10;
+  localparam int FLAG_FRAME_END = 120;
+  localparam int FLAG_FILL = 131;
+  localparam int FLAG_SPARE = 140;
+  localparam int FLAG_AFTER_RESET = 150;
+  localparam int FLAG_SWEEP = 160;
+  localparam int SWEEP_SINGLE = 24;
+  localparam int SWEEP_PAIRS = 24;
+  localparam int COUNT_POLLS = 400;
+  localparam int END_TIMEOUT = 20000;
+
+  typedef int counts_t [KINDS][TILES];
+
+  // accepting edges of writes to EVENT_FLAGS, and the link edges that take a record
+  realtime flags_accept_time = -1;
+  realtime flags_previous_accept = -1;
+  realtime link_send_time [TILES];
+
+  // a handshake seen in the second core cycle of an AXI cycle completes at the coming edge
+  always @(negedge core_clk) if (powered) begin
+    if (!s_axi_aclk && s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 &&
+        s_axi_awaddr[11:2] == INDEX_EVENT_FLAGS) begin
+      flags_previous_accept = flags_accept_time;
+      flags_accept_time = $realtime + core_period / 2;
+    end
+  end
+
+  for (genvar t = 0; t < TILES; t++) begin : link_sends
+    always @(posedge link_clk[t])
+      if (link[t].valid === 1'b1)
+        link_send_time[t] = $realtime;
+  end
+
+  function automatic logic [11:0] counter_address(input int kind, input int tile);
+    return ADDR_TILE_STALLS + 12'h10 * tile[1:0] + 12'h4 * kind[1:0];
+  endfunction
+
+  task automatic read_counter(input int kind, input int tile, output int count);
+    logic [31:0] value;
+    logic [1:0] response;
+    axi_read(counter_address(kind, tile), value, response);
+    if (response !== OKAY || $isunknown(value))
+      fail($sformatf("counter of kind %0d of tile %0d read as %h/%b", kind, tile, value, response));
+    count = value;
+  endtask
+
+  task automatic read_counters(output counts_t counts);
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int t = 0; t < TILES; t++)
+        read_counter(kind, t, counts[kind][t]);
+  endtask
+
+  function automatic bit same_counts(input counts_t first, input counts_t second);
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int t = 0; t < TILES; t++)
+        if (first[kind][t] != second[kind][t])
+          return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic wait_count(input int kind, input int tile, input int earlier, input string label, output int count);
+    int polls = 0;
+    count = earlier;
+    while (count == earlier && polls < COUNT_POLLS) begin
+      read_counter(kind, tile, count);
+      polls++;
+    end
+    if (count == earlier)
+      fail($sformatf("%s: counter of kind %0d of tile %0d stayed at %0d", label, kind, tile, earlier));
+  endtask
+
+  // counters that have not moved for the given number of core cycles
+  task automatic wait_quiet(input int cycles, output counts_t counts);
+    counts_t previous;
+    int tries = 0;
+    read_counters(counts);
+    do begin
+      previous = counts;
+      repeat (cycles) @(posedge core_clk);
+      read_counters(counts);
+      tries++;
+    end while (!same_counts(previous, counts) && tries < 50);
+    if (!same_counts(previous, counts))
+      fail("tile counters did not stop");
+  endtask
+
+  // only the named tile's counters of the named kinds have moved since the snapshot
+  task automatic check_own(input counts_t snapshot, input counts_t counts, input int tile, input logic [2:0] kinds,
+                           input string label);
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int t = 0; t < TILES; t++)
+        if ((t == tile && kinds[kind]) != (counts[kind][t] != snapshot[kind][t]))
+          fail($sformatf("%s: tile %0d counted %0d events of kind %0d", label, t, counts[kind][t] - snapshot[kind][t],
+                         kind));
+  endtask
+
+  task automatic flags_check(input string label, input logic [31:0] value, input logic [1:0] response,
+                             input logic [2:0] want);
+    if (response !== OKAY || value !== {29'd0, want})
+      fail($sformatf("EVENT_FLAGS %s: %h/%b, expected %h/%b", label, value, response, {29'd0, want}, OKAY));
+  endtask
+
+  task automatic flags_expect(input string label, input logic [2:0] want);
+    logic [31:0] value;
+    logic [1:0] response;
+    axi_read(ADDR_EVENT_FLAGS, value, response);
+    flags_check(label, value, response, want);
+    $display("FLAGS %s: %h", label, value);
+  endtask
+
+  // a read raised 1 ns after the edge that released a reset
+  task automatic flags_first_cycle(input string label, input logic [2:0] want);
+    axi_tick_time = $realtime;
+    flags_expect(label, want);
+  endtask
+
+  task automatic flags_write(input logic [31:0] value, input logic [3:0] strobes);
+    axi_write(ADDR_EVENT_FLAGS, value, strobes, OKAY);
+  endtask
+
+  // one late record of the case's stimulus, released by its flag and seen at its tile's counter
+  task automatic release_late(input int id, input int tile, input string label);
+    int earlier;
+    int count;
+    read_counter(KIND_LATE, tile, earlier);
+    flag[id] = 1'b1;
+    wait_count(KIND_LATE, tile, earlier, label, count);
+  endtask
+
+  // A clear of LATE with reads of the tile's TILEt_LATE, which follow every second AXI cycle. The
+  // first read is accepted with the (last) write, so it counts the events before the accepting
+  // edge, and the second counts those up to three core cycles after it. The second write of a
+  // pair is accepted two AXI cycles after the first, as early as the handshake allows.
+  task automatic flags_clear_with_reads(input int tile, input bit pair, output int counts [2]);
+    int writes = 0;
+    int reads = 0;
+    int answers = 0;
+    int accepted = 0;
+    int cycles = 0;
+    bit write_taken;
+    bit read_taken;
+    realtime read_accept = -1;
+    axi_align();
+    s_axi_awaddr = ADDR_EVENT_FLAGS;
+    s_axi_wdata = 32'h2;
+    s_axi_wstrb = 4'hF;
+    s_axi_araddr = counter_address(KIND_LATE, tile);
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = !pair;
+    while ((answers < 1 + pair || reads < 2) && cycles < AXI_TIMEOUT) begin
+      if (s_axi_bvalid === 1'b1) begin
+        answers++;
+        if (s_axi_bresp !== OKAY)
+          fail($sformatf("clear of EVENT_FLAGS: response %b", s_axi_bresp));
+      end
+      if (s_axi_rvalid === 1'b1) begin
+        if (s_axi_rresp !== OKAY || $isunknown(s_axi_rdata))
+          fail($sformatf("TILE%0d_LATE read beside a clear as %h/%b", tile, s_axi_rdata, s_axi_rresp));
+        counts[reads] = s_axi_rdata;
+        reads++;
+      end
+      write_taken = s_axi_awvalid && s_axi_awready === 1'b1;
+      read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
+      axi_tick();
+      cycles++;
+      if (read_taken) begin
+        accepted++;
+        if (accepted == 1)
+          read_accept = $realtime - core_period / 4;
+        else
+          s_axi_arvalid = 1'b0;
+      end
+      if (write_taken) begin
+        writes++;
+        if (writes == 1 + pair) begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end else
+          s_axi_arvalid = 1'b1;
+      end
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (cycles >= AXI_TIMEOUT)
+      fail("clear of EVENT_FLAGS with reads: handshakes missing");
+    if (read_accept - flags_accept_time > 0.01 || flags_accept_time - read_accept > 0.01)
+      fail($sformatf("TILE%0d_LATE read accepted at %0.3f ns, the clear at %0.3f ns", tile, read_accept,
+                     flags_accept_time));
+    if (pair && (flags_accept_time - flags_previous_accept - 4 * core_period > 0.01 ||
+                 4 * core_period - flags_accept_time + flags_previous_accept > 0.01))
+      fail($sformatf("pair of clears accepted %0.3f ns apart", flags_accept_time - flags_previous_accept));
+  endtask
+
+  // Late records are swept against clears of LATE, each set after its flag was set by a first
+  // record. A record counted before the accepting edge is cleared and one counted more than three
+  // core cycles after it is kept, whatever the phase. Between the two, only a record counted
+  // at the accepting edge itself is cleared, so the cleared ones must come first in the order of
+  // the link edges that took them, and both must occur.
+  task automatic flags_sweep(input bit pair, inout real latency);
+    int trials = pair ? SWEEP_PAIRS : SWEEP_SINGLE;
+    int first = pair ? SWEEP_SINGLE : 0;
+    int earlier_count = 0;
+    int later_count = 0;
+    real cleared_last = -1.0e9;
+    real kept_first = 1.0e9;
+    int cleared = 0;
+    int kept = 0;
+    int late_seen [TILES];
+    for (int t = 0; t < TILES; t++)
+      read_counter(KIND_LATE, t, late_seen[t]);
+    for (int trial = first; trial < first + trials; trial++) begin
+      int tile = trial % TILES;
+      int earlier;
+      int counts [2];
+      real target;
+      real place;
+      realtime accept;
+      realtime release_time;
+      int waits = 0;
+      logic [31:0] value;
+      logic [1:0] response;
+      string outcome;
+      earlier = late_seen[tile];
+      flag[FLAG_SWEEP + 2 * trial] = 1'b1;
+      wait_count(KIND_LATE, tile, earlier, "setting late record", earlier);
+      flags_expect($sformatf("sweep %0d set", trial), 3'b111);
+
+      // the record is aimed at a place after the (last) accepting edge
+      target = pair ? -5.25 + 0.375 * (trial - first) : -0.75 + 0.5 * ((trial - first) % 7);
+      axi_align();
+      accept = $realtime - core_period / 4 + (pair ? 8 : 4) * core_period;
+      release_time = accept + (target - latency) * core_period;
+      while (release_time < $realtime) begin
+        accept += 2 * core_period;
+        release_time += 2 * core_period;
+        waits++;
+      end
+      fork
+        begin
+          #(release_time - $realtime);
+          flag[FLAG_SWEEP + 2 * trial + 1] = 1'b1;
+        end
+        begin
+          repeat (waits) axi_tick();
+          flags_clear_with_reads(tile, pair, counts);
+        end
+      join
+      wait_count(KIND_LATE, tile, earlier, "timed late record", late_seen[tile]);
+      place = (link_send_time[tile] - flags_accept_time) / core_period;
+      axi_read(ADDR_EVENT_FLAGS, value, response);
+      outcome = value === 32'h5 ? "cleared" : "kept";
+      if (counts[0] != earlier) begin
+        earlier_count++;
+        flags_check($sformatf("sweep %0d, record counted before the accepting edge", trial), value, response, 3'b101);
+        if (!pair && target >= 0)
+          latency -= 1.0;
+      end else if (counts[1] == earlier) begin
+        later_count++;
+        flags_check($sformatf("sweep %0d, record counted after the clear", trial), value, response, 3'b111);
+        if (!pair && target <= 3)
+          latency += 1.0;
+      end else if (value === 32'h5 && response === OKAY) begin
+        cleared++;
+        if (place > cleared_last)
+          cleared_last = place;
+      end else begin
+        flags_check($sformatf("sweep %0d, record counted within three core cycles of the accepting edge", trial),
+                    value, response, 3'b111);
+        kept++;
+        if (place < kept_first)
+          kept_first = place;
+      end
+      $display("FLAGS sweep %0d %s tile %0d: taken %0.3f core cycles from the accepting edge, counted %s, %s", trial,
+               pair ? "pair" : "single", tile, place,
+               counts[0] != earlier ? "before it" : counts[1] == earlier ? "after the next read" : "near it", outcome);
+    end
+    $display("FLAGS sweep of %0s: %0d before, %0d cleared and %0d kept near the accepting edge, %0d after",
+             pair ? "pairs" : "single clears", earlier_count, cleared, kept, later_count);
+    if (cleared == 0 || kept == 0)
+      fail($sformatf("sweep of %s: %0d cleared and %0d kept near the accepting edge", pair ? "pairs" : "single clears",
+                     cleared, kept));
+    if (cleared_last >= kept_first)
+      fail($sformatf("sweep of %s: a record taken %0.3f core cycles from the accepting edge was cleared, one taken at %0.3f kept",
+                     pair ? "pairs" : "single clears", cleared_last, kept_first));
+  endtask
+
+  task automatic flags_clear_into_axi_reset(input logic [31:0] value);
+    int cycles = 0;
+    axi_align();
+    s_axi_awaddr = ADDR_EVENT_FLAGS;
+    s_axi_wdata = value;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    while (s_axi_awready !== 1'b1 && cycles < AXI_TIMEOUT) begin
+      axi_tick();
+      cycles++;
+    end
+    // accepted at the next edge, and s_axi_aresetn falls 1 ns after it, earlier the clear acts
+    @(posedge s_axi_aclk);
+    #1 s_axi_aresetn = 1'b0;
+    axi_reset_start = $realtime;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (flags_accept_time < $realtime - 1.01 || flags_accept_time > $realtime - 0.99)
+      fail("write to EVENT_FLAGS not accepted before s_axi_aresetn");
+    repeat (16) @(posedge s_axi_aclk);
+    #1 s_axi_aresetn = 1'b1;
+    if (s_axi_bvalid === 1'b1)
+      fail("write response kept through s_axi_aresetn");
+  endtask
+
+  task automatic test_event_flags();
+    counts_t snapshot;
+    counts_t counts;
+    logic [31:0] value;
+    logic [1:0] response;
+    real latency;
+
+    // reset value, the offsets beside it and writes with no flag set
+    flags_expect("reset value", 3'b000);
+    axi_expect(ADDR_EVENT_FLAGS | 12'h3, 32'h0, OKAY);
+    axi_expect(12'h024, 32'h0, SLVERR);
+    axi_expect(12'h02C, 32'h0, SLVERR);
+    axi_write(12'h024, 32'hFFFFFFFF, 4'hF, SLVERR);
+    axi_write(12'h02C, 32'hFFFFFFFF, 4'hF, SLVERR);
+    flags_write(32'hFFFFFFFF, 4'hF);
+    flags_expect("written with no flag set", 3'b000);
+    configure();
+
+    // each tile's own late record, with the latency from its flag to the counter's read
+    latency = 1.0e6;
+    for (int t = 0; t < TILES; t++) begin
+      realtime start;
+      read_counters(snapshot);
+      start = $realtime;
+      release_late(FLAG_TILE_LATE + t, t, "late record");
+      if (($realtime - start) / core_period < latency)
+        latency = ($realtime - start) / core_period;
+      read_counters(counts);
+      check_own(snapshot, counts, t, 3'b010, "late record");
+      flags_expect($sformatf("tile %0d late record", t), 3'b010);
+      flags_write(32'h2, 4'hF);
+      flags_expect("LATE cleared", 3'b000);
+    end
+    flag[FLAG_FRAME_END] = 1'b1;
+
+    // each tile fills its page store alone: stalls and an early close, then a late record; then
+    // each flag is cleared alone with the other two set
+    for (int t = 0; t < TILES; t++) begin
+      flags_write(32'h7, 4'hF);
+      flags_expect("all cleared", 3'b000);
+      read_counters(snapshot);
+      flag[FLAG_FILL + t] = 1'b1;
+      wait_count(KIND_OVERFLOW, t, snapshot[KIND_OVERFLOW][t], "page shortage", counts[KIND_OVERFLOW][t]);
+      wait_quiet(200, counts);
+      check_own(snapshot, counts, t, 3'b101, "page shortage");
+      flags_expect($sformatf("tile %0d stalls and early close", t), 3'b101);
+      release_late(FLAG_SETTER + t, t, "late record after the fill");
+      flags_expect("every flag set", 3'b111);
+      case (t)
+        0: begin flags_write(32'h1, 4'hF); flags_expect("STALL cleared alone", 3'b110); end
+        1: begin flags_write(32'h4, 4'hF); flags_expect("OVERFLOW cleared alone", 3'b011); end
+        2: begin flags_write(32'h2, 4'hF); flags_expect("LATE cleared alone", 3'b101); end
+        default: ;
+      endcase
+    end
+
+    // writes that change nothing, with every flag set
+    flags_write(32'h7, 4'b1110);
+    flags_expect("written with s_axi_wstrb[0] low", 3'b111);
+    flags_write(32'hFFFFFFF8, 4'hF);
+    flags_expect("written with bits 31:3", 3'b111);
+    axi_write(12'h02C, 32'h7, 4'hF, SLVERR);
+    axi_write(12'h024, 32'h7, 4'hF, SLVERR);
+    axi_expect(12'h02C, 32'h0, SLVERR);
+    flags_expect("written at 0x024 and 0x02C", 3'b111);
+
+    // late records swept against single clears and against pairs of clears of LATE; the
+    // latency so far is an upper bound, with the read before the release and the polling's step
+    latency -= 15;
+    flags_sweep(1'b0, latency);
+    flags_sweep(1'b1, latency);
+
+    // a read and a write accepted together
+    release_late(FLAG_SPARE, 3, "late record before the read with a write");
+    flags_expect("before the read with a write", 3'b111);
+    axi_same_cycle(ADDR_EVENT_FLAGS, 32'h1, 32'h7);
+    flags_expect("after the read with a write", 3'b110);
+
+    // the case's totals
+    wait_segment();
+    wait_quiet(400, counts);
+    for (int t = 0; t < TILES; t++) begin
+      if (counts[KIND_STALL][t] == 0)
+        fail($sformatf("TILE%0d_STALLS 0", t));
+      if (counts[KIND_LATE][t] != meta[4 + t])
+        fail($sformatf("TILE%0d_LATE %0d, expected %0d", t, counts[KIND_LATE][t], meta[4 + t]));
+      if (counts[KIND_OVERFLOW][t] != meta[12 + t])
+        fail($sformatf("TILE%0d_OVERFLOWS %0d, expected %0d", t, counts[KIND_OVERFLOW][t], meta[12 + t]));
+      $display("COUNTER tile %0d stalls %0d late %0d overflows %0d", t, counts[KIND_STALL][t], counts[KIND_LATE][t],
+               counts[KIND_OVERFLOW][t]);
+    end
+    axi_expect(ADDR_EVENTS, meta[16], OKAY);
+    axi_expect(ADDR_FRACTIONS, meta[17], OKAY);
+    if (segment_fractions != meta[17])
+      fail($sformatf("%0d fractions ended with out_last, expected %0d", segment_fractions, meta[17]));
+
+    // s_axi_aresetn alone, idle and as a clear is accepted
+    pulse_axi_reset();
+    flags_first_cycle("first read after s_axi_aresetn", 3'b110);
+    flags_clear_into_axi_reset(32'h2);
+    flags_first_cycle("first read after s_axi_aresetn that followed a clear", 3'b100);
+
+    // core reset alone, idle
+    release_late(FLAG_AFTER_RESET, 0, "late record before the core reset");
+    release_late(FLAG_AFTER_RESET + 1, 1, "late record before the core reset");
+    flags_expect("before the core reset", 3'b110);
+    pulse_core_reset();
+    enabled = 1'b0;
+    flags_first_cycle("first read after the core reset", 3'b000);
+    configure();
+
+    // core reset alone with a read response of EVENT_FLAGS waiting and a write raised during it
+    release_late(FLAG_AFTER_RESET + 2, 2, "late record between the core resets");
+    axi_read_issue(ADDR_EVENT_FLAGS);
+    fork
+      pulse_core_reset();
+      begin
+        repeat (3) @(posedge s_axi_aclk);
+        axi_write_issue(ADDR_EVENT_FLAGS, 32'h0, 4'hF);
+      end
+    join
+    enabled = 1'b0;
+    if (s_axi_rvalid !== 1'b1)
+      fail("read response of EVENT_FLAGS not held through the core reset");
+    axi_read_collect(value, response);
+    flags_check("read held through the core reset", value, response, 3'b010);
+    axi_write_collect(response);
+    if (response !== OKAY)
+      fail($sformatf("write to EVENT_FLAGS after the core reset: response %b", response));
+    flags_expect("after the second core reset", 3'b000);
+    axi_expect(ADDR_TILE_LATE + 12'h20, 32'h0, OKAY);
+
+    begin
+      int cycles = 0;
+      while (!links_done() && cycles < END_TIMEOUT) begin
+        @(posedge core_clk);
+        cycles++;
+      end
+      if (!links_done())
+        fail("the links did not reach the end of their stimulus");
+    end
+    if (segment_index != segment_last())
+      fail($sformatf("run ended in segment %0d of %0d", segment_index, segment_last() + 1));
+    for (int t = 0; t < TILES; t++)
+      if (held[t] != 16)
+        fail($sformatf("link %0d: %0d credits held at the end, not 16", t, held[t]));
+  endtask
+
 endmodule
