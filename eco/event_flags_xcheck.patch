--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -30,6 +30,8 @@
   wire [1:0] s_axi_rresp;
   wire s_axi_rvalid;
   wire [19:0] scan_out;
+  logic [11:0] s_axi_araddr = 12'h0;
+  logic s_axi_arvalid = 1'b0;
 
   // every input held at a known value, with nothing offered
   ers_top dut (
@@ -71,8 +73,8 @@
     .s_axi_bresp(s_axi_bresp),
     .s_axi_bvalid(s_axi_bvalid),
     .s_axi_bready(1'b1),
-    .s_axi_araddr(12'h0),
-    .s_axi_arvalid(1'b0),
+    .s_axi_araddr(s_axi_araddr),
+    .s_axi_arvalid(s_axi_arvalid),
     .s_axi_arready(s_axi_arready),
     .s_axi_rdata(s_axi_rdata),
     .s_axi_rresp(s_axi_rresp),
@@ -144,6 +146,7 @@
              $realtime, check_cycles);
     checking = 1'b1;
     repeat (check_cycles) @(posedge core_clk);
+    read_event_flags();
     checking = 1'b0;
     if (errors == 0) begin
       $display("XCHECK PASS: %0d samples, no unknown control output", samples);
@@ -154,6 +157,36 @@
     $finish;
   end
 
+  // EVENT_FLAGS at the end of the window: its response and every data bit must be known, and 0
+  task automatic read_event_flags();
+    int cycles = 0;
+    @(posedge s_axi_aclk);
+    #(core_period / 4);
+    s_axi_araddr = 12'h028;
+    s_axi_arvalid = 1'b1;
+    while (s_axi_arready !== 1'b1 && cycles < 20) begin
+      @(posedge s_axi_aclk);
+      #(core_period / 4);
+      cycles++;
+    end
+    @(posedge s_axi_aclk);
+    #(core_period / 4);
+    s_axi_arvalid = 1'b0;
+    if (cycles >= 20 || s_axi_rvalid !== 1'b1) begin
+      errors++;
+      $display("XCHECK ERROR %0.3f ns: read of EVENT_FLAGS not answered", $realtime);
+    end
+    check("s_axi_rresp", s_axi_rresp);
+    check("s_axi_rdata[15:0]", s_axi_rdata[15:0]);
+    check("s_axi_rdata[31:16]", s_axi_rdata[31:16]);
+    if (s_axi_rdata !== 32'h0 || s_axi_rresp !== 2'b00) begin
+      errors++;
+      $display("XCHECK ERROR %0.3f ns: EVENT_FLAGS read %h/%b after reset, not 00000000/00", $realtime, s_axi_rdata,
+               s_axi_rresp);
+    end
+    $display("XCHECK EVENT_FLAGS %h/%b", s_axi_rdata, s_axi_rresp);
+  endtask
+
   task automatic check(input string name, input logic [19:0] value);
     samples++;
     if ($isunknown(value)) begin
@@ -170,6 +203,11 @@
       check("out_last", out_last);
       if (check_scan_out)
         check("scan_out", scan_out);
+`ifdef XCHECK_EVENT_REGISTERS
+      // the new registers by name, which only the RTL keeps
+      check("event_flags", dut.u_axil_regs.event_flags);
+      check("clear_seen", dut.u_axil_regs.clear_seen);
+`endif
     end
   end
 
@@ -180,6 +218,10 @@
       check("s_axi_bvalid", s_axi_bvalid);
       check("s_axi_arready", s_axi_arready);
       check("s_axi_rvalid", s_axi_rvalid);
+`ifdef XCHECK_EVENT_REGISTERS
+      check("event_clear", dut.u_axil_regs.event_clear);
+      check("clear_pending", dut.u_axil_regs.clear_pending);
+`endif
     end
   end
 
