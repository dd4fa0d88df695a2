diff --git a/design.json b/design.json
index ecf7fff..d7e666b 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=reuse +seed=6",
       "+test=workload",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=register_errors"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/fourstate_tb.sv b/tb/fourstate_tb.sv
index 7f3f7ef..20cb135 100644
--- a/tb/fourstate_tb.sv
+++ b/tb/fourstate_tb.sv
@@ -114,25 +114,26 @@ module genzano_lfc_fourstate_tb;
     end
   end
 
-  // Rising edges since time 0, when both reset pins fall, and each pin as
-  // its clock last sampled it
+  // Rising edges since time 0, when both reset pins fall, and for each pin
+  // the edges in a row at which its clock sampled it low
   int   clk_edges = 0;
   int   axi_edges = 0;
-  logic rst_pin_sampled = 1'b0;
-  logic axi_rst_pin_sampled = 1'b0;
+  int   rst_low_edges = 0;
+  int   axi_rst_low_edges = 0;
 
   always @(posedge clk) begin
     clk_edges <= clk_edges + 1;
-    rst_pin_sampled <= rst_n;
+    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
   end
 
   always @(posedge axi_clk) begin
     axi_edges <= axi_edges + 1;
-    axi_rst_pin_sampled <= axi_rst_n;
+    axi_rst_low_edges <= axi_rst_n ? 0 : axi_rst_low_edges + 1;
   end
 
   // The synchronized reset reaches the flops at the third edge of each
-  // clock, so outputs are judged from the falling edge that follows it.
+  // clock, so outputs are judged from the falling edge that follows it, and
+  // a port is closed from the third edge that samples its pin low.
   localparam int SETTLED_EDGE = 3;
 
   int    bad_samples = 0;
@@ -141,23 +142,30 @@ module genzano_lfc_fourstate_tb;
   // A flop that lacks its reset can still come out known here, because
   // Icarus takes the else branch of an if on the unknown reset of the first
   // two edges. So the ports must also read closed while the pin is low.
+  function automatic void note_bad(string name, string problem, string domain, int edge_count);
+    if (bad_samples == 0) first_bad = $sformatf("%s %s at %s edge %0d", name, problem, domain, edge_count);
+    bad_samples++;
+  endfunction
+
   function automatic void check_output(string name, logic [15:0] value, logic in_reset, string domain, int edge_count);
