`timescale 1ns/1ps

module xcheck_tb;

  localparam int TILES = 4;

  // link edges never meet core edges
  realtime core_period = 8.70;
  realtime link_half_period = 5.00;
  realtime link_phase [TILES] = '{0.303, 5.313, 2.101, 7.091};

  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic [TILES-1:0] link_clk = '0;

  logic core_rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic [TILES-1:0] link_rst_n = '1;

  wire [TILES-1:0] link_credit;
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
  wire [19:0] scan_out;

  // every input held at a known value, with nothing offered
  ers_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link0_clk(link_clk[0]),
    .link0_rst_n(link_rst_n[0]),
    .link0_valid(1'b0),
    .link0_data(32'h0),
    .link0_credit(link_credit[0]),
    .link1_clk(link_clk[1]),
    .link1_rst_n(link_rst_n[1]),
    .link1_valid(1'b0),
    .link1_data(32'h0),
    .link1_credit(link_credit[1]),
    .link2_clk(link_clk[2]),
    .link2_rst_n(link_rst_n[2]),
    .link2_valid(1'b0),
    .link2_data(32'h0),
    .link2_credit(link_credit[2]),
    .link3_clk(link_clk[3]),
    .link3_rst_n(link_rst_n[3]),
    .link3_valid(1'b0),
    .link3_data(32'h0),
    .link3_credit(link_credit[3]),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(1'b1),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // s_axi_aclk rises on every second rising edge of core_clk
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
      forever #(link_half_period) link_clk[t] = ~link_clk[t];
    end
  end

  // options
  int check_cycles = 400;
  bit apply_reset;
  bit check_scan_out;
  int errors = 0;
  int samples = 0;
  bit checking = 1'b0;

  task automatic release_link_reset(input int tile);
    repeat (16) @(posedge link_clk[tile]);
    #1 link_rst_n[tile] = 1'b1;
  endtask

  // resets at their minimum lengths, asserted together from the start
  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    apply_reset = !$test$plusargs("no_reset");
    check_scan_out = $test$plusargs("scan_out");
    if (apply_reset) begin
      core_rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      link_rst_n = '0;
    end
    fork
      begin
        repeat (16) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge s_axi_aclk);
        #1 s_axi_aresetn = 1'b1;
      end
      release_link_reset(0);
      release_link_reset(1);
      release_link_reset(2);
      release_link_reset(3);
    join
    $display("XCHECK resets %s at %0.3f ns, checking %0d core cycles", apply_reset ? "released" : "never asserted",
             $realtime, check_cycles);
    checking = 1'b1;
    repeat (check_cycles) @(posedge core_clk);
    checking = 1'b0;
    if (errors == 0) begin
      $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    end else begin
      $display("XCHECK FAIL: %0d unknown values in %0d samples", errors, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  task automatic check(input string name, input logic [19:0] value);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("XCHECK ERROR %0.3f ns: %s is %0b", $realtime, name, value);
    end
  endtask

  // each output is sampled in the middle of its own clock's cycle
  always @(negedge core_clk) begin
    if (checking) begin
      check("out_valid", out_valid);
      check("out_last", out_last);
      if (check_scan_out)
        check("scan_out", scan_out);
    end
  end

  always @(negedge s_axi_aclk) begin
    if (checking) begin
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : credits
    always @(negedge link_clk[t]) begin
      if (checking)
        check($sformatf("link%0d_credit", t), link_credit[t]);
    end
  end

endmodule
