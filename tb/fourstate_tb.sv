// Four-state reset check of the whole design, for Icarus

`timescale 1ps/1ps

module genzano_lfc_fourstate_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         l1_valid = 1'b0;
  logic [3:0]   l1_slot = '0;
  logic [3:0]   l1_sector = '0;
  logic [255:0] l1_data = '0;
  logic         l1_ready;

  logic         desc_valid = 1'b0;
  logic [3:0]   desc_slot = '0;
  logic [5:0]   desc_warp = '0;
  logic [7:0]   desc_dest = '0;
  logic [5:0]   desc_format = '0;
  logic [11:0]  desc_swizzle = '0;
  logic [31:0]  desc_lane_mask = '0;
  logic         desc_ready;

  logic         wr_ready = 1'b1;
  logic         wr_valid;
  logic [511:0] wr_data;
  logic [15:0]  wr_lane_mask;
  logic [1:0]   wr_bank;
  logic [12:0]  wr_index;

  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rready = 1'b1;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  genzano_lfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .l1_valid(l1_valid),
    .l1_ready(l1_ready),
    .l1_slot(l1_slot),
    .l1_sector(l1_sector),
    .l1_data(l1_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_slot(desc_slot),
    .desc_warp(desc_warp),
    .desc_dest(desc_dest),
    .desc_format(desc_format),
    .desc_swizzle(desc_swizzle),
    .desc_lane_mask(desc_lane_mask),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_lane_mask(wr_lane_mask),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: axi_clk rises with every other clk rising edge
  initial begin
    forever begin
      #444;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #445;
      clk = 1'b0;
    end
  end

  // Rising edges since time 0, when both reset pins fall, and for each pin
  // the edges in a row at which its clock sampled it low
  int   clk_edges = 0;
  int   axi_edges = 0;
  int   rst_low_edges = 0;
  int   axi_rst_low_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
    axi_rst_low_edges <= axi_rst_n ? 0 : axi_rst_low_edges + 1;
  end

  // The synchronized reset reaches the flops at the third edge of each
  // clock, so outputs are judged from the falling edge that follows it, and
  // a port is closed from the third edge that samples its pin low.
  localparam int SETTLED_EDGE = 3;

  int    bad_samples = 0;
  string first_bad = "";

  // A flop that lacks its reset can still come out known here, because
  // Icarus takes the else branch of an if on the unknown reset of the first
  // two edges. So the ports must also read closed while the pin is low.
  function automatic void note_bad(string name, string problem, string domain, int edge_count);
    if (bad_samples == 0) first_bad = $sformatf("%s %s at %s edge %0d", name, problem, domain, edge_count);
    bad_samples++;
  endfunction

  function automatic void check_output(string name, logic [15:0] value, logic in_reset, string domain, int edge_count);
    if ($isunknown(value)) note_bad(name, "unknown", domain, edge_count);
    else if (in_reset && value != 16'd0) note_bad(name, "high in reset", domain, edge_count);
  endfunction

  // Responses are also OKAY while their valid is low
  function automatic void check_response(string name, logic [1:0] value, logic valid, int edge_count);
    check_output(name, {14'd0, value}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", edge_count);
    if (!$isunknown(value) && valid !== 1'b1 && value != 2'b00) begin
      note_bad(name, "not OKAY with its valid low", "axi_clk", edge_count);
    end
  endfunction

  // Control outputs of the clk domain, scan_out included
  always @(negedge clk) begin
    if (clk_edges >= SETTLED_EDGE) begin
      check_output("l1_ready", {15'd0, l1_ready}, rst_low_edges >= SETTLED_EDGE, "clk", clk_edges);
      check_output("desc_ready", {15'd0, desc_ready}, rst_low_edges >= SETTLED_EDGE, "clk", clk_edges);
      check_output("wr_valid", {15'd0, wr_valid}, rst_low_edges >= SETTLED_EDGE, "clk", clk_edges);
      check_output("scan_out", scan_out, 1'b0, "clk", clk_edges);
    end
  end

  // Control outputs of the axi_clk domain
  always @(negedge axi_clk) begin
    if (axi_edges >= SETTLED_EDGE) begin
      check_output("axi_awready", {15'd0, axi_awready}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
      check_output("axi_wready", {15'd0, axi_wready}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
      check_output("axi_bvalid", {15'd0, axi_bvalid}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
      check_output("axi_arready", {15'd0, axi_arready}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
      check_output("axi_rvalid", {15'd0, axi_rvalid}, axi_rst_low_edges >= SETTLED_EDGE, "axi_clk", axi_edges);
      check_response("axi_bresp", axi_bresp, axi_bvalid, axi_edges);
      check_response("axi_rresp", axi_rresp, axi_rvalid, axi_edges);
    end
  end

  task automatic finish_fail(string reason);
    $display("FOURSTATE FAIL %s", reason);
    $fatal(1, "four-state check failed");
  endtask

  // Watchdog
  initial begin
    #1_000_000;
    finish_fail("watchdog expired");
  end

  // Reset of both domains, released apart
  initial begin
    wait (clk_edges == 8);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (axi_edges == 8);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
  end

  int wait_cycles;

  // AXI4-Lite accesses
  // We look at the outputs right at the rising edge, where they still show what that edge samples.
  task automatic start_read(input logic [11:0] address);
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      if (wait_cycles > 20) finish_fail("read address not taken");
    end while (axi_arready !== 1'b1);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
  endtask

  task automatic start_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      if (wait_cycles > 20) finish_fail("write not taken");
    end while (axi_awready !== 1'b1 || axi_wready !== 1'b1);
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic expect_read(input logic [1:0] response, input logic [31:0] data);
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      if (wait_cycles > 20) finish_fail("no read response");
    end while (axi_rvalid !== 1'b1);
    if (axi_rresp !== response || axi_rdata !== data) begin
      finish_fail($sformatf("read answered RRESP %b data %h, expected %b and %h", axi_rresp, axi_rdata, response,
                            data));
    end
  endtask

  task automatic expect_write(input logic [1:0] response);
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      if (wait_cycles > 20) finish_fail("no write response");
    end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== response) finish_fail($sformatf("write answered BRESP %b, expected %b", axi_bresp, response));
  endtask

  initial begin
    // Idle with no transaction
    wait (rst_n && axi_rst_n);
    repeat (24) @(negedge clk);

    // One RGBA8 descriptor with no active thread, so it ends in one empty write
    desc_valid = 1'b1;
    desc_slot = 4'd3;
    desc_warp = 6'd5;
    desc_dest = 8'd10;
    desc_format = 6'h08;
    desc_swizzle = {3'd3, 3'd2, 3'd1, 3'd0};
    desc_lane_mask = '0;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 50) finish_fail("descriptor not taken");
    end while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;

    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 200) finish_fail("no write for the empty load");
    end while (wr_valid !== 1'b1);
    if (wr_lane_mask !== 16'd0) finish_fail($sformatf("empty write has lane mask %h", wr_lane_mask));
    $display("empty write after %0d cycles", wait_cycles);

    // One AXI read of the low format enables
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      if (wait_cycles > 20) finish_fail("read address not taken");
    end while (axi_arready !== 1'b1);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;

    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
      if (wait_cycles > 20) finish_fail("no read response");
    end while (axi_rvalid !== 1'b1);
    if (axi_rdata !== 32'hffff_ffff) finish_fail($sformatf("low format enables read %h", axi_rdata));

    // Erroring read and write
    start_read(12'h00c);
    expect_read(2'b10, 32'h0);
    start_write(12'h008, 32'hffff_ffff);
    expect_write(2'b10);
    start_read(12'h004);
    expect_read(2'b00, 32'h0000_1777);

    // axi_rst_n alone during an erroring read response
    axi_rready = 1'b0;
    start_read(12'h024);
    expect_read(2'b10, 32'h0);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (6) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    axi_rready = 1'b1;
    repeat (4) @(negedge axi_clk);
    start_read(12'hffc);
    expect_read(2'b10, 32'h0);

    // rst_n alone during an erroring write response
    axi_bready = 1'b0;
    start_write(12'h800, 32'h0);
    expect_write(2'b10);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    expect_write(2'b10);
    axi_bready = 1'b1;
    start_read(12'h008);
    expect_read(2'b00, 32'h0);

    repeat (16) @(negedge clk);

    if (bad_samples != 0) finish_fail($sformatf("%0d bad samples, first %s", bad_samples, first_bad));
    $display("FOURSTATE PASS %0d clk and %0d axi_clk edges", clk_edges, axi_edges);
    $finish;
  end

endmodule