-    string problem;
-    problem = "";
-    if ($isunknown(value)) problem = "unknown";
-    else if (in_reset && value != 16'd0) problem = "high in reset";
-    if (problem != "") begin
-      if (bad_samples == 0) first_bad = $sformatf("%s %s at %s edge %0d", name, problem, domain, edge_count);
-      bad_samples++;
+    if ($isunknown(value)) note_bad(name, "unknown", domain, edge_count);
+    else if (in_reset && value != 16'd0) note_bad(name, "high in reset", domain, edge_count);
+  endfunction
+
+  // Responses are also OKAY while their valid is low
+  function automatic void check_response(string name, logic [1:0] value, logic valid, int edge_count);
+    check_output(name, {14'd0, value}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", edge_count);
+    if (!$isunknown(value) && valid !== 1'b1 && value != 2'b00) begin
+      note_bad(name, "not OKAY with its valid low", "axi_clk", edge_count);
     end
   endfunction
 
   // Control outputs of the clk domain, scan_out included
   always @(negedge clk) begin
     if (clk_edges >= SETTLED_EDGE) begin
-      check_output("l1_ready", {15'd0, l1_ready}, !rst_pin_sampled, "clk", clk_edges);
-      check_output("desc_ready", {15'd0, desc_ready}, !rst_pin_sampled, "clk", clk_edges);
-      check_output("wr_valid", {15'd0, wr_valid}, !rst_pin_sampled, "clk", clk_edges);
+      check_output("l1_ready", {15'd0, l1_ready}, rst_low_edges >= SETTLED_EDGE, "clk", clk_edges);
+      check_output("desc_ready", {15'd0, desc_ready}, rst_low_edges >= SETTLED_EDGE, "clk", clk_edges);
+      check_output("wr_valid", {15'd0, wr_valid}, rst_low_edges >= SETTLED_EDGE, "clk", clk_edges);
       check_output("scan_out", scan_out, 1'b0, "clk", clk_edges);
     end
   end
@@ -165,11 +173,13 @@ module genzano_lfc_fourstate_tb;
   // Control outputs of the axi_clk domain
   always @(negedge axi_clk) begin
     if (axi_edges >= SETTLED_EDGE) begin
-      check_output("axi_awready", {15'd0, axi_awready}, !axi_rst_pin_sampled, "axi_clk", axi_edges);
-      check_output("axi_wready", {15'd0, axi_wready}, !axi_rst_pin_sampled, "axi_clk", axi_edges);
-      check_output("axi_bvalid", {15'd0, axi_bvalid}, !axi_rst_pin_sampled, "axi_clk", axi_edges);
-      check_output("axi_arready", {15'd0, axi_arready}, !axi_rst_pin_sampled, "axi_clk", axi_edges);
-      check_output("axi_rvalid", {15'd0, axi_rvalid}, !axi_rst_pin_sampled, "axi_clk", axi_edges);
+      check_output("axi_awready", {15'd0, axi_awready}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
+      check_output("axi_wready", {15'd0, axi_wready}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
+      check_output("axi_bvalid", {15'd0, axi_bvalid}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
+      check_output("axi_arready", {15'd0, axi_arready}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
+      check_output("axi_rvalid", {15'd0, axi_rvalid}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
+      check_response("axi_bresp", axi_bresp, axi_bvalid, axi_edges);
+      check_response("axi_rresp", axi_rresp, axi_rvalid, axi_edges);
     end
   end
 
@@ -199,6 +209,63 @@ module genzano_lfc_fourstate_tb;
 
   int wait_cycles;
 
+  // AXI4-Lite accesses
+  // We look at the outputs right at the rising edge, where they still show what that edge samples.
+  task automatic start_read(input logic [11:0] address);
+    @(negedge axi_clk);
+    axi_arvalid = 1'b1;
+    axi_araddr = address;
+    wait_cycles = 0;
+    do begin
+      @(posedge axi_clk);
+      wait_cycles++;
+      if (wait_cycles > 20) finish_fail("read address not taken");
+    end while (axi_arready !== 1'b1);
+    @(negedge axi_clk);
+    axi_arvalid = 1'b0;
+  endtask
+
+  task automatic start_write(input logic [11:0] address, input logic [31:0] data);
+    @(negedge axi_clk);
+    axi_awvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wvalid = 1'b1;
+    axi_wdata = data;
+    axi_wstrb = 4'hf;
+    wait_cycles = 0;
+    do begin
+      @(posedge axi_clk);
+      wait_cycles++;
+      if (wait_cycles > 20) finish_fail("write not taken");
+    end while (axi_awready !== 1'b1 || axi_wready !== 1'b1);
+    @(negedge axi_clk);
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+  endtask
+
+  task automatic expect_read(input logic [1:0] response, input logic [31:0] data);
+    wait_cycles = 0;
+    do begin
+      @(posedge axi_clk);
+      wait_cycles++;
+      if (wait_cycles > 20) finish_fail("no read response");
+    end while (axi_rvalid !== 1'b1);
+    if (axi_rresp !== response || axi_rdata !== data) begin
+      finish_fail($sformatf("read answered RRESP %b data %h, expected %b and %h", axi_rresp, axi_rdata, response,
+                            data));
+    end
+  endtask
+
+  task automatic expect_write(input logic [1:0] response);
+    wait_cycles = 0;
+    do begin
+      @(posedge axi_clk);
+      wait_cycles++;
+      if (wait_cycles > 20) finish_fail("no write response");
+    end while (axi_bvalid !== 1'b1);
+    if (axi_bresp !== response) finish_fail($sformatf("write answered BRESP %b, expected %b", axi_bresp, response));
+  endtask
+
   initial begin
     // Idle with no transaction
     wait (rst_n && axi_rst_n);
@@ -251,6 +318,41 @@ module genzano_lfc_fourstate_tb;
     end while (axi_rvalid !== 1'b1);
     if (axi_rdata !== 32'hffff_ffff) finish_fail($sformatf("low format enables read %h", axi_rdata));
 
+    // Erroring read and write
+    start_read(12'h00c);
+    expect_read(2'b10, 32'h0);
+    start_write(12'h008, 32'hffff_ffff);
+    expect_write(2'b10);
+    start_read(12'h004);
+    expect_read(2'b00, 32'h0000_1777);
+
+    // axi_rst_n alone during an erroring read response
+    axi_rready = 1'b0;
+    start_read(12'h024);
+    expect_read(2'b10, 32'h0);
+    @(negedge axi_clk);
+    axi_rst_n = 1'b0;
+    repeat (6) @(negedge axi_clk);
+    axi_rst_n = 1'b1;
+    axi_rready = 1'b1;
+    repeat (4) @(negedge axi_clk);
+    start_read(12'hffc);
+    expect_read(2'b10, 32'h0);
+
+    // rst_n alone during an erroring write response
+    axi_bready = 1'b0;
+    start_write(12'h800, 32'h0);
+    expect_write(2'b10);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(negedge clk);
+    expect_write(2'b10);
+    axi_bready = 1'b1;
+    start_read(12'h008);
+    expect_read(2'b00, 32'h0);
+
     repeat (16) @(negedge clk);
 
     if (bad_samples != 0) finish_fail($sformatf("%0d bad samples, first %s", bad_samples, first_bad));
diff --git a/tb/genzano_lfc_tb.sv b/tb/genzano_lfc_tb.sv
index 824b063..2853f2b 100644
--- a/tb/genzano_lfc_tb.sv
+++ b/tb/genzano_lfc_tb.sv
@@ -257,6 +257,7 @@ module genzano_lfc_tb;
     bit aborted;
     bit checked;
     int start_cycle;
+    int aw_cycle;
     int w_cycle;
     int ar_cycle;
     int ar_clk_cycle;
@@ -286,6 +287,7 @@ module genzano_lfc_tb;
       aborted = 1'b0;
       checked = 1'b0;
       start_cycle = -1;
+      aw_cycle = -1;
       w_cycle = -1;
       ar_cycle = -1;
       ar_clk_cycle = -1;
@@ -455,6 +457,8 @@ module genzano_lfc_tb;
   int axi_reads_checked = 0;
   int meeting_old = 0;
   int meeting_new = 0;
+  int responses_seen [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
+  bit axi_idle_noise = 1'b0;
 
   // Outputs as the design shows them at the falling edge, before the bench
   // changes any input
@@ -1348,23 +1352,26 @@ module genzano_lfc_tb;
     return high ? snapshot.high : snapshot.low;
   endfunction
 
+  // Unmapped words read 0
   function automatic bit expected_read(logic [11:0] address, int axi_edge, int at_cycle, output logic [31:0] value);
+    logic [11:0] word;
     int kind;
     value = '0;
-    if (address == ADDRESS_ENABLE_LO) begin
+    word = register_word(address);
+    if (word == ADDRESS_ENABLE_LO) begin
       value = enable_at(axi_edge, 1'b0);
       return 1'b1;
     end
-    if (address == ADDRESS_ENABLE_HI) begin
+    if (word == ADDRESS_ENABLE_HI) begin
       value = enable_at(axi_edge, 1'b1);
       return 1'b1;
     end
-    if (address == ADDRESS_SLOT_STATUS) begin
+    if (word == ADDRESS_SLOT_STATUS) begin
       value = model_status();
       return at_cycle >= status_settle && at_cycle >= clk_settle;
     end
-    if (address >= ADDRESS_ERROR_BASE && address <= ADDRESS_ERROR_BASE + 12'h10 && address[1:0] == 2'b00) begin
-      kind = int'(address[5:2]) - 4;
+    if (is_error_counter(word)) begin
+      kind = error_kind(word);
       // The read sees the counter of the clk cycle that ends at its handshake
       value = 32'(error_before[kind]);
       return !(at_cycle - 1 >= counter_blind_from && at_cycle - 1 < counter_blind_until);
@@ -1374,13 +1381,16 @@ module genzano_lfc_tb;
 
   function automatic void apply_register_write(AxiOp op);
     enable_snapshot_t snapshot;
+    logic [11:0] word;
     int kind;
+    word = register_word(op.address);
+    if (register_response(1'b1, word) != RESPONSE_OKAY) return;
     snapshot = enable_history[enable_history.size() - 1];
     snapshot.axi_edge = op.held_cycle + 1;
-    if (op.address == ADDRESS_ENABLE_LO || op.address == ADDRESS_ENABLE_HI) begin
+    if (word == ADDRESS_ENABLE_LO || word == ADDRESS_ENABLE_HI) begin
       for (int b = 0; b < 4; b++) begin
         if (op.strobe[b]) begin
-          if (op.address == ADDRESS_ENABLE_LO) snapshot.low[8 * b +: 8] = op.data[8 * b +: 8];
+          if (word == ADDRESS_ENABLE_LO) snapshot.low[8 * b +: 8] = op.data[8 * b +: 8];
           else snapshot.high[8 * b +: 8] = op.data[8 * b +: 8] & ENABLE_HI_WRITABLE[8 * b +: 8];
         end
       end
@@ -1389,9 +1399,8 @@ module genzano_lfc_tb;
       enable_update_value = {snapshot.high, snapshot.low};
       enable_update_cycle = op.held_clk_cycle + 2;
     end
-    if (op.address >= ADDRESS_ERROR_BASE && op.address <= ADDRESS_ERROR_BASE + 12'h10 && op.address[1:0] == 2'b00 &&
-        op.strobe != 4'd0) begin
-      kind = int'(op.address[5:2]) - 4;
+    if (is_error_counter(word) && op.strobe != 4'd0) begin
+      kind = error_kind(word);
       clear_edge[kind] = op.held_clk_cycle + 3;
     end
   endfunction
@@ -1419,6 +1428,20 @@ module genzano_lfc_tb;
     enable_update_cycle = cycle + 1;
   endfunction
 
+  // Response check at the handshake
+  function automatic void check_response(string channel, AxiOp op, logic [1:0] response);
+    logic [1:0] expected;
+    string access;
+    expected = register_response(op.write, op.address);
+    if (!$isunknown(response)) responses_seen[op.write][response]++;
+    if (op.write) access = "write";
+    else access = "read";
+    if (response !== expected) begin
+      fail($sformatf("%s %s for the %s of 0x%03h, expected %s", channel, response_name(response), access, op.address,
+                     response_name(expected)));
+    end
+  endfunction
+
   function automatic void axi_resolve();
     if (axi_power_on && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
       fail("stimulus: AXI valid before the power-on reset acted");
@@ -1427,6 +1450,7 @@ module genzano_lfc_tb;
     if (write_active != null) begin
       if (axi_awvalid && s_awready && !write_active.aw_done) begin
         write_active.aw_done = 1'b1;
+        write_active.aw_cycle = axi_cycle;
         note_progress();
       end
       if (axi_wvalid && s_wready && !write_active.w_done) begin
@@ -1447,7 +1471,7 @@ module genzano_lfc_tb;
       if (!write_held(write_active)) begin
         if (axi_phase == PHASE_OPEN) fail("B response with no write outstanding");
       end else begin
-        if (s_bresp != 2'b00) fail($sformatf("BRESP %0d for address 0x%03h", s_bresp, write_active.address));
+        check_response("BRESP", write_active, s_bresp);
         write_active.done = 1'b1;
         write_active = null;
       end
@@ -1473,7 +1497,10 @@ module genzano_lfc_tb;
         if (axi_phase == PHASE_OPEN) fail("R response with no read outstanding");
       end else begin
         read_active.read_data = s_rdata;
-        if (s_rresp != 2'b00) fail($sformatf("RRESP %0d for address 0x%03h", s_rresp, read_active.address));
+        check_response("RRESP", read_active, s_rresp);
+        if (s_rresp === RESPONSE_SLVERR && s_rdata !== 32'd0) begin
+          fail($sformatf("read of 0x%03h answered SLVERR with data 0x%08h, expected 0", read_active.address, s_rdata));
+        end
         if (read_active.checkable && axi_phase == PHASE_OPEN) begin
           read_active.checked = 1'b1;
           axi_reads_checked++;
@@ -1546,6 +1573,14 @@ module genzano_lfc_tb;
       axi_awvalid = 1'b0;
       axi_wvalid = 1'b0;
     end
+    // Noise on idle address and data
+    if (axi_idle_noise) begin
+      if (!axi_awvalid) axi_awaddr = 12'($urandom);
+      if (!axi_wvalid) begin
+        axi_wdata = $urandom;
+        axi_wstrb = 4'($urandom);
+      end
+    end
     axi_bready = ready_value(bready_mode, axi_bready);
 
     if (read_active != null) begin
@@ -1571,6 +1606,7 @@ module genzano_lfc_tb;
     end else begin
       axi_arvalid = 1'b0;
     end
+    if (axi_idle_noise && !axi_arvalid) axi_araddr = 12'($urandom);
     axi_rready = ready_value(rready_mode, axi_rready);
   endfunction
 
@@ -1587,6 +1623,18 @@ module genzano_lfc_tb;
       return;
     end
 
+    // Responses idle at OKAY
+    if ($isunknown(o_bresp)) begin
+      fail($sformatf("BRESP unknown (%b)", o_bresp));
+    end else if (!o_bvalid && o_bresp != RESPONSE_OKAY) begin
+      fail($sformatf("BRESP %s while BVALID is low", response_name(o_bresp)));
+    end
+    if ($isunknown(o_rresp)) begin
+      fail($sformatf("RRESP unknown (%b)", o_rresp));
+    end else if (!o_rvalid && o_rresp != RESPONSE_OKAY) begin
+      fail($sformatf("RRESP %s while RVALID is low", response_name(o_rresp)));
+    end
+
     // Responses hold while their ready is low
     if (b_stalled && axi_phase == PHASE_OPEN && axi_rst_n) begin
       if (!o_bvalid || o_bresp !== stalled_bresp) fail("B response changed while BREADY was low");
@@ -1930,6 +1978,7 @@ module genzano_lfc_tb;
 
   bit background_reads = 1'b0;
   bit background_done = 1'b1;
+  bit traffic_running = 1'b0;
 
   task automatic background_reader();
     logic [31:0] data;
@@ -2544,7 +2593,7 @@ module genzano_lfc_tb;
     axi_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
     axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
 
-    // Unmapped addresses read 0 and ignore writes; SLOT_STATUS ignores writes
+    // Unmapped words and slot status writes, which answer SLVERR
     foreach (unmapped[i]) begin
       axi_write(unmapped[i], 32'hffff_ffff);
       axi_read(unmapped[i], data, 1'b1);
@@ -2720,6 +2769,183 @@ module genzano_lfc_tb;
     axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
   endtask
 
+  // Full RGBA8 loads, mixed with unassigned-format loads and idle-slot sectors
+  // so that the counters move as well as the status
+  task automatic busy_traffic();
+    int made;
+    made = 0;
+    while (traffic_running) begin
+      if (desc_queue.size() < 3) begin
+        issue(new_load((made % 6 == 5) ? 'h30 : 'h08, 32'hffff_ffff, SWIZZLE_RGBA));
+        made++;
+        if (made % 8 == 0) void'(stray_idle(15, 0));
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // SLVERR responses of the register set
+  task automatic test_register_errors();
+    AxiOp first_read;
+    AxiOp first_write;
+    AxiOp erroring;
+    AxiOp mapped;
+    AxiOp read;
+    Load loads [2];
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [3:0] strobe;
+    logic [11:0] word;
+    logic [11:0] words [$];
+    logic [11:0] far [9];
+    ready_mode_e modes [3];
+    int aw_delay;
+    int w_delay;
+    int release_cycle;
+    far = '{12'h100, 12'h120, 12'h204, 12'h214, 12'h408, 12'h420, 12'h800, 12'h814, 12'hffc};
+    modes = '{READY_HIGH, READY_TOGGLE, READY_RANDOM};
+    slot_reserved[15] = FOREVER;
+    axi_idle_noise = 1'b1;
+
+    // First accesses after axi_rst_n
+    axi_reset_request = 1'b1;
+    while (axi_phase != PHASE_RESET) @(negedge clk);
+    wait_cycles(6);
+    first_read = make_read(12'h00d);
+    first_write = make_write(ADDRESS_SLOT_STATUS | 12'h2, 32'hffff_ffff);
+    mapped = make_write(ADDRESS_ENABLE_HI | 12'h1, 32'h0000_1577);
+    read_queue.push_back(first_read);
+    read_queue.push_back(make_read(ADDRESS_ENABLE_HI | 12'h3));
+    write_queue.push_back(first_write);
+    write_queue.push_back(mapped);
+    axi_release_request = 1'b1;
+    wait_done(first_read);
+    wait_done(mapped);
+    if (first_read.ar_cycle != axi_open_cycle + 1) begin
+      fail($sformatf("read offered since axi_rst_n rose taken at axi edge %0d, the port opened at %0d",
+                     first_read.ar_cycle, axi_open_cycle));
+    end
+    if (first_write.aw_cycle != axi_open_cycle + 1 || first_write.w_cycle != axi_open_cycle + 1) begin
+      fail($sformatf("write offered since axi_rst_n rose taken at axi edges %0d and %0d, the port opened at %0d",
+                     first_write.aw_cycle, first_write.w_cycle, axi_open_cycle));
+    end
+    check_register(ADDRESS_ENABLE_HI, 32'h0000_1577);
+    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);
+
+    // Accesses through rst_n alone
+    clk_reset_request = 1'b1;
+    while (clk_phase != PHASE_RESET) @(negedge clk);
+    axi_write(12'h0c0, 32'h0, 4'hf, 1, 0);
+    axi_read(ADDRESS_SLOT_STATUS, data);
+    axi_read(12'h0c6, data);
+    axi_write(ADDRESS_SLOT_STATUS, 32'hffff_ffff, 4'hf, 0, 1);
+    axi_read(ADDRESS_ERROR_BASE + 12'h4, data);
+    wait_cycles(8);
+
+    // We wait for an axi_clk edge, so rst_n rises at the next falling edge together with
+    // the first valids, which the design then takes at the first axi_clk edge after it.
+    @(posedge axi_clk);
+    clk_release_request = 1'b1;
+    first_read = make_read(12'h03c);
+    first_write = make_write(12'h024, 32'h0);
+    read_queue.push_back(first_read);
+    read_queue.push_back(make_read(ADDRESS_SLOT_STATUS | 12'h1));
+    write_queue.push_back(first_write);
+    write_queue.push_back(make_write(ADDRESS_ERROR_BASE + 12'h8, 32'h0));
+    wait_done(first_read);
+    wait_done(first_write);
+    release_cycle = clk_edge_due - 3;
+    if (first_read.ar_clk_cycle != release_cycle + 2 || first_write.held_clk_cycle != release_cycle + 2) begin
+      fail($sformatf("read and write offered as rst_n rose after clk edge %0d held at clk edges %0d and %0d",
+                     release_cycle, first_read.ar_clk_cycle, first_write.held_clk_cycle));
+    end
+    wait_quiet();
+    check_counters();
+
+    // Word sweep under load
+    // Writes to unmapped words carry zeros, so we would see every format disabled or
+    // a counter cleared if one took effect. The enables keep code 0x08 enabled
+    // because its loads are in flight. Each far word differs from a mapped word in
+    // one of address bits 8 to 11, and the counters it aliases are nonzero by then.
+    for (int w = 0; w < 64; w++) words.push_back(12'(4 * w));
+    foreach (far[i]) words.push_back(far[i]);
+    random_slot_choice = 1'b1;
+    wr_ready_mode = READY_RANDOM;
+    wr_ready_percent = 70;
+    traffic_running = 1'b1;
+    fork
+      busy_traffic();
+    join_none
+    wait_cycles(40);
+    foreach (words[i]) begin
+      bready_mode = modes[(i / 6) % 3];
+      rready_mode = modes[(i / 6 + 1) % 3];
+      word = words[i];
+      case (i % 3)
+        0: begin aw_delay = 0; w_delay = 0; end
+        1: begin aw_delay = 0; w_delay = 2; end
+        default: begin aw_delay = 3; w_delay = 0; end
+      endcase
+      data = 32'h0;
+      strobe = (i % 5 == 4) ? 4'b0000 : 4'b1111;
+      if (word == ADDRESS_ENABLE_LO) data = 32'h3c5a_a5c3;
+      if (word == ADDRESS_ENABLE_HI) data = 32'h0000_0a5a;
+      if (word == ADDRESS_SLOT_STATUS) data = 32'hffff_ffff;
+      if (is_error_counter(word)) strobe = (word == ADDRESS_ERROR_BASE + 12'h4) ? 4'b0000 : 4'b0001 << (i % 4);
+      axi_write(word | 12'(i % 4), data, strobe, aw_delay, w_delay);
+      axi_read(word | 12'((i + 2) % 4), value);
+    end
+    traffic_running = 1'b0;
+    wait_quiet();
+    check_register(ADDRESS_ENABLE_LO, 32'h3c5a_a5c3);
+    check_register(ADDRESS_ENABLE_HI, 32'h0000_0252);
+    check_counters();
+
+    // Slot status writes with slots busy
+    bready_mode = READY_TOGGLE;
+    rready_mode = READY_RANDOM;
+    wr_ready_mode = READY_LOW;
+    loads[0] = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA, 2);
+    loads[1] = new_load('h08, 32'h0000_ffff, SWIZZLE_RGBA, 9);
+    loads[1].pending_errors = 1;
+    foreach (loads[i]) issue(loads[i]);
+    wait_cycles(80);
+    axi_read(ADDRESS_SLOT_STATUS, status, 1'b1);
+    if (status !== 32'h0004_0204) fail($sformatf("stimulus: slot status 0x%08h, expected 0x00040204", status));
+    axi_write(ADDRESS_SLOT_STATUS, ~status);
+    axi_write(ADDRESS_SLOT_STATUS | 12'h1, 32'h0, 4'b0011, 2, 0);
+    axi_read(ADDRESS_SLOT_STATUS, data, 1'b1);
+    if (data !== status) fail($sformatf("slot status 0x%08h after writes to it, 0x%08h before", data, status));
+
+    // Mapped accesses right after erroring ones
+    erroring = make_write(12'h00c, 32'h0, 4'hf, 0, 1);
+    mapped = make_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
+    write_queue.push_back(erroring);
+    write_queue.push_back(mapped);
+    read_queue.push_back(make_read(12'h0ff));
+    read = make_read(ADDRESS_ERROR_BASE + 12'h10);
+    read_queue.push_back(read);
+    wait_done(mapped);
+    wait_done(read);
+    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);
+    loads[1].pending_errors = 0;
+    wr_ready_mode = READY_HIGH;
+    wait_quiet();
+    check_counters();
+
+    bready_mode = READY_HIGH;
+    rready_mode = READY_HIGH;
+    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
+    axi_idle_noise = 1'b0;
+    $display("responses: reads %0d OKAY and %0d SLVERR, writes %0d OKAY and %0d SLVERR", responses_seen[0][0],
+             responses_seen[0][2], responses_seen[1][0], responses_seen[1][2]);
+    if (responses_seen[0][2] < 60 || responses_seen[1][2] < 60 || error_total[ERROR_SECTOR_IDLE] == 0 ||
+        error_total[ERROR_FORMAT_DISABLED] == 0) begin
+      fail("stimulus: too few erroring accesses or errors");
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "formats";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2738,6 +2964,7 @@ module genzano_lfc_tb;
       "reuse": test_reuse();
       "workload": test_workload();
       "random": test_random();
+      "register_errors": test_register_errors();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/genzano_lfc_tb_pkg.sv b/tb/genzano_lfc_tb_pkg.sv
index 3832d24..9ac0300 100644
--- a/tb/genzano_lfc_tb_pkg.sv
+++ b/tb/genzano_lfc_tb_pkg.sv
@@ -44,6 +44,11 @@ package genzano_lfc_tb_pkg;
   localparam logic [11:0] ADDRESS_SLOT_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_ERROR_BASE = 12'h010;
   localparam logic [31:0] ENABLE_HI_WRITABLE = 32'h0000_1777;
+  localparam int COUNTER_WORDS = 5;
+
+  // AXI4-Lite responses
+  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
+  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
   localparam int ERROR_DESC_BUSY = 0;
   localparam int ERROR_SECTOR_IDLE = 1;
@@ -64,6 +69,47 @@ package genzano_lfc_tb_pkg;
     endcase
   endfunction
 
+  // Register decode
+  // Address bits 1:0 are a byte offset that selects nothing, so we clear them first.
+  function automatic logic [11:0] register_word(logic [11:0] address);
+    /*verilator no_inline_task*/
+    return {address[11:2], 2'b00};
+  endfunction
+
+  function automatic bit is_error_counter(logic [11:0] address);
+    /*verilator no_inline_task*/
+    logic [11:0] word;
+    word = register_word(address);
+    return word >= ADDRESS_ERROR_BASE && word < ADDRESS_ERROR_BASE + 12'(4 * COUNTER_WORDS);
+  endfunction
+
+  function automatic int error_kind(logic [11:0] address);
+    /*verilator no_inline_task*/
+    return int'(address[11:2]) - int'(ADDRESS_ERROR_BASE[11:2]);
+  endfunction
+
+  // Expected response
+  // A write to the read-only slot status answers SLVERR as well.
+  function automatic logic [1:0] register_response(bit write, logic [11:0] address);
+    /*verilator no_inline_task*/
+    logic [11:0] word;
+    word = register_word(address);
+    if (word == ADDRESS_ENABLE_LO || word == ADDRESS_ENABLE_HI || is_error_counter(word)) return RESPONSE_OKAY;
+    if (word == ADDRESS_SLOT_STATUS && !write) return RESPONSE_OKAY;
+    return RESPONSE_SLVERR;
+  endfunction
+
+  function automatic string response_name(logic [1:0] response);
+    /*verilator no_inline_task*/
+    case (response)
+      RESPONSE_OKAY: return "OKAY";
+      2'b01: return "EXOKAY";
+      RESPONSE_SLVERR: return "SLVERR";
+      2'b11: return "DECERR";
+      default: return "unknown";
+    endcase
+  endfunction
+
   // Format codes
   function automatic format_t decode_format(int code);
     /*verilator no_inline_task*/
