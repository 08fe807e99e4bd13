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
@@ -1564,4 +1567,454 @@
     final_checks();
   endtask
 
+  // event flags
+  // The tiles' counter pulses are observed at the partition pins, which the top's netlist keeps,
+  // and nothing is driven there. Pulses and handshakes are sampled in the middle of each core
+  // cycle, away from every edge, and the expected register follows them as the interface manual
+  // states: an event of a cycle sets its flag at the edge that ends the cycle, and a write
+  // accepted at an edge clears at the next core edge, against the flag's value before that edge.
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
+  localparam int PULSE_TIMEOUT = 20000;
+  localparam int PLACE_MIN = -8;
+  localparam int PLACE_MAX = 8;
+
+  wire [TILES-1:0] stall_pulse = {dut.u_tile3.stat_stall, dut.u_tile2.stat_stall, dut.u_tile1.stat_stall,
+                                  dut.u_tile0.stat_stall};
+  wire [TILES-1:0] late_pulse = {dut.u_tile3.stat_late, dut.u_tile2.stat_late, dut.u_tile1.stat_late,
+                                 dut.u_tile0.stat_late};
+  wire [TILES-1:0] overflow_pulse = {dut.u_tile3.stat_overflow, dut.u_tile2.stat_overflow, dut.u_tile1.stat_overflow,
+                                     dut.u_tile0.stat_overflow};
+
+  logic [2:0] flags_model = '0;
+  logic [2:0] flags_clearing = '0;
+  logic [2:0] flags_read_model = '0;
+  longint flags_cycle = 0;
+  longint flags_last_write = -100;
+  longint flags_prev_write = -100;
+  longint last_pulse [KINDS][TILES];
+  realtime last_pulse_time [KINDS][TILES];
+  int pulse_count [KINDS][TILES];
+  int placements_single [PLACE_MAX - PLACE_MIN + 1];
+  int placements_pair [PLACE_MAX - PLACE_MIN + 1];
+  // the shortest latency seen from a flag of the stimulus to its late record's pulse
+  real release_latency = 1.0e6;
+
+  always @(negedge core_clk) if (powered) begin
+    logic [2:0] events;
+    logic [2:0] tile_events;
+    bit write_seen;
+    bit read_seen;
+    flags_cycle++;
+    events = '0;
+    for (int t = 0; t < TILES; t++) begin
+      tile_events = {overflow_pulse[t], late_pulse[t], stall_pulse[t]};
+      if (started && core_high > 3 && $isunknown(tile_events))
+        fail($sformatf("tile %0d: counter pulses unknown (%b)", t, tile_events));
+      for (int kind = 0; kind < KINDS; kind++)
+        if (tile_events[kind] === 1'b1) begin
+          events[kind] = 1'b1;
+          pulse_count[kind][t]++;
+          last_pulse[kind][t] = flags_cycle;
+          last_pulse_time[kind][t] = $realtime + core_period / 2;
+        end
+    end
+
+    // in the second core cycle of an AXI cycle, a handshake seen completes at the coming edge
+    write_seen = !s_axi_aclk && s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 &&
+                 s_axi_awaddr[11:2] == INDEX_EVENT_FLAGS;
+    read_seen = !s_axi_aclk && s_axi_arvalid && s_axi_arready === 1'b1 && s_axi_araddr[11:2] == INDEX_EVENT_FLAGS;
+    if (read_seen)
+      flags_read_model = flags_model;
+    if (!core_rst_n) begin
+      flags_model = '0;
+      flags_clearing = '0;
+      for (int kind = 0; kind < KINDS; kind++)
+        for (int t = 0; t < TILES; t++)
+          pulse_count[kind][t] = 0;
+    end else begin
+      flags_model = events | (flags_model & ~flags_clearing);
+      flags_clearing = (write_seen && s_axi_wstrb[0]) ? s_axi_wdata[2:0] : 3'b000;
+    end
+    if (write_seen) begin
+      flags_prev_write = flags_last_write;
+      flags_last_write = flags_cycle;
+    end
+  end
+
+  task automatic flags_check(input string label, input logic [31:0] value, input logic [1:0] response,
+                             input logic [2:0] want);
+    if (response !== OKAY || value !== {29'd0, flags_read_model} || value[2:0] !== want)
+      fail($sformatf("EVENT_FLAGS %s: %h/%b, expected %h/%b (from the pulses %h)", label, value, response,
+                     {29'd0, want}, OKAY, {29'd0, flags_read_model}));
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
+  task automatic wait_pulse(input int kind, input int tile, input int earlier, input string label);
+    int cycles = 0;
+    while (pulse_count[kind][tile] == earlier && cycles < PULSE_TIMEOUT) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (pulse_count[kind][tile] == earlier)
+      fail($sformatf("%s: no pulse of kind %0d from tile %0d", label, kind, tile));
+  endtask
+
+  task automatic wait_quiet(input int cycles);
+    int quiet = 0;
+    int total = 0;
+    while (quiet < cycles && total < PULSE_TIMEOUT) begin
+      @(posedge core_clk);
+      total++;
+      quiet = (stall_pulse !== '0 || late_pulse !== '0 || overflow_pulse !== '0) ? 0 : quiet + 1;
+    end
+    if (quiet < cycles)
+      fail("counter pulses did not stop");
+  endtask
+
+  // one late record of the case's stimulus, released by its flag
+  task automatic release_late(input int id, input int tile, input string label);
+    int earlier = pulse_count[KIND_LATE][tile];
+    realtime start = $realtime;
+    flag[id] = 1'b1;
+    wait_pulse(KIND_LATE, tile, earlier, label);
+    if ((last_pulse_time[KIND_LATE][tile] - start) / core_period < release_latency)
+      release_latency = (last_pulse_time[KIND_LATE][tile] - start) / core_period;
+  endtask
+
+  // only the named tile's pulses of the named kinds have changed since the snapshot
+  task automatic check_own(input int snapshot [KINDS][TILES], input int tile, input logic [2:0] kinds,
+                           input string label);
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int t = 0; t < TILES; t++)
+        if ((t == tile && kinds[kind]) != (pulse_count[kind][t] != snapshot[kind][t]))
+          fail($sformatf("%s: tile %0d gave %0d pulses of kind %0d", label, t, pulse_count[kind][t] - snapshot[kind][t],
+                         kind));
+  endtask
+
+  // Both writes of a pair are offered back to back with s_axi_bready high, so the second is
+  // accepted two AXI cycles after the first, as early as the handshake allows.
+  task automatic flags_write_pair(input logic [31:0] first, input logic [31:0] second);
+    logic [1:0] responses [2];
+    int accepted = 0;
+    int answered = 0;
+    int cycles = 0;
+    bit next = 1'b0;
+    axi_align();
+    s_axi_awaddr = ADDR_EVENT_FLAGS;
+    s_axi_wdata = first;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    while (answered < 2 && cycles < AXI_TIMEOUT) begin
+      if (s_axi_bvalid === 1'b1) begin
+        responses[answered] = s_axi_bresp;
+        answered++;
+      end
+      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
+        accepted++;
+        next = 1'b1;
+      end
+      axi_tick();
+      cycles++;
+      if (next) begin
+        next = 1'b0;
+        if (accepted == 1) begin
+          s_axi_wdata = second;
+        end else begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+      end
+    end
+    s_axi_bready = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (answered < 2 || responses[0] !== OKAY || responses[1] !== OKAY)
+      fail($sformatf("pair of writes to EVENT_FLAGS: %0d responses", answered));
+    if (flags_last_write - flags_prev_write != 4)
+      fail($sformatf("pair of writes to EVENT_FLAGS accepted %0d core cycles apart, not 4",
+                     flags_last_write - flags_prev_write));
+  endtask
+
+  // A clear of LATE, with the trial's late record released so that it falls about OFFSET core
+  // cycles after the (last) accepting edge. The write is raised at a tick and accepted at the
+  // second AXI edge after it, the second of a pair two AXI cycles later. The record's place is
+  // then taken from the pulse itself, so the latency estimate only has to spread the trials.
+  task automatic flags_timed_clear(input int id, input int tile, input real offset, input bit pair,
+                                   output int place);
+    realtime accept;
+    realtime release_time;
+    int waits = 0;
+    int earlier;
+    axi_align();
+    accept = $realtime - core_period / 4 + (pair ? 8 : 4) * core_period;
+    release_time = accept + (offset - release_latency) * core_period;
+    while (release_time < $realtime) begin
+      accept += 2 * core_period;
+      release_time += 2 * core_period;
+      waits++;
+    end
+    earlier = pulse_count[KIND_LATE][tile];
+    fork
+      begin
+        #(release_time - $realtime);
+        flag[id] = 1'b1;
+      end
+      begin
+        repeat (waits) axi_tick();
+        if (pair)
+          flags_write_pair(32'h2, 32'h2);
+        else
+          flags_write(32'h2, 4'hF);
+      end
+    join
+    wait_pulse(KIND_LATE, tile, earlier, "timed late record");
+    place = last_pulse[KIND_LATE][tile] - flags_last_write;
+  endtask
+
+  task automatic flags_sweep(input bit pair);
+    int trials = pair ? SWEEP_PAIRS : SWEEP_SINGLE;
+    int first = pair ? SWEEP_SINGLE : 0;
+    for (int trial = first; trial < first + trials; trial++) begin
+      int tile = trial % TILES;
+      int place;
+      real offset;
+      logic [2:0] want;
+      release_late(FLAG_SWEEP + 2 * trial, tile, "setting late record");
+      repeat (2) axi_tick();
+      flags_expect($sformatf("sweep %0d set", trial), 3'b111);
+      offset = pair ? -5.25 + 0.375 * (trial - first) : -2.25 + 0.25 * (trial - first);
+      flags_timed_clear(FLAG_SWEEP + 2 * trial + 1, tile, offset, pair, place);
+      repeat (2) axi_tick();
+      // an event in the cycle that ends at the accepting edge, or earlier, is cleared
+      want = place >= 1 ? 3'b111 : 3'b101;
+      flags_expect($sformatf("sweep %0d %s, tile %0d late record %0d core cycles after the accepting edge", trial,
+                             pair ? "pair" : "single", tile, place), want);
+      if (place >= PLACE_MIN && place <= PLACE_MAX) begin
+        if (pair)
+          placements_pair[place - PLACE_MIN]++;
+        else
+          placements_single[place - PLACE_MIN]++;
+      end
+    end
+  endtask
+
+  task automatic flags_clear_into_axi_reset(input logic [31:0] value);
+    int cycles = 0;
+    longint accept;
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
+    accept = flags_cycle;
+    #1 s_axi_aresetn = 1'b0;
+    axi_reset_start = $realtime;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (flags_last_write != accept)
+      fail("write to EVENT_FLAGS not accepted before s_axi_aresetn");
+    repeat (16) @(posedge s_axi_aclk);
+    #1 s_axi_aresetn = 1'b1;
+    if (s_axi_bvalid === 1'b1)
+      fail("write response kept through s_axi_aresetn");
+  endtask
+
+  task automatic test_event_flags();
+    int snapshot [KINDS][TILES];
+    logic [31:0] value;
+    logic [1:0] response;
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
+    // each tile's own late record
+    for (int t = 0; t < TILES; t++) begin
+      snapshot = pulse_count;
+      release_late(FLAG_TILE_LATE + t, t, "late record");
+      repeat (2) axi_tick();
+      check_own(snapshot, t, 3'b010, "late record");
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
+      snapshot = pulse_count;
+      flag[FLAG_FILL + t] = 1'b1;
+      wait_pulse(KIND_OVERFLOW, t, snapshot[KIND_OVERFLOW][t], "page shortage");
+      wait_quiet(200);
+      check_own(snapshot, t, 3'b101, "page shortage");
+      flags_expect($sformatf("tile %0d stalls and early close", t), 3'b101);
+      release_late(FLAG_SETTER + t, t, "late record after the fill");
+      repeat (2) axi_tick();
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
+    // late records placed against single clears and against pairs of clears of LATE
+    flags_sweep(1'b0);
+    flags_sweep(1'b1);
+    for (int place = 0; place <= 2; place++)
+      if (placements_single[place - PLACE_MIN] == 0)
+        fail($sformatf("no late record %0d core cycles after the accepting edge of a clear", place));
+    for (int place = -2; place <= 2; place++)
+      if (placements_pair[place - PLACE_MIN] == 0)
+        fail($sformatf("no late record %0d core cycles after the second accepting edge of a pair", place));
+    for (int place = PLACE_MIN; place <= PLACE_MAX; place++)
+      if (placements_single[place - PLACE_MIN] != 0 || placements_pair[place - PLACE_MIN] != 0)
+        $display("FLAGS placement %0d: %0d single, %0d pair", place, placements_single[place - PLACE_MIN],
+                 placements_pair[place - PLACE_MIN]);
+
+    // a read and a write accepted together
+    release_late(FLAG_SPARE, 3, "late record before the read with a write");
+    repeat (2) axi_tick();
+    flags_expect("before the read with a write", 3'b111);
+    axi_same_cycle(ADDR_EVENT_FLAGS, 32'h1, {29'd0, flags_model});
+    flags_expect("after the read with a write", 3'b110);
+
+    // counters against the pulses at the partition pins, and the case's totals
+    wait_segment();
+    wait_quiet(400);
+    for (int t = 0; t < TILES; t++) begin
+      axi_read(ADDR_TILE_STALLS + 12'h10 * t, value, response);
+      if (value != pulse_count[KIND_STALL][t] || value == 0)
+        fail($sformatf("TILE%0d_STALLS %0d, %0d pulses seen", t, value, pulse_count[KIND_STALL][t]));
+      axi_read(ADDR_TILE_LATE + 12'h10 * t, value, response);
+      if (value != pulse_count[KIND_LATE][t] || value != meta[4 + t])
+        fail($sformatf("TILE%0d_LATE %0d, %0d pulses seen, %0d expected", t, value, pulse_count[KIND_LATE][t],
+                       meta[4 + t]));
+      axi_read(ADDR_TILE_OVERFLOWS + 12'h10 * t, value, response);
+      if (value != pulse_count[KIND_OVERFLOW][t] || value != meta[12 + t])
+        fail($sformatf("TILE%0d_OVERFLOWS %0d, %0d pulses seen, %0d expected", t, value,
+                       pulse_count[KIND_OVERFLOW][t], meta[12 + t]));
+      $display("COUNTER tile %0d stalls %0d late %0d overflows %0d", t, pulse_count[KIND_STALL][t],
+               pulse_count[KIND_LATE][t], pulse_count[KIND_OVERFLOW][t]);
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
+    repeat (2) axi_tick();
+    flags_expect("before the core reset", 3'b110);
+    pulse_core_reset();
+    enabled = 1'b0;
+    flags_first_cycle("first read after the core reset", 3'b000);
+    configure();
+
+    // core reset alone with a read response of EVENT_FLAGS waiting and a write raised during it
+    release_late(FLAG_AFTER_RESET + 2, 2, "late record between the core resets");
+    repeat (2) axi_tick();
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
+      while (!links_done() && cycles < PULSE_TIMEOUT) begin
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
