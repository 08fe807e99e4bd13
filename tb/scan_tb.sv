`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 20;
`endif
  localparam int OWN_CHAINS = 4;
  localparam int MAX_PATTERN = 4096;

  // Shift at 20 MHz. The other clocks are held, because test mode moves their domains onto core_clk.
  realtime period = 50.0;
  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_PARTITION
  wire link_credit;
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

  tile_sorter dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .link_clk(1'b0),
    .link_rst_n(1'b1),
    .link_valid(1'b0),
    .link_data(32'h0),
    .link_credit(link_credit),
    .cfg_enable(1'b0),
    .cfg_frame_rows_m1(12'h0),
    .row_valid(row_valid),
    .row_tag(row_tag),
    .row_index(row_index),
    .row_words(row_words),
    .row_ack(1'b0),
    .row_skip(1'b0),
    .row_credit(1'b0),
    .row_data_valid(row_data_valid),
    .row_data_addr(row_data_addr),
    .row_data(row_data),
    .stat_stall(stat_stall),
    .stat_late(stat_late),
    .stat_overflow(stat_overflow),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire [3:0] link_credit;
  wire [63:0] out_data;
  wire out_valid;
  wire out_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  ers_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .link0_clk(1'b0),
    .link0_rst_n(1'b1),
    .link0_valid(1'b0),
    .link0_data(32'h0),
    .link0_credit(link_credit[0]),
    .link1_clk(1'b0),
    .link1_rst_n(1'b1),
    .link1_valid(1'b0),
    .link1_data(32'h0),
    .link1_credit(link_credit[1]),
    .link2_clk(1'b0),
    .link2_rst_n(1'b1),
    .link2_valid(1'b0),
    .link2_data(32'h0),
    .link2_credit(link_credit[2]),
    .link3_clk(1'b0),
    .link3_rst_n(1'b1),
    .link3_valid(1'b0),
    .link3_data(32'h0),
    .link3_credit(link_credit[3]),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(1'b0),
    .s_axi_aclk(1'b0),
    .s_axi_aresetn(1'b1),
    .s_axi_awaddr(12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    forever begin
      #(period / 2) core_clk = 1'b1;
      #(period / 2) core_clk = 1'b0;
    end
  end

  // options
  int max_length = 1500;
  int own_flops = -1;
  int partition_flops = -1;
  int offset_chain = 0;
  int length_offset = 0;

  int length [CHAINS];
  int expected_length [CHAINS];
  bit pattern [CHAINS][MAX_PATTERN];
  int mismatches [CHAINS];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("SCAN ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // scan_in changes and scan_out is sampled at the falling edge, half a period from the shift
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge core_clk);
    scan_in = value;
  endtask

  // the sum of a group of chains must match the scan flops of its netlist
  task automatic check_sum(input string name, input int first, input int count, input int flops);
    int sum = 0;
    for (int c = first; c < first + count; c++)
      sum += length[c];
    if (flops < 0)
      return;
    if (sum != flops)
      fail($sformatf("%s chains hold %0d flops, the netlist has %0d scan flops", name, sum, flops));
    else
      $display("SCAN %s: %0d flops in chains %0d to %0d, as in the netlist", name, sum, first, first + count - 1);
  endtask

  initial begin
    int pattern_length;
    int longest;
    int found;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("own_flops=%d", own_flops));
    void'($value$plusargs("partition_flops=%d", partition_flops));
    void'($value$plusargs("offset_chain=%d", offset_chain));
    void'($value$plusargs("length_offset=%d", length_offset));

    // flush with zeros
    repeat (max_length) shift('0);
    @(negedge core_clk);
    for (int c = 0; c < CHAINS; c++)
      if (scan_out[c] !== 1'b0)
        fail($sformatf("chain %0d: scan_out is %b after %0d shifts of 0", c, scan_out[c], max_length));

    // a single 1 in a 0 background gives each chain's length
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    scan_in = '1;
    found = 0;
    for (int cycle = 1; cycle <= max_length && found < CHAINS; cycle++) begin
      shift('0);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0 && scan_out[c] !== 1'b0) begin
          length[c] = cycle;
          found++;
          if (scan_out[c] !== 1'b1)
            fail($sformatf("chain %0d: scan_out is %b after %0d shifts", c, scan_out[c], cycle));
        end
      end
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        fail($sformatf("chain %0d: no 1 within %0d shifts", c, max_length));
      longest = length[c] > longest ? length[c] : longest;
      expected_length[c] = length[c] + (c == offset_chain ? length_offset : 0);
      $display("SCAN chain %0d length %0d", c, length[c]);
    end
    check_sum("own", 0, OWN_CHAINS, own_flops);
    for (int first = OWN_CHAINS; first < CHAINS; first += OWN_CHAINS)
      check_sum($sformatf("partition %0d", (first - OWN_CHAINS) / OWN_CHAINS), first, OWN_CHAINS, partition_flops);

    // clear the chains, then a random pattern longer than every chain
    repeat (longest) shift('0);
    pattern_length = longest + 64;
    if (pattern_length > MAX_PATTERN)
      $fatal(1, "pattern of %0d bits exceeds %0d", pattern_length, MAX_PATTERN);
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      for (int i = 0; i < pattern_length; i++)
        pattern[c][i] = $urandom_range(1);
    end
    for (int cycle = 0; cycle < pattern_length + longest + 2; cycle++) begin
      logic [CHAINS-1:0] value;
      for (int c = 0; c < CHAINS; c++)
        value[c] = cycle < pattern_length ? pattern[c][cycle] : 1'b0;
      shift(value);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        index = cycle - expected_length[c];
        expected = index >= 0 && index < pattern_length ? pattern[c][index] : 1'b0;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3)
            fail($sformatf("chain %0d: bit %0d of the pattern came out as %b, expected %b", c, index, scan_out[c],
                           expected));
        end
      end
    end
    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d pattern of %0d bits through %0d flops: %0d mismatches", c, pattern_length,
               expected_length[c], mismatches[c]);

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
