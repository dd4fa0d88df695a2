// Genzano-LFC top-level testbench

module genzano_lfc_tb;
  import genzano_lfc_tb_pkg::*;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_clk = 1'b0;
  logic axi_rst_n = 1'b0;

  logic l1_valid = 1'b0;
  logic l1_ready;
  logic [3:0] l1_slot = '0;
  logic [3:0] l1_sector = '0;
  logic [255:0] l1_data = '0;

  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [3:0] desc_slot = '0;
  logic [5:0] desc_warp = '0;
  logic [7:0] desc_dest = '0;
  logic [5:0] desc_format = '0;
  logic [11:0] desc_swizzle = '0;
  logic [31:0] desc_lane_mask = '0;

  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [511:0] wr_data;
  logic [15:0] wr_lane_mask;
  logic [1:0] wr_bank;
  logic [12:0] wr_index;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  // ---------------------------------------------------------------------------
  // Transactions

  typedef struct packed {
    logic [1:0] bank;
    logic [12:0] index;
    logic [15:0] lane_mask;
    logic [511:0] data;
  } write_t;

  class Load;
    int id;
    int fixed_slot;
    int slot;
    logic [5:0] warp;
    logic [7:0] dest;
    logic [5:0] format;
    logic [11:0] swizzle;
    logic [31:0] lane_mask;
    logic [127:0] element [32];
    int not_before;
    bit rogue;
    Load victim;

    bit accepted;
    bit dropped;
    bit lost;
    bit enabled;
    logic [15:0] expected;
    logic [15:0] received;
    int order;
    int taken_cycle;
    int accept_cycle;
    int data_cycle;
    int finish_cycle;
    int first_sector_cycle;
    int highest_sector;
    bit complete;
    bit finished;
    write_t writes[$];
    int next_write;
    int unsent;
    int pending_errors;
    int hold_until;

    function new();
      id = 0;
      fixed_slot = -1;
      slot = -1;
      warp = '0;
      dest = '0;
      format = '0;
      swizzle = '0;
      lane_mask = '0;
      for (int t = 0; t < 32; t++) element[t] = '0;
      not_before = 0;
      rogue = 1'b0;
      victim = null;
      accepted = 1'b0;
      dropped = 1'b0;
      lost = 1'b0;
      enabled = 1'b0;
      expected = '0;
      received = '0;
      order = 0;
      taken_cycle = -1;
      accept_cycle = -1;
      data_cycle = -1;
      finish_cycle = -1;
      first_sector_cycle = -1;
      highest_sector = -1;
      complete = 1'b0;
      finished = 1'b0;
      next_write = 0;
      unsent = 0;
      pending_errors = 0;
      hold_until = 0;
    endfunction
  endclass

  class Sector;
    Load load;
    Load victim;
    Sector after;
    bit stray;
    bit blocking;
    bit forced;
    int slot;
    int index;
    logic [255:0] data;
    int offer_at;
    bit sent;
    int sent_cycle;

    function new();
      load = null;
      victim = null;
      after = null;
      stray = 1'b0;
      blocking = 1'b0;
      forced = 1'b0;
      slot = 0;
      index = 0;
      data = '0;
      offer_at = 0;
      sent = 1'b0;
      sent_cycle = -1;
    endfunction
  endclass

  // Words of a sector that passed the lookup, until slot memory has them all
  class SectorWords;
    Load load;
    int index;
    int accept_edge;
    int last_edge;
    int left;
    bit timed;
    bit late;
    logic [3:0] pending [32];

    function new();
      load = null;
      index = 0;
      accept_edge = -1;
      last_edge = -1;
      left = 0;
      timed = 1'b0;
      late = 1'b0;
      for (int t = 0; t < 32; t++) pending[t] = '0;
    endfunction
  endclass

  class AxiOp;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [2:0] protection;
    int aw_delay;
    int w_delay;
    int ar_delay;
    int start_after;
    AxiOp partner;
    int partner_delay;

    bit aw_done;
    bit w_done;
    bit ar_done;
    bit held;
    bit done;
    bit aborted;
    bit checked;
    int start_cycle;
    int aw_cycle;
    int w_cycle;
    int ar_cycle;
    int ar_clk_cycle;
    int held_cycle;
    int held_clk_cycle;
    logic [31:0] read_data;
    logic [31:0] expected;
    bit checkable;

    function new();
      write = 1'b0;
      address = '0;
      data = '0;
      strobe = 4'hf;
      protection = '0;
      aw_delay = 0;
      w_delay = 0;
      ar_delay = 0;
      start_after = 0;
      partner = null;
      partner_delay = 0;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      held = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      checked = 1'b0;
      start_cycle = -1;
      aw_cycle = -1;
      w_cycle = -1;
      ar_cycle = -1;
      ar_clk_cycle = -1;
      held_cycle = -1;
      held_clk_cycle = -1;
      read_data = '0;
      expected = '0;
      checkable = 1'b0;
    endfunction
  endclass

  typedef struct {
    int axi_edge;
    logic [31:0] low;
    logic [31:0] high;
  } enable_snapshot_t;

  typedef enum int {
    PHASE_OPEN,
    PHASE_CLOSING,
    PHASE_RESET,
    PHASE_OPENING
  } port_phase_e;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_TOGGLE,
    READY_RANDOM
  } ready_mode_e;

  // ---------------------------------------------------------------------------
  // Bench state

  string test_name = "formats";
  int seed = 1;
  int failures = 0;
  bit stop_requested = 1'b0;
  int cycle = 0;
  int axi_cycle = 0;
  int last_progress = 0;
  int load_count = 0;
  int write_count = 0;
  bit trace = 1'b0;

  // What the runs reached
  bit select_seen [4][8];
  int sectors_out_of_order = 0;
  int sectors_interleaved = 0;
  int last_sector_slot = -1;
  int stalled_cycles = 0;

  // Issue stage
  Load desc_queue[$];
  Sector sector_pool[$];
  Load desc_current = null;
  Sector sector_current = null;
  Load issue_owner[16];
  int slot_idle_since[16];
  int slot_reserved[16];
  bit random_slot_choice = 1'b0;
  bit random_sector_order = 1'b0;
  int sector_gap_percent = 0;
  int idle_stream_count = 0;
  int idle_stream_slot = 0;
  int busy_stream_count = 0;
  Load busy_stream_victim = null;

  // Write port
  ready_mode_e wr_ready_mode = READY_HIGH;
  int wr_ready_percent = 50;
  bit s_wr_valid = 1'b0;
  write_t s_write = '0;
  bit s_l1_ready = 1'b0;
  bit s_desc_ready = 1'b0;
  bit write_stalled = 1'b0;
  write_t stalled_write = '0;
  Load finished_loads[$];

  // Slot memory write port, as the macro models sample it
  localparam int LATENCY_LIMIT = 10;
  SectorWords words_in_flight[$];
  logic [63:0] memory_data_before [8];
  logic [3:0] reset_history = 4'hf;
  int latency_worst = -1;
  int latency_sectors = 0;
  int latency_late = 0;
  int latency_lost = 0;
  string latency_worst_sector = "";
  int memory_words_written = 0;

  // Model of the slot table
  Load model_slot[16];
  Load draining = null;
  int order_next = 0;
  int status_settle = 0;

  // Error counters: the value after the latest clk edge and after the one
  // before, and the edges at which errors will be counted
  int error_count[5];
  int error_before[5];
  int error_total[5];
  int due_edge[$];
  int due_kind[$];
  int error_last_edge[5];
  int clear_edge[5];
  int clear_meets_error[5];
  int clear_after_error[5];
  int counter_blind_from = -1;
  int counter_blind_until = -1;

  // Sector register and lookup stage, for the l1_ready rule
  bit register_full = 1'b0;
  int register_phases = 1;
  int register_two_phase = 0;
  int register_error = -1;
  int lookup_left = 0;
  int l1_ready_expected = 1;
  int taken_phases = 1;
  int taken_two_phase = 2;
  int taken_error = -1;

  // Reset of each domain
  port_phase_e clk_phase = PHASE_CLOSING;
  int clk_edge_due = 3;
  bit clk_reset_request = 1'b0;
  bit clk_release_request = 1'b0;
  int clk_settle = 0;
  port_phase_e axi_phase = PHASE_CLOSING;
  int axi_edge_due = 3;
  bit axi_reset_request = 1'b0;
  bit axi_release_request = 1'b0;
  int clk_open_cycle = -1;
  int axi_open_cycle = -1;

  // Power-on reset not yet acted
  bit clk_power_on = 1'b1;
  bit axi_power_on = 1'b1;

  // Format enables, as written over AXI and as the clk domain sees them
  enable_snapshot_t enable_history[$];
  logic [63:0] enable_clk = {32'h0000_1777, 32'hffff_ffff};
  logic [63:0] enable_update_value = '0;
  int enable_update_cycle = -1;
  int last_descriptor_cycle[64];

  // AXI4-Lite master
  AxiOp write_queue[$];
  AxiOp read_queue[$];
  AxiOp write_active = null;
  AxiOp read_active = null;
  ready_mode_e bready_mode = READY_HIGH;
  ready_mode_e rready_mode = READY_HIGH;
  bit s_awready = 1'b0;
  bit s_wready = 1'b0;
  bit s_arready = 1'b0;
  bit s_bvalid = 1'b0;
  logic [1:0] s_bresp = '0;
  bit s_rvalid = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = '0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] stalled_bresp = '0;
  logic [31:0] stalled_rdata = '0;
  logic [1:0] stalled_rresp = '0;
  int axi_reads_checked = 0;
  int meeting_old = 0;
  int meeting_new = 0;
  int responses_seen [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  bit axi_idle_noise = 1'b0;

  // Outputs as the design shows them at the falling edge, before the bench
  // changes any input
  logic o_l1_ready = 1'b0;
  logic o_desc_ready = 1'b0;
  logic o_wr_valid = 1'b0;
  write_t o_write = '0;
  logic o_awready = 1'b0;
  logic o_wready = 1'b0;
  logic o_arready = 1'b0;
  logic o_bvalid = 1'b0;
  logic [1:0] o_bresp = '0;
  logic o_rvalid = 1'b0;
  logic [31:0] o_rdata = '0;
  logic [1:0] o_rresp = '0;

  // Vectors of the reference model
  logic [263:0] vectors [0:8191];
  int vector_count = 0;

  initial begin
    for (int s = 0; s < 16; s++) begin
      issue_owner[s] = null;
      model_slot[s] = null;
      slot_idle_since[s] = 0;
      slot_reserved[s] = 0;
    end
    for (int k = 0; k < 5; k++) begin
      error_count[k] = 0;
      error_before[k] = 0;
      error_total[k] = 0;
      error_last_edge[k] = -100;
      clear_edge[k] = -1;
      clear_meets_error[k] = 0;
      clear_after_error[k] = 0;
    end
    for (int code = 0; code < 64; code++) begin
      last_descriptor_cycle[code] = -100;
    end
    for (int d = 0; d < 4; d++) begin
      for (int select = 0; select < 8; select++) select_seen[d][select] = 1'b0;
    end
    enable_history.push_back('{axi_edge: -1000, low: 32'hffff_ffff, high: 32'h0000_1777});
    for (int bank = 0; bank < 8; bank++) fakeregfile_128x64_probe::edges[bank] = 0;
    fakeregfile_128x64_probe::enabled = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks: axi_clk rises with every other clk rising edge

  real period_ns = 0.889;
  int high_ps = 444;
  int low_ps = 445;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    failures++;
    if (failures <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 25) stop_requested = 1'b1;
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic string describe_load(Load load);
    /*verilator no_inline_task*/
    return $sformatf("load %0d (slot %0d, warp %0d, dest %0d, format 0x%02h, swizzle 0x%03h, mask 0x%08h)",
                     load.id, load.slot, load.warp, load.dest, load.format, load.swizzle, load.lane_mask);
  endfunction

  function automatic void dump_state();
    $display("state: desc queue %0d, sector pool %0d, write ready mode %0d, sector register %0d",
             desc_queue.size(), sector_pool.size(), wr_ready_mode, register_full);
    for (int s = 0; s < 16; s++) begin
      if (model_slot[s] != null) begin
        $display("  slot %0d: %s expected 0x%04h received 0x%04h complete %0d writes %0d/%0d",
                 s, describe_load(model_slot[s]), model_slot[s].expected, model_slot[s].received,
                 model_slot[s].complete, model_slot[s].next_write, model_slot[s].writes.size());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Expected writes and sector contents

  // The simulator copies a function into every caller, so the heavy ones
  // without side effects carry no_inline_task. Without it the bench's C++
  // grows to tens of megabytes and takes most of an hour to compile.

  function automatic void plan_writes(Load load);
    /*verilator no_inline_task*/
    logic [127:0] sources [32];
    logic [2:0] select;
    logic [7:0] number;
    logic [15:0] half_mask;
    write_t write;
    for (int t = 0; t < 32; t++) sources[t] = source_values(int'(load.format), load.element[t]);
    load.writes.delete();
    for (int d = 0; d < 4; d++) begin
      select = load.swizzle[3 * d +: 3];
      if (select == 3'd7) continue;
      number = load.dest + 8'(d);
      for (int h = 0; h < 2; h++) begin
        half_mask = load.lane_mask[16 * h +: 16];
        if (half_mask == 16'd0) continue;
        write.bank = number[1:0];
        write.index = {load.warp, number[7:2], 1'(h)};
        write.lane_mask = half_mask;
        write.data = '0;
        for (int i = 0; i < 16; i++) begin
          if (half_mask[i]) begin
            write.data[32 * i +: 32] = select_value(int'(load.format), load.enabled, sources[16 * h + i], select);
          end
        end
        load.writes.push_back(write);
      end
    end
    if (load.writes.size() == 0) begin
      write.bank = load.dest[1:0];
      write.index = {load.warp, load.dest[7:2], 1'b0};
      write.lane_mask = '0;
      write.data = '0;
      load.writes.push_back(write);
    end
  endfunction

  function automatic logic [255:0] sector_data(Load load, int index);
    /*verilator no_inline_task*/
    logic [255:0] data;
    int bytes;
    int position;
    bytes = decode_format(int'(load.format)).element_bytes;
    data = '0;
    for (int b = 0; b < 32; b++) begin
      position = 32 * index + b;
      if (position / bytes < 32) data[8 * b +: 8] = load.element[position / bytes][8 * (position % bytes) +: 8];
    end
    return data;
  endfunction

  function automatic logic [255:0] random_data();
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int w = 0; w < 8; w++) data[32 * w +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [127:0] random_element(int code);
    /*verilator no_inline_task*/
    logic [127:0] element;
    int bytes;
    bytes = decode_format(code).element_bytes;
    for (int w = 0; w < 4; w++) element[32 * w +: 32] = $urandom;
    if (bytes < 16) element = element & ((128'd1 << (8 * bytes)) - 128'd1);
    return element;
  endfunction

  // ---------------------------------------------------------------------------
  // Model: descriptors, sectors, writes, errors

  function automatic void count_error(int kind, int edge_due);
    due_edge.push_back(edge_due);
    due_kind.push_back(kind);
    error_total[kind]++;
  endfunction

  // Counters after this edge: errors due now, and a clear that lands on it
  function automatic void update_counters();
    int errors;
    int count [5];
    int keep_edge [$];
    int keep_kind [$];
    for (int k = 0; k < 5; k++) count[k] = 0;
    foreach (due_edge[i]) begin
      if (due_edge[i] == cycle) begin
        count[due_kind[i]]++;
      end else begin
        if (due_edge[i] < cycle) fail("model: error count edge passed");
        keep_edge.push_back(due_edge[i]);
        keep_kind.push_back(due_kind[i]);
      end
    end
    due_edge = keep_edge;
    due_kind = keep_kind;
    for (int k = 0; k < 5; k++) begin
      error_before[k] = error_count[k];
      errors = count[k];
      if (clear_edge[k] == cycle) begin
        error_count[k] = errors;
        if (errors > 0) clear_meets_error[k]++;
        if (error_last_edge[k] == cycle - 1) clear_after_error[k]++;
        clear_edge[k] = -1;
      end else begin
        error_count[k] = (error_count[k] + errors > 65535) ? 65535 : error_count[k] + errors;
      end
      if (errors > 0) error_last_edge[k] = cycle;
    end
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] status;
    status = '0;
    for (int s = 0; s < 16; s++) begin
      if (model_slot[s] != null) begin
        status[s] = 1'b1;
        status[16 + s] = model_slot[s].complete;
      end
    end
    return status;
  endfunction

  function automatic void on_descriptor(Load load);
    int code;
    code = int'(load.format);
    note_progress();
    if (model_slot[load.slot] != null) begin
      count_error(ERROR_DESC_BUSY, cycle + 2);
      load.dropped = 1'b1;
      if (!load.rogue) fail($sformatf("%s dropped as busy, but the issue stage had freed its slot", describe_load(load)));
      return;
    end
    if (load.rogue) fail($sformatf("stimulus: busy-slot descriptor %0d found slot %0d idle", load.id, load.slot));
    last_descriptor_cycle[code] = cycle;
    load.accepted = 1'b1;
    load.order = order_next++;
    load.accept_cycle = cycle;
    load.enabled = enable_clk[code] && decode_format(code).assigned;
    if (!load.enabled) count_error(ERROR_FORMAT_DISABLED, cycle + 2);
    if (trace) $display("descriptor %0d: %s enabled %0d", cycle, describe_load(load), load.enabled);
    load.expected = expected_sectors(code, load.lane_mask);
    load.received = '0;
    for (int d = 0; d < 4; d++) select_seen[d][load.swizzle[3 * d +: 3]] = 1'b1;
    plan_writes(load);
    model_slot[load.slot] = load;
    if (load.expected == 16'd0) begin
      load.complete = 1'b1;
      load.data_cycle = cycle;
      status_settle = (cycle + 30 > status_settle) ? cycle + 30 : status_settle;
    end
    status_settle = (cycle + 12 > status_settle) ? cycle + 12 : status_settle;
  endfunction

  // Classifies a sector at its handshake. Its error is counted when it leaves
  // the sector register, so on_sector only notes it in taken_error.
  function automatic void on_sector(Sector sector);
    Load load;
    taken_phases = 1;
    taken_two_phase = 2;
    taken_error = -1;
    note_progress();
    sector.sent = 1'b1;
    sector.sent_cycle = cycle;
    load = model_slot[sector.slot];
    if (load != null) begin
      if (load.first_sector_cycle < 0) load.first_sector_cycle = cycle;
    end
    if (sector.victim != null) begin
      if (sector.blocking) begin
        sector.victim.pending_errors--;
        sector.victim.hold_until = cycle + 4;
      end
    end
    if (load == null) begin
      taken_error = ERROR_SECTOR_IDLE;
      if (!sector.stray) fail($sformatf("sector %0d of slot %0d found the slot idle", sector.index, sector.slot));
      return;
    end
    if (!load.expected[sector.index]) begin
      taken_error = ERROR_SECTOR_UNEXPECTED;
      if (!sector.stray) fail($sformatf("sector %0d of %s is not expected", sector.index, describe_load(load)));
      return;
    end
    if (load.received[sector.index]) begin
      taken_error = ERROR_SECTOR_DUPLICATE;
      if (!sector.stray) fail($sformatf("sector %0d of %s is a duplicate", sector.index, describe_load(load)));
      return;
    end
    if (sector.stray && sector.data !== sector_data(load, sector.index)) begin
      fail($sformatf("stimulus: stray sector %0d of slot %0d would be taken as data", sector.index, sector.slot));
    end
    load.received[sector.index] = 1'b1;
    if (sector.index < load.highest_sector) sectors_out_of_order++;
    else load.highest_sector = sector.index;
    if (load.received != (16'd1 << sector.index) && last_sector_slot != sector.slot) sectors_interleaved++;
    last_sector_slot = sector.slot;
    if (load.received == load.expected) begin
      load.complete = 1'b1;
      load.data_cycle = cycle;
      status_settle = (cycle + 30 > status_settle) ? cycle + 30 : status_settle;
    end
    taken_error = -1;
    taken_phases = decode_format(int'(load.format)).phases;
    taken_two_phase = int'(taken_phases == 2);
    track_sector(load, sector.index);
  endfunction

  function automatic string write_difference(write_t seen, write_t expected);
    /*verilator no_inline_task*/
    string text;
    text = "";
    if (seen.bank !== expected.bank) text = {text, $sformatf(" bank %0d (expected %0d)", seen.bank, expected.bank)};
    if (seen.index !== expected.index) text = {text, $sformatf(" index 0x%04h (expected 0x%04h)", seen.index, expected.index)};
    if (seen.lane_mask !== expected.lane_mask) begin
      text = {text, $sformatf(" lane mask 0x%04h (expected 0x%04h)", seen.lane_mask, expected.lane_mask)};
    end
    for (int i = 0; i < 16; i++) begin
      if (seen.data[32 * i +: 32] !== expected.data[32 * i +: 32]) begin
        text = {text, $sformatf(" thread %0d 0x%08h (expected 0x%08h)", i, seen.data[32 * i +: 32],
                                expected.data[32 * i +: 32])};
        break;
      end
    end
    return text;
  endfunction

  function automatic void on_write(write_t write);
    Load load;
    Load other;
    note_progress();
    write_count++;
    if (draining == null) begin
      load = null;
      for (int s = 0; s < 16; s++) begin
        other = model_slot[s];
        if (other != null) begin
          if (other.complete && other.next_write == 0 && other.writes[0] === write) begin
            if (load == null) load = other;
            else if (other.order < load.order) load = other;
          end
        end
      end
      if (load == null) begin
        fail($sformatf("write bank %0d index 0x%04h mask 0x%04h matches the first write of no ready load",
                       write.bank, write.index, write.lane_mask));
        for (int s = 0; s < 16; s++) begin
          other = model_slot[s];
          if (other != null) begin
            if (other.complete && other.next_write == 0) begin
              $display("  candidate %s:%s", describe_load(other), write_difference(write, other.writes[0]));
            end
          end
        end
        return;
      end
      for (int s = 0; s < 16; s++) begin
        other = model_slot[s];
        if (other == load) other = null;
        if (other != null) begin
          if (other.complete && other.next_write == 0 && other.order < load.order &&
              other.data_cycle + 12 <= load.data_cycle) begin
            fail($sformatf("drain order: %s (data complete at %0d) went ahead of older %s (data complete at %0d)",
                           describe_load(load), load.data_cycle, describe_load(other), other.data_cycle));
          end
        end
      end
      draining = load;
    end
    load = draining;
    if (write !== load.writes[load.next_write]) begin
      fail($sformatf("write %0d of %s:%s", load.next_write, describe_load(load),
                     write_difference(write, load.writes[load.next_write])));
    end
    load.next_write++;
    if (load.next_write == load.writes.size()) begin
      load.finished = 1'b1;
      load.finish_cycle = cycle;
      model_slot[load.slot] = null;
      if (issue_owner[load.slot] == load) issue_owner[load.slot] = null;
      slot_idle_since[load.slot] = cycle;
      draining = null;
      finished_loads.push_back(load);
      status_settle = (cycle + 12 > status_settle) ? cycle + 12 : status_settle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Slot memory, at the write pins of the eight macros

  // Thread pair p of source component c is in macro p XOR g(c)
  function automatic int component_skew(int component);
    case (component)
      0: return 0;
      1: return 4;
      2: return 2;
      default: return 6;
    endcase
  endfunction

  // Words that a sector which passed the lookup must write. A disabled format
  // writes zeros at the drain, so its words may reach slot memory but need not.
  function automatic void track_sector(Load load, int index);
    SectorWords words;
    format_t format;
    format = decode_format(int'(load.format));
    words = new();
    words.load = load;
    words.index = index;
    words.accept_edge = cycle;
    words.timed = load.enabled;
    for (int t = 0; t < 32; t++) begin
      if (load.lane_mask[t] && (t * format.element_bytes) / 32 == index) begin
        for (int c = 0; c < format.components; c++) begin
          words.pending[t][c] = 1'b1;
          words.left++;
        end
      end
    end
    if (words.left > 0) words_in_flight.push_back(words);
  endfunction

  function automatic void note_latency(SectorWords words);
    int latency;
    latency = words.last_edge - words.accept_edge;
    latency_sectors++;
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_sector = $sformatf("sector %0d of %s, handshake at edge %0d", words.index,
                                       describe_load(words.load), words.accept_edge);
    end
  endfunction

  // Write pins of the eight macros at the edge just passed. Each merge
  // register is clock gated by its lane's valid, so the data pins of a word
  // move only when that word is written. Reset opens every gate. It acts at
  // the second edge after rst_n is sampled low, and what it loads shows one
  // edge later, so the third edge after a low rst_n is left out.
  function automatic void check_slot_memory();
    logic [6:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    int slot;
    int component;
    int thread;
    bit found;
    SectorWords words;
    SectorWords keep [$];
    reset_history = {reset_history[2:0], !rst_n};
    for (int bank = 0; bank < 8; bank++) begin
      if (fakeregfile_128x64_probe::edges[bank] != cycle) begin
        fail($sformatf("slot memory bank %0d: the macro model saw %0d edges, the bench %0d", bank,
                       fakeregfile_128x64_probe::edges[bank], cycle));
      end
      data = fakeregfile_128x64_probe::write_data[bank];
      mask = fakeregfile_128x64_probe::write_mask[bank];
      if (!clk_power_on && !reset_history[3]) begin
        for (int word = 0; word < 2; word++) begin
          if (data[32 * word +: 32] !== memory_data_before[bank][32 * word +: 32] &&
              !(fakeregfile_128x64_probe::write_enable[bank] && &mask[32 * word +: 32])) begin
            fail($sformatf("slot memory bank %0d: data pins of word %0d changed with no write of that word", bank, word));
          end
        end
      end
      memory_data_before[bank] = data;
    end
    if (clk_power_on) return;

    // Each written word belongs to a sector in flight. A macro whose two lanes
    // have no result in a phase is not written at all.
    for (int bank = 0; bank < 8; bank++) begin
      if (fakeregfile_128x64_probe::write_enable[bank]) begin
        address = fakeregfile_128x64_probe::write_address[bank];
        mask = fakeregfile_128x64_probe::write_mask[bank];
        if (mask == 64'd0) fail($sformatf("slot memory bank %0d: written with every mask bit low", bank));
        slot = int'(address[6:3]);
        component = int'(address[2:1]);
        for (int word = 0; word < 2; word++) begin
          if (mask[32 * word +: 32] != 32'd0) begin
            thread = 16 * int'(address[0]) + 2 * (bank ^ component_skew(component)) + word;
            found = 1'b0;
            foreach (words_in_flight[i]) begin
              words = words_in_flight[i];
              if (!found && words.load.slot == slot && words.pending[thread][component]) begin
                words.pending[thread][component] = 1'b0;
                words.left--;
                words.last_edge = cycle;
                found = 1'b1;
              end
            end
            memory_words_written++;
            if (!found) begin
              fail($sformatf("slot memory bank %0d address 0x%02h word %0d (slot %0d, thread %0d, component %0d) is no sector's",
                             bank, address, word, slot, thread, component));
            end
          end
        end
      end
    end

    // Sectors complete, late, or lost. A late sector stays in flight for a
    // while, so that its words still find it and its latency is known.
    foreach (words_in_flight[i]) begin
      words = words_in_flight[i];
      if (words.left == 0) begin
        if (words.timed) note_latency(words);
      end else if (!words.late && cycle - words.accept_edge >= LATENCY_LIMIT) begin
        if (words.timed) begin
          fail($sformatf("sector latency: sector %0d of %s, handshake at edge %0d, has %0d words not in slot memory at edge %0d (limit %0d edges)",
                         words.index, describe_load(words.load), words.accept_edge, words.left, cycle, LATENCY_LIMIT));
          latency_late++;
          words.late = 1'b1;
          keep.push_back(words);
        end
      end else if (words.late && cycle - words.accept_edge >= 4 * LATENCY_LIMIT) begin
        latency_lost++;
      end else begin
        keep.push_back(words);
      end
    end
    words_in_flight = keep;
  endfunction

  function automatic void clk_domain_reset();
    int busy;
    busy = 0;
    for (int s = 0; s < 16; s++) busy += (model_slot[s] != null);
    if (cycle > 3) $display("clk domain reset: %0d busy slots and %0d queued loads dropped", busy, desc_queue.size());
    for (int s = 0; s < 16; s++) begin
      if (model_slot[s] != null) model_slot[s].lost = 1'b1;
      if (issue_owner[s] != null) issue_owner[s].lost = 1'b1;
      model_slot[s] = null;
      issue_owner[s] = null;
      slot_idle_since[s] = cycle;
    end
    foreach (desc_queue[i]) desc_queue[i].lost = 1'b1;
    desc_queue.delete();
    sector_pool.delete();
    desc_current = null;
    sector_current = null;
    draining = null;
    idle_stream_count = 0;
    busy_stream_count = 0;
    register_full = 1'b0;
    lookup_left = 0;
    l1_ready_expected = 1;
    for (int k = 0; k < 5; k++) begin
      error_count[k] = 0;
      clear_edge[k] = -1;
    end
    due_edge.delete();
    due_kind.delete();
    words_in_flight.delete();
    counter_blind_until = cycle;
    clk_settle = cycle + 12;
    status_settle = cycle + 12;
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain, once a cycle at the falling edge: the handshakes of the rising
  // edge that has just passed, then the inputs for the next one

  function automatic void clk_resolve();
    bit write_taken;
    bit desc_taken;
    bit sector_taken;
    write_taken = s_wr_valid && wr_ready;
    desc_taken = desc_valid && s_desc_ready;
    sector_taken = l1_valid && s_l1_ready;
    update_counters();
    check_slot_memory();
    if (clk_power_on && (l1_valid || desc_valid)) begin
      fail("stimulus: l1_valid or desc_valid before the power-on reset acted");
    end

    if (write_taken) begin
      if (clk_phase == PHASE_RESET || clk_phase == PHASE_OPENING) fail("write taken while the clk domain is in reset");
      else on_write(s_write);
    end

    // A sector meeting the descriptor of its slot at one edge finds the slot idle
    taken_phases = 1;
    taken_two_phase = 2;
    taken_error = -1;
    if (sector_taken) begin
      note_progress();
      if (clk_phase == PHASE_OPEN) begin
        on_sector(sector_current);
      end else begin
        sector_current.sent = 1'b1;
        sector_current.sent_cycle = cycle;
        if (clk_phase != PHASE_CLOSING) fail("sector taken while the clk domain is in reset");
      end
      sector_current = null;
    end

    if (desc_taken) begin
      note_progress();
      desc_current.taken_cycle = cycle;
      if (clk_phase == PHASE_OPEN) on_descriptor(desc_current);
      else if (clk_phase == PHASE_CLOSING) desc_current.lost = 1'b1;
      else fail("descriptor taken while the clk domain is in reset");
      if (desc_current.victim != null) begin
        desc_current.victim.pending_errors--;
        desc_current.victim.hold_until = cycle + 4;
      end
      desc_current = null;
    end

    // l1_ready is low for the cycle after a two-phase sector leaves the sector register
    l1_ready_expected = 1;
    if (lookup_left > 0) begin
      lookup_left--;
    end else if (register_full) begin
      register_full = 1'b0;
      lookup_left = register_phases - 1;
      l1_ready_expected = (register_two_phase == 2) ? 2 : int'(register_two_phase == 0);
      if (register_error >= 0) count_error(register_error, cycle + 1);
    end
    if (sector_taken) begin
      if (register_full && clk_phase == PHASE_OPEN) fail("sector taken while the sector register was full");
      register_full = 1'b1;
      register_phases = taken_phases;
      register_two_phase = (taken_error >= 0) ? 2 : taken_two_phase;
      register_error = taken_error;
    end

    // An enable change applies to descriptors after its edge
    if (cycle == enable_update_cycle) begin
      for (int code = 0; code < 64; code++) begin
        if (enable_update_value[code] != enable_clk[code] && last_descriptor_cycle[code] == cycle) begin
          fail($sformatf("stimulus: descriptor of format 0x%02h at the edge its enable changed", code));
        end
      end
      enable_clk = enable_update_value;
    end

    if (clk_phase == PHASE_CLOSING && cycle == clk_edge_due) begin
      clk_domain_reset();
      clk_phase = PHASE_RESET;
      clk_power_on = 1'b0;
      if (cycle > 3) $display("clk domain reset: ports closed at edge %0d", cycle);
    end else if (clk_phase == PHASE_OPENING && cycle == clk_edge_due) begin
      clk_phase = PHASE_OPEN;
      clk_open_cycle = cycle;
      if (cycle > 20) $display("clk domain reset: ports open from edge %0d", cycle);
    end
  endfunction

  function automatic bit sector_eligible(Sector sector);
    Load load;
    if (cycle < sector.offer_at) return 1'b0;
    if (sector.after != null) begin
      if (!(sector.after.sent && sector.after.sent_cycle < cycle)) return 1'b0;
    end
    if (sector.victim != null) begin
      if (!sector.victim.accepted) return 1'b0;
    end
    if (sector.stray) begin
      if (sector.victim == null && !sector.forced) begin
        if (model_slot[sector.slot] != null) return 1'b0;
        if (issue_owner[sector.slot] != null) return 1'b0;
        if (cycle < slot_idle_since[sector.slot] + 4) return 1'b0;
      end
      return 1'b1;
    end
    load = sector.load;
    if (!load.accepted || load.dropped || load.lost) return 1'b0;
    if (load.unsent == 1 && (load.pending_errors > 0 || cycle < load.hold_until)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void pick_sector();
    int chosen;
    int eligible [$];
    Sector sector;
    chosen = -1;
    if (idle_stream_count > 0) begin
      sector = new();
      sector.stray = 1'b1;
      sector.slot = idle_stream_slot;
      sector.index = $urandom_range(0, 15);
      sector.data = random_data();
      idle_stream_count--;
      sector_current = sector;
    end else begin
      // Stray sectors go first, so that they meet their victim while it is still busy
      for (int i = 0; i < sector_pool.size() && chosen < 0; i++) begin
        if (sector_pool[i].stray && sector_eligible(sector_pool[i])) chosen = i;
      end
      if (chosen < 0) begin
        for (int i = 0; i < sector_pool.size(); i++) begin
          if (!sector_pool[i].stray && sector_eligible(sector_pool[i])) begin
            eligible.push_back(i);
            if (!random_sector_order) break;
          end
        end
        if (eligible.size() == 0) return;
        if (sector_gap_percent > 0 && $urandom_range(0, 99) < sector_gap_percent) return;
        chosen = random_sector_order ? eligible[$urandom_range(0, eligible.size() - 1)] : eligible[0];
      end
      sector = sector_pool[chosen];
      sector_pool.delete(chosen);
      if (sector.victim != null) sector.slot = sector.victim.slot;
      if (!sector.stray) begin
        sector.slot = sector.load.slot;
        sector.load.unsent--;
      end
      sector_current = sector;
    end
    l1_valid = 1'b1;
    l1_slot = 4'(sector.slot);
    l1_sector = 4'(sector.index);
    l1_data = sector.data;
  endfunction

  // Slot for the next load: its own, or a free one the issue stage allocates
  function automatic void pick_slot(Load load);
    int free [$];
    if (load.fixed_slot >= 0) begin
      load.slot = -1;
      if (issue_owner[load.fixed_slot] == null) begin
        if (cycle >= slot_reserved[load.fixed_slot]) load.slot = load.fixed_slot;
      end
      return;
    end
    for (int s = 0; s < 16; s++) begin
      if (issue_owner[s] == null) begin
        if (cycle >= slot_reserved[s]) free.push_back(s);
      end
    end
    load.slot = -1;
    if (free.size() > 0) load.slot = random_slot_choice ? free[$urandom_range(0, free.size() - 1)] : free[0];
  endfunction

  function automatic bit victim_ready(Load victim);
    if (victim == null) return 1'b1;
    return victim.accepted;
  endfunction

  function automatic bit write_held(AxiOp op);
    if (op == null) return 1'b0;
    return op.held;
  endfunction

  function automatic bit read_taken(AxiOp op);
    if (op == null) return 1'b0;
    return op.ar_done;
  endfunction

  function automatic void pick_descriptor();
    Load load;
    if (busy_stream_count > 0) begin
      load = new();
      load.id = 1000000 + busy_stream_count;
      load.rogue = 1'b1;
      load.slot = busy_stream_victim.slot;
      load.format = 6'($urandom_range(0, 63));
      load.lane_mask = $urandom;
      busy_stream_count--;
    end else begin
      if (desc_queue.size() == 0) return;
      // Busy-slot descriptors go first, since their victim waits for them
      load = null;
      for (int i = 0; i < desc_queue.size(); i++) begin
        if (desc_queue[i].rogue && cycle >= desc_queue[i].not_before && victim_ready(desc_queue[i].victim)) begin
          load = desc_queue[i];
          desc_queue.delete(i);
          break;
        end
      end
      if (load != null) begin
        if (load.victim != null) load.slot = load.victim.slot;
      end else begin
        load = desc_queue[0];
        if (cycle < load.not_before || load.rogue) return;
        pick_slot(load);
        if (load.slot < 0) return;
        void'(desc_queue.pop_front());
        issue_owner[load.slot] = load;
      end
    end
    desc_current = load;
    desc_valid = 1'b1;
    desc_slot = 4'(load.slot);
    desc_warp = load.warp;
    desc_dest = load.dest;
    desc_format = load.format;
    desc_swizzle = load.swizzle;
    desc_lane_mask = load.lane_mask;
  endfunction

  function automatic void clk_drive();
    if (clk_phase == PHASE_OPEN && clk_reset_request) begin
      clk_reset_request = 1'b0;
      rst_n = 1'b0;
      clk_phase = PHASE_CLOSING;
      clk_edge_due = cycle + 3;
      counter_blind_from = cycle + 1;
      counter_blind_until = cycle + 4;
    end else if (clk_phase == PHASE_RESET && clk_release_request) begin
      clk_release_request = 1'b0;
      rst_n = 1'b1;
      clk_phase = PHASE_OPENING;
      clk_edge_due = cycle + 3;
    end

    if (desc_current == null) begin
      desc_valid = 1'b0;
      if (clk_phase == PHASE_OPEN || clk_phase == PHASE_OPENING) pick_descriptor();
    end
    if (sector_current == null) begin
      l1_valid = 1'b0;
      if (clk_phase == PHASE_OPEN || clk_phase == PHASE_OPENING) pick_sector();
    end

    case (wr_ready_mode)
      READY_HIGH: wr_ready = 1'b1;
      READY_LOW: wr_ready = 1'b0;
      READY_TOGGLE: wr_ready = ~wr_ready;
      default: wr_ready = ($urandom_range(0, 99) < wr_ready_percent);
    endcase
  endfunction

  function automatic void clk_sample();
    write_t write;
    write = o_write;

    // Until the first reset acts, the outputs come from the random start state.
    // They are not judged and give no handshake, so a stray wr_valid never
    // reaches the scoreboard.
    if (clk_power_on) begin
      s_wr_valid = 1'b0;
      s_l1_ready = 1'b0;
      s_desc_ready = 1'b0;
      write_stalled = 1'b0;
      return;
    end

    // A stalled write must stay as it was
    if (write_stalled && clk_phase == PHASE_OPEN && rst_n) begin
      if (!o_wr_valid) fail("wr_valid dropped while wr_ready was low");
      else if (write !== stalled_write) fail($sformatf("write changed while wr_ready was low:%s",
                                                       write_difference(write, stalled_write)));
    end
    write_stalled = o_wr_valid && !wr_ready;
    stalled_cycles += int'(write_stalled);
    stalled_write = write;

    if (trace) begin
      $display("trace %0d: desc %0d/%0d slot %0d fmt %02h | l1 %0d/%0d slot %0d sector %0d | register %0d lookup %0d | wr %0d/%0d",
               cycle, desc_valid, o_desc_ready, desc_slot, desc_format, l1_valid, o_l1_ready, l1_slot, l1_sector,
               register_full, lookup_left, o_wr_valid, wr_ready);
    end
    s_wr_valid = o_wr_valid;
    s_write = write;
    s_l1_ready = o_l1_ready;
    s_desc_ready = o_desc_ready;

    case (clk_phase)
      PHASE_RESET, PHASE_OPENING: begin
        if (o_l1_ready || o_desc_ready || o_wr_valid) begin
          fail($sformatf("clk ports not closed in reset (l1_ready %0d, desc_ready %0d, wr_valid %0d)",
                         o_l1_ready, o_desc_ready, o_wr_valid));
        end
      end
      PHASE_OPEN: begin
        if (!o_desc_ready) fail("desc_ready low out of reset");
        if (cycle == clk_open_cycle && !o_l1_ready) fail("l1_ready not high at the third edge after reset");
        if (l1_ready_expected != 2 && int'(o_l1_ready) != l1_ready_expected) begin
          fail($sformatf("l1_ready %0d, expected %0d", o_l1_ready, l1_ready_expected));
        end
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // axi_clk domain, at the clk falling edge after each axi_clk rising edge

  function automatic logic [31:0] enable_at(int axi_edge, bit high);
    enable_snapshot_t snapshot;
    snapshot = enable_history[0];
    foreach (enable_history[i]) begin
      if (enable_history[i].axi_edge < axi_edge) snapshot = enable_history[i];
    end
    return high ? snapshot.high : snapshot.low;
  endfunction

  // Unmapped words read 0
  function automatic bit expected_read(logic [11:0] address, int axi_edge, int at_cycle, output logic [31:0] value);
    logic [11:0] word;
    int kind;
    value = '0;
    word = register_word(address);
    if (word == ADDRESS_ENABLE_LO) begin
      value = enable_at(axi_edge, 1'b0);
      return 1'b1;
    end
    if (word == ADDRESS_ENABLE_HI) begin
      value = enable_at(axi_edge, 1'b1);
      return 1'b1;
    end
    if (word == ADDRESS_SLOT_STATUS) begin
      value = model_status();
      return at_cycle >= status_settle && at_cycle >= clk_settle;
    end
    if (is_error_counter(word)) begin
      kind = error_kind(word);
      // The read sees the counter of the clk cycle that ends at its handshake
      value = 32'(error_before[kind]);
      return !(at_cycle - 1 >= counter_blind_from && at_cycle - 1 < counter_blind_until);
    end
    return 1'b1;
  endfunction

  function automatic void apply_register_write(AxiOp op);
    enable_snapshot_t snapshot;
    logic [11:0] word;
    int kind;
    word = register_word(op.address);
    if (register_response(1'b1, word) != RESPONSE_OKAY) return;
    snapshot = enable_history[enable_history.size() - 1];
    snapshot.axi_edge = op.held_cycle + 1;
    if (word == ADDRESS_ENABLE_LO || word == ADDRESS_ENABLE_HI) begin
      for (int b = 0; b < 4; b++) begin
        if (op.strobe[b]) begin
          if (word == ADDRESS_ENABLE_LO) snapshot.low[8 * b +: 8] = op.data[8 * b +: 8];
          else snapshot.high[8 * b +: 8] = op.data[8 * b +: 8] & ENABLE_HI_WRITABLE[8 * b +: 8];
        end
      end
      enable_history.push_back(snapshot);
      if (enable_history.size() > 8) void'(enable_history.pop_front());
      enable_update_value = {snapshot.high, snapshot.low};
      enable_update_cycle = op.held_clk_cycle + 2;
    end
    if (is_error_counter(word) && op.strobe != 4'd0) begin
      kind = error_kind(word);
      clear_edge[kind] = op.held_clk_cycle + 3;
    end
  endfunction

  function automatic void axi_domain_reset();
    enable_snapshot_t snapshot;
    if (write_active != null) begin
      write_active.aborted = 1'b1;
      write_active.done = 1'b1;
    end
    if (read_active != null) begin
      read_active.aborted = 1'b1;
      read_active.done = 1'b1;
    end
    write_active = null;
    read_active = null;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    snapshot.axi_edge = axi_cycle;
    snapshot.low = 32'hffff_ffff;
    snapshot.high = 32'h0000_1777;
    enable_history.push_back(snapshot);
    enable_update_value = {snapshot.high, snapshot.low};
    enable_update_cycle = cycle + 1;
  endfunction

  // Response check at the handshake
  function automatic void check_response(string channel, AxiOp op, logic [1:0] response);
    logic [1:0] expected;
    string access;
    expected = register_response(op.write, op.address);
    if (!$isunknown(response)) responses_seen[op.write][response]++;
    if (op.write) access = "write";
    else access = "read";
    if (response !== expected) begin
      fail($sformatf("%s %s for the %s of 0x%03h, expected %s", channel, response_name(response), access, op.address,
                     response_name(expected)));
    end
  endfunction

  function automatic void axi_resolve();
    if (axi_power_on && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
      fail("stimulus: AXI valid before the power-on reset acted");
    end

    if (write_active != null) begin
      if (axi_awvalid && s_awready && !write_active.aw_done) begin
        write_active.aw_done = 1'b1;
        write_active.aw_cycle = axi_cycle;
        note_progress();
      end
      if (axi_wvalid && s_wready && !write_active.w_done) begin
        write_active.w_done = 1'b1;
        write_active.w_cycle = axi_cycle;
        note_progress();
      end
      if (write_active.aw_done && write_active.w_done && !write_active.held) begin
        write_active.held = 1'b1;
        write_active.held_cycle = axi_cycle;
        write_active.held_clk_cycle = cycle;
        if (axi_phase == PHASE_OPEN) apply_register_write(write_active);
      end
    end

    if (s_bvalid && axi_bready) begin
      note_progress();
      if (!write_held(write_active)) begin
        if (axi_phase == PHASE_OPEN) fail("B response with no write outstanding");
      end else begin
        check_response("BRESP", write_active, s_bresp);
        write_active.done = 1'b1;
        write_active = null;
      end
    end

    if (axi_arvalid && s_arready) begin
      if (read_active == null) begin
        fail("model: AR handshake with no read");
      end else begin
        if (read_active.ar_done) fail("model: second AR handshake of one read");
        read_active.ar_done = 1'b1;
        read_active.ar_cycle = axi_cycle;
        read_active.ar_clk_cycle = cycle;
        read_active.checkable = expected_read(read_active.address, axi_cycle, cycle, read_active.expected);
        if (axi_phase != PHASE_OPEN) read_active.checkable = 1'b0;
        note_progress();
      end
    end

    if (s_rvalid && axi_rready) begin
      note_progress();
      if (!read_taken(read_active)) begin
        if (axi_phase == PHASE_OPEN) fail("R response with no read outstanding");
      end else begin
        read_active.read_data = s_rdata;
        check_response("RRESP", read_active, s_rresp);
        if (s_rresp === RESPONSE_SLVERR && s_rdata !== 32'd0) begin
          fail($sformatf("read of 0x%03h answered SLVERR with data 0x%08h, expected 0", read_active.address, s_rdata));
        end
        if (read_active.checkable && axi_phase == PHASE_OPEN) begin
          read_active.checked = 1'b1;
          axi_reads_checked++;
          if (s_rdata !== read_active.expected) begin
            fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (AR at clk edge %0d)",
                           read_active.address, s_rdata, read_active.expected, read_active.ar_clk_cycle));
          end
        end
        read_active.done = 1'b1;
        if (trace) $display("trace axi %0d: read of 0x%03h done", axi_cycle, read_active.address);
        read_active = null;
      end
    end

    if (axi_phase == PHASE_CLOSING && axi_cycle == axi_edge_due) begin
      axi_domain_reset();
      axi_phase = PHASE_RESET;
      axi_power_on = 1'b0;
      if (axi_cycle > 3) $display("axi_clk domain reset: ports closed at axi_clk edge %0d", axi_cycle);
    end else if (axi_phase == PHASE_OPENING && axi_cycle == axi_edge_due) begin
      axi_phase = PHASE_OPEN;
      axi_open_cycle = axi_cycle;
      if (axi_cycle > 10) $display("axi_clk domain reset: ports open from axi_clk edge %0d", axi_cycle);
    end
  endfunction

  function automatic bit ready_value(ready_mode_e mode, bit current);
    /*verilator no_inline_task*/
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: return ~current;
      default: return $urandom_range(0, 1) == 1;
    endcase
  endfunction

  function automatic void axi_drive();
    bit may_start;
    if (axi_phase == PHASE_OPEN && axi_reset_request) begin
      axi_reset_request = 1'b0;
      axi_rst_n = 1'b0;
      axi_phase = PHASE_CLOSING;
      axi_edge_due = axi_cycle + 3;
    end else if (axi_phase == PHASE_RESET && axi_release_request) begin
      axi_release_request = 1'b0;
      axi_rst_n = 1'b1;
      axi_phase = PHASE_OPENING;
      axi_edge_due = axi_cycle + 3;
    end
    may_start = axi_phase == PHASE_OPEN || axi_phase == PHASE_OPENING;

    // Null checks of class handles stay in an if of their own. The simulator
    // (Verilator 5.046) dropped a handle == null term from a longer && here.
    if (write_active == null) begin
      if (may_start && write_queue.size() > 0) begin
        if (axi_cycle >= write_queue[0].start_after) begin
          write_active = write_queue.pop_front();
          write_active.start_cycle = axi_cycle;
        end
      end
    end
    if (write_active != null) begin
      axi_awvalid = !write_active.aw_done && axi_cycle - write_active.start_cycle >= write_active.aw_delay;
      axi_wvalid = !write_active.w_done && axi_cycle - write_active.start_cycle >= write_active.w_delay;
      axi_awaddr = write_active.address;
      axi_awprot = write_active.protection;
      axi_wdata = write_active.data;
      axi_wstrb = write_active.strobe;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    // Noise on idle address and data
    if (axi_idle_noise) begin
      if (!axi_awvalid) axi_awaddr = 12'($urandom);
      if (!axi_wvalid) begin
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
      end
    end
    axi_bready = ready_value(bready_mode, axi_bready);

    if (read_active != null) begin
    end else if (may_start && read_queue.size() > 0) begin
      if (read_queue[0].partner != null) begin
        if (read_queue[0].partner.held && axi_cycle >= read_queue[0].partner.held_cycle + read_queue[0].partner_delay) begin
          read_active = read_queue.pop_front();
        end else if (read_queue[0].partner.aborted) begin
          read_active = read_queue.pop_front();
        end
      end else if (axi_cycle >= read_queue[0].start_after) begin
        read_active = read_queue.pop_front();
      end
      if (read_active != null) begin
        read_active.start_cycle = axi_cycle;
        if (trace) $display("trace axi %0d: read of 0x%03h started", axi_cycle, read_active.address);
      end
    end
    if (read_active != null) begin
      axi_arvalid = !read_active.ar_done && axi_cycle - read_active.start_cycle >= read_active.ar_delay;
      axi_araddr = read_active.address;
      axi_arprot = read_active.protection;
    end else begin
      axi_arvalid = 1'b0;
    end
    if (axi_idle_noise && !axi_arvalid) axi_araddr = 12'($urandom);
    axi_rready = ready_value(rready_mode, axi_rready);
  endfunction

  function automatic void axi_sample();
    // Random start state, as in clk_sample
    if (axi_power_on) begin
      s_awready = 1'b0;
      s_wready = 1'b0;
      s_arready = 1'b0;
      s_bvalid = 1'b0;
      s_rvalid = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end

    // Responses idle at OKAY
    if ($isunknown(o_bresp)) begin
      fail($sformatf("BRESP unknown (%b)", o_bresp));
    end else if (!o_bvalid && o_bresp != RESPONSE_OKAY) begin
      fail($sformatf("BRESP %s while BVALID is low", response_name(o_bresp)));
    end
    if ($isunknown(o_rresp)) begin
      fail($sformatf("RRESP unknown (%b)", o_rresp));
    end else if (!o_rvalid && o_rresp != RESPONSE_OKAY) begin
      fail($sformatf("RRESP %s while RVALID is low", response_name(o_rresp)));
    end

    // Responses hold while their ready is low
    if (b_stalled && axi_phase == PHASE_OPEN && axi_rst_n) begin
      if (!o_bvalid || o_bresp !== stalled_bresp) fail("B response changed while BREADY was low");
    end
    if (r_stalled && axi_phase == PHASE_OPEN && axi_rst_n) begin
      if (!o_rvalid || o_rdata !== stalled_rdata || o_rresp !== stalled_rresp) begin
        fail("R response changed while RREADY was low");
      end
    end
    b_stalled = o_bvalid && !axi_bready;
    r_stalled = o_rvalid && !axi_rready;
    stalled_bresp = o_bresp;
    stalled_rdata = o_rdata;
    stalled_rresp = o_rresp;

    if (trace) begin
      $display("trace axi %0d: aw %0d/%0d w %0d/%0d b %0d/%0d ar %0d/%0d 0x%03h r %0d/%0d 0x%08h", axi_cycle,
               axi_awvalid, o_awready, axi_wvalid, o_wready, o_bvalid, axi_bready, axi_arvalid, o_arready,
               axi_araddr, o_rvalid, axi_rready, o_rdata);
    end
    s_awready = o_awready;
    s_wready = o_wready;
    s_arready = o_arready;
    s_bvalid = o_bvalid;
    s_bresp = o_bresp;
    s_rvalid = o_rvalid;
    s_rdata = o_rdata;
    s_rresp = o_rresp;

    case (axi_phase)
      PHASE_RESET, PHASE_OPENING: begin
        if (o_awready || o_wready || o_arready || o_bvalid || o_rvalid) begin
          fail($sformatf("AXI ports not closed in reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                         o_awready, o_wready, o_arready, o_bvalid, o_rvalid));
        end
      end
      PHASE_OPEN: begin
        if (axi_cycle == axi_open_cycle && !(o_awready && o_wready && o_arready)) begin
          fail("AXI ready outputs not high at the third axi_clk edge after reset");
        end
        // BVALID rises at the edge after AW and W are both held
        if (!write_held(write_active)) begin
          if (o_bvalid) fail("BVALID with no write held");
        end else begin
          if (o_bvalid && axi_cycle <= write_active.held_cycle) fail("BVALID before the write took effect");
          if (!o_bvalid && axi_cycle == write_active.held_cycle + 1) begin
            fail($sformatf("BVALID not raised at the edge after AW and W of 0x%03h were held", write_active.address));
          end
        end
        // RVALID rises at the edge after the AR handshake
        if (!read_taken(read_active)) begin
          if (o_rvalid) fail("RVALID with no read outstanding");
        end else begin
          if (o_rvalid && axi_cycle == read_active.ar_cycle) fail("RVALID at the AR handshake edge");
          if (!o_rvalid && axi_cycle == read_active.ar_cycle + 1) begin
            fail($sformatf("RVALID not raised at the edge after the AR handshake of 0x%03h", read_active.address));
          end
        end
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Main loop

  function automatic void capture_outputs();
    o_l1_ready = l1_ready;
    o_desc_ready = desc_ready;
    o_wr_valid = wr_valid;
    o_write.bank = wr_bank;
    o_write.index = wr_index;
    o_write.lane_mask = wr_lane_mask;
    o_write.data = wr_data;
    o_awready = axi_awready;
    o_wready = axi_wready;
    o_arready = axi_arready;
    o_bvalid = axi_bvalid;
    o_bresp = axi_bresp;
    o_rvalid = axi_rvalid;
    o_rdata = axi_rdata;
    o_rresp = axi_rresp;
  endfunction

  always @(negedge clk) begin
    bit axi_edge;
    capture_outputs();
    cycle++;
    axi_edge = axi_clk;
    if (axi_edge) begin
      axi_cycle++;
      if (cycle != 2 * axi_cycle - 1) fail("axi_clk edges are not aligned with every other clk edge");
    end
    clk_resolve();
    if (axi_edge) axi_resolve();
    clk_drive();
    if (axi_edge) axi_drive();
    clk_sample();
    if (axi_edge) axi_sample();
    if (cycle - last_progress > 4000) begin
      fail("no handshake for 4000 cycles");
      dump_state();
      stop_requested = 1'b1;
    end
    if (stop_requested) begin
      report_latency();
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
      $fatal(1, "%0d failures in test %s", failures, test_name);
    end
  end

  // Wall of simulated time for every run
  initial begin
    #300us;
    fail("watchdog: the run did not finish within 1 ms of simulated time");
    dump_state();
    report_latency();
    $display("BENCH FAIL watchdog in test %s", test_name);
    $fatal(1, "watchdog in test %s", test_name);
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers

  localparam logic [11:0] SWIZZLE_RGBA = 12'h688;
  localparam logic [11:0] SWIZZLE_NONE = 12'hfff;
  localparam int FOREVER = 1 << 30;

  function automatic Load new_load(int code, logic [31:0] lane_mask, logic [11:0] swizzle, int slot = -1);
    Load load;
    load = new();
    load.id = load_count++;
    load.fixed_slot = slot;
    load.warp = 6'(load.id % 64);
    load.dest = 8'($urandom);
    load.format = 6'(code);
    load.swizzle = swizzle;
    load.lane_mask = lane_mask;
    for (int t = 0; t < 32; t++) load.element[t] = random_element(code);
    return load;
  endfunction

  function automatic void issue(Load load);
    logic [15:0] sectors;
    Sector sector;
    sectors = expected_sectors(int'(load.format), load.lane_mask);
    desc_queue.push_back(load);
    for (int k = 0; k < 16; k++) begin
      if (sectors[k]) begin
        sector = new();
        sector.load = load;
        sector.index = k;
        sector.data = sector_data(load, k);
        sector_pool.push_back(sector);
        load.unsent++;
      end
    end
  endfunction

  function automatic Sector find_sector(Load load, int index);
    foreach (sector_pool[i]) begin
      if (sector_pool[i].load == load && sector_pool[i].index == index) return sector_pool[i];
    end
    return null;
  endfunction

  // Sector for an idle slot, which the caller keeps out of use
  function automatic Sector stray_idle(int slot, int offer_at);
    Sector sector;
    sector = new();
    sector.stray = 1'b1;
    sector.slot = slot;
    sector.index = $urandom_range(0, 15);
    sector.data = random_data();
    sector.offer_at = offer_at;
    sector_pool.push_back(sector);
    return sector;
  endfunction

  // Sector outside the expected set of a load; the load's last sector waits for it
  function automatic Sector stray_unexpected(Load victim, int index);
    Sector sector;
    sector = new();
    sector.stray = 1'b1;
    sector.victim = victim;
    sector.blocking = 1'b1;
    victim.pending_errors++;
    sector.index = index;
    sector.data = random_data();
    sector_pool.push_back(sector);
    return sector;
  endfunction

  // Second copy of an expected sector with other data, sent right after the first
  function automatic Sector stray_duplicate(Load victim, int index);
    Sector sector;
    sector = new();
    sector.stray = 1'b1;
    sector.victim = victim;
    sector.after = find_sector(victim, index);
    sector.index = index;
    sector.data = random_data();
    if (sector.after == null) fail("stimulus: duplicate of a sector that is not waiting");
    sector_pool.push_back(sector);
    return sector;
  endfunction

  // Descriptor for a busy slot; a victim holds back its last sector until it is taken
  function automatic Load rogue_descriptor(Load victim, int code, int slot = -1, int not_before = 0);
    Load load;
    load = new_load(code, $urandom, 12'($urandom));
    load.rogue = 1'b1;
    load.victim = victim;
    load.slot = slot;
    load.not_before = not_before;
    if (victim != null) victim.pending_errors++;
    desc_queue.push_back(load);
    return load;
  endfunction

  function automatic logic [11:0] rotating_swizzle(int step);
    /*verilator no_inline_task*/
    logic [11:0] swizzle;
    for (int d = 0; d < 4; d++) swizzle[3 * d +: 3] = 3'((step + 3 * d) % 8);
    return swizzle;
  endfunction

  function automatic logic [31:0] random_mask();
    /*verilator no_inline_task*/
    case ($urandom_range(0, 7))
      0: return 32'hffff_ffff;
      1: return 32'h0000_ffff;
      2: return 32'hffff_0000;
      3: return 32'd1 << $urandom_range(0, 31);
      4: return $urandom & $urandom;
      5: return 32'h0000_00ff << (8 * $urandom_range(0, 3));
      default: return $urandom;
    endcase
  endfunction

  function automatic int random_enabled_code();
    int code;
    do begin
      code = $urandom_range(0, 63);
    end while (!(enable_clk[code] && decode_format(code).assigned));
    return code;
  endfunction

  function automatic AxiOp make_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                      int aw_delay = 0, int w_delay = 0);
    AxiOp op;
    op = new();
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    op.protection = 3'($urandom);
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    return op;
  endfunction

  function automatic AxiOp make_read(logic [11:0] address, int ar_delay = 0);
    AxiOp op;
    op = new();
    op.address = address;
    op.protection = 3'($urandom);
    op.ar_delay = ar_delay;
    return op;
  endfunction

  task automatic wait_done(AxiOp op);
    while (!op.done) @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input int aw_delay = 0, input int w_delay = 0);
    AxiOp op;
    op = make_write(address, data, strobe, aw_delay, w_delay);
    write_queue.push_back(op);
    wait_done(op);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input bit must_check = 1'b0);
    AxiOp op;
    op = make_read(address);
    read_queue.push_back(op);
    wait_done(op);
    if (must_check && !op.checked && !op.aborted) fail($sformatf("read of 0x%03h could not be checked", address));
    data = op.read_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  function automatic bit registers_settled();
    return cycle >= status_settle && cycle >= clk_settle;
  endfunction

  // Every counter and the slot status, read where the model is sure of them
  task automatic check_counters();
    logic [31:0] data;
    int waited;
    waited = 0;
    while (!registers_settled()) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("error counters or slot status never settled");
        dump_state();
        return;
      end
    end
    for (int k = 0; k < 5; k++) axi_read(ADDRESS_ERROR_BASE + 12'(4 * k), data, 1'b1);
    axi_read(ADDRESS_SLOT_STATUS, data, 1'b1);
  endtask

  function automatic bit quiet();
    if (desc_queue.size() > 0 || sector_pool.size() > 0) return 1'b0;
    if (desc_current != null) return 1'b0;
    if (sector_current != null) return 1'b0;
    if (idle_stream_count > 0 || busy_stream_count > 0) return 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (model_slot[s] != null) return 1'b0;
      if (issue_owner[s] != null) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!quiet()) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  bit background_reads = 1'b0;
  bit background_done = 1'b1;
  bit traffic_running = 1'b0;

  task automatic background_reader();
    logic [31:0] data;
    background_done = 1'b0;
    while (background_reads) begin
      case ($urandom_range(0, 3))
        0: axi_read(ADDRESS_ENABLE_LO, data);
        1: axi_read(ADDRESS_ENABLE_HI, data);
        2: axi_read(ADDRESS_SLOT_STATUS, data);
        default: axi_read(ADDRESS_ERROR_BASE + 12'(4 * $urandom_range(0, 4)), data);
      endcase
    end
    background_done = 1'b1;
  endtask

  task automatic read_vectors();
    int file;
    int code;
    int mismatches;
    logic [127:0] mine;
    file = $fopen("tests/cases/elements.hex", "r");
    if (file == 0) begin
      fail("tests/cases/elements.hex cannot be read");
      return;
    end
    $fclose(file);
    for (int i = 0; i < 8192; i++) vectors[i] = {8'hff, 256'h0};
    $readmemh("tests/cases/elements.hex", vectors);
    vector_count = 0;
    while (vector_count < 8192 && vectors[vector_count][263:256] != 8'hff) vector_count++;
    if (vector_count == 0 || vector_count == 8192) fail("elements.hex holds no vectors or no end line");
    mismatches = 0;
    for (int i = 0; i < vector_count; i++) begin
      code = int'(vectors[i][263:256]);
      mine = (code < 64) ? source_values(code, vectors[i][255:128]) : '1;
      if (mine !== vectors[i][127:0]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("elements.hex line %0d, format 0x%02h, element 0x%032h: model 0x%032h, bench 0x%032h",
                         i + 2, code, vectors[i][255:128], vectors[i][127:0], mine));
        end
      end
    end
    $display("elements.hex: %0d vectors, %0d agree with the bench's conversion", vector_count,
             vector_count - mismatches);
  endtask

  task automatic start_up();
    wait_cycles(10);
    clk_release_request = 1'b1;
    axi_release_request = 1'b1;
    while (clk_phase != PHASE_OPEN || axi_phase != PHASE_OPEN) @(negedge clk);
  endtask

  // One line for every run, also a failing one
  function automatic void report_latency();
    string worst;
    worst = (latency_sectors == 0) ? "none" : $sformatf("%0d", latency_worst);
    if (latency_lost > 0) worst = $sformatf("over %0d", 4 * LATENCY_LIMIT);
    $display("sector latency: worst %s, limit %0d edges, %0d sectors, %0d late, %0d never written, %0d slot memory words%s",
             worst, LATENCY_LIMIT, latency_sectors, latency_late, latency_lost, memory_words_written,
             (latency_sectors == 0) ? "" : {" (first worst: ", latency_worst_sector, ")"});
  endfunction

  task automatic finish_run();
    wr_ready_mode = READY_HIGH;
    wait_quiet();
    check_counters();
    $display("%0d loads finished, %0d writes, %0d register reads checked", finished_loads.size(), write_count,
             axi_reads_checked);
    $display("errors made: desc_busy %0d, sector_idle %0d, sector_unexpected %0d, sector_duplicate %0d, format_disabled %0d",
             error_total[0], error_total[1], error_total[2], error_total[3], error_total[4]);
    report_latency();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    if (failures > 0) $fatal(1, "%0d failures in test %s", failures, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Every code with the model's vectors, then with enables cleared, then with random swizzles
  task automatic test_formats();
    int picked [$];
    int step;
    Load load;
    read_vectors();
    step = 0;

    for (int code = 0; code < 64; code++) begin
      picked.delete();
      for (int i = 0; i < vector_count; i++) begin
        if (int'(vectors[i][263:256]) == code) picked.push_back(i);
      end
      for (int first = 0; first < picked.size(); first += 32) begin
        load = new_load(code, 32'hffff_ffff, SWIZZLE_RGBA);
        for (int t = 0; t < 32 && first + t < picked.size(); t++) load.element[t] = vectors[picked[first + t]][255:128];
        issue(load);
      end
      issue(new_load(code, random_mask(), rotating_swizzle(step++)));
    end
    wait_quiet();
    check_counters();

    axi_write(ADDRESS_ENABLE_LO, 32'h3c5a_a5c3);
    axi_write(ADDRESS_ENABLE_HI, 32'hf0f0_0a5a);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_0252);
    wait_cycles(12);
    for (int code = 0; code < 64; code++) begin
      picked.delete();
      for (int i = 0; i < vector_count; i++) begin
        if (int'(vectors[i][263:256]) == code) picked.push_back(i);
      end
      load = new_load(code, random_mask() | 32'h0000_0001, rotating_swizzle(step++));
      if (picked.size() > 0) begin
        for (int t = 0; t < 32; t++) load.element[t] = vectors[picked[$urandom_range(0, picked.size() - 1)]][255:128];
      end
      issue(load);
    end
    wait_quiet();
    check_counters();

    axi_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    axi_write(ADDRESS_ENABLE_HI, 32'hffff_ffff);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1777);
    wait_cycles(12);
    for (int code = 0; code < 64; code++) issue(new_load(code, random_mask(), 12'($urandom)));
    wait_quiet();
    for (int d = 0; d < 4; d++) begin
      for (int select = 0; select < 8; select++) begin
        if (!select_seen[d][select]) fail($sformatf("swizzle select %0d never used for register %0d", select, d));
      end
    end
  endtask

  // Sectors in random order across many slots, random lane masks
  task automatic test_ordering();
    Load load;
    random_sector_order = 1'b1;
    random_slot_choice = 1'b1;
    sector_gap_percent = 20;
    wr_ready_mode = READY_RANDOM;
    wr_ready_percent = 85;
    for (int i = 0; i < 160; i++) begin
      load = new_load(random_enabled_code(), ($urandom_range(0, 19) == 0) ? 32'h0 : random_mask(), 12'($urandom),
                      ($urandom_range(0, 3) == 0) ? int'($urandom_range(0, 15)) : -1);
      issue(load);
      if ($urandom_range(0, 15) == 0) wait_cycles($urandom_range(20, 80));
    end
    wait_quiet();
    check_counters();
    $display("%0d sectors out of order, %0d interleaved with another slot", sectors_out_of_order, sectors_interleaved);
    if (sectors_out_of_order < 20 || sectors_interleaved < 20) fail("stimulus: too few sectors out of order or interleaved");
  endtask

  task automatic issue_random_loads(int count);
    for (int i = 0; i < count; i++) issue(new_load(random_enabled_code(), random_mask(), 12'($urandom)));
  endtask

  // wr_ready low for long stretches, toggling, and random
  task automatic test_backpressure();
    logic [31:0] data;
    random_slot_choice = 1'b1;
    random_sector_order = 1'b1;

    wr_ready_mode = READY_LOW;
    issue_random_loads(20);
    wait_cycles(300);
    axi_read(ADDRESS_SLOT_STATUS, data, 1'b1);
    if (data[15:0] != 16'hffff || data[31:16] != 16'hffff) fail($sformatf("slot status 0x%08h with every slot ready", data));
    wr_ready_mode = READY_HIGH;
    wait_quiet();

    wr_ready_mode = READY_TOGGLE;
    issue_random_loads(40);
    wait_quiet();

    wr_ready_mode = READY_RANDOM;
    wr_ready_percent = 30;
    issue_random_loads(40);
    wait_quiet();
    wr_ready_percent = 75;
    issue_random_loads(40);
    wait_quiet();

    issue_random_loads(40);
    while (!quiet()) begin
      wr_ready_mode = READY_LOW;
      wait_cycles($urandom_range(40, 150));
      wr_ready_mode = READY_HIGH;
      wait_cycles($urandom_range(1, 6));
    end
    wr_ready_mode = READY_HIGH;
    check_counters();
    $display("%0d cycles with a write held by wr_ready", stalled_cycles);
    if (stalled_cycles < 1000) fail("stimulus: too little back-pressure");
  endtask

  task automatic wait_errors_made(int kind, Load rogues [3], Sector strays [3], int count);
    for (int i = 0; i < count; i++) begin
      if (kind == ERROR_DESC_BUSY) begin
        while (rogues[i].taken_cycle < 0) @(negedge clk);
      end else begin
        while (!strays[i].sent) @(negedge clk);
      end
    end
  endtask

  // A counter clear against two errors at consecutive edges, swept across the
  // clear so that an error meets it at its own edge and at the edge before
  task automatic sweep_clear(int kind);
    Load victim;
    Load rogues [3];
    Sector strays [3];
    AxiOp op;
    logic [31:0] data;
    int start;
    int target;
    victim = null;
    if (kind == ERROR_DESC_BUSY) begin
      victim = new_load('h20, 32'hffff_ffff, SWIZZLE_RGBA, 14);
      victim.pending_errors = 1;
      issue(victim);
      while (!victim.accepted) @(negedge clk);
    end

    for (int offset = -6; offset <= 6; offset++) begin
      for (int i = 0; i < 3; i++) begin
        if (kind == ERROR_DESC_BUSY) rogues[i] = rogue_descriptor(null, random_enabled_code(), 14);
        else strays[i] = stray_idle(13, 0);
      end
      wait_errors_made(kind, rogues, strays, 3);
      wait_cycles(4);
      axi_read(ADDRESS_ERROR_BASE + 12'(4 * kind), data, 1'b1);

      // The write is offered after axi_clk edge start, so its clear lands on
      // clk edge 2 * (start + 2) and an error handshaken at h counts at h + 2
      start = axi_cycle + 4;
      op = make_write(ADDRESS_ERROR_BASE + 12'(4 * kind), $urandom);
      op.start_after = start;
      target = 2 * (start + 2) - 2 + offset;
      for (int i = 0; i < 2; i++) begin
        if (kind == ERROR_DESC_BUSY) rogues[i] = rogue_descriptor(null, random_enabled_code(), 14, target - 3 + i);
        else strays[i] = stray_idle(13, target - 3 + i);
      end
      write_queue.push_back(op);
      wait_done(op);
      wait_errors_made(kind, rogues, strays, 2);
      wait_cycles(4);
      axi_read(ADDRESS_ERROR_BASE + 12'(4 * kind), data, 1'b1);
    end

    if (clear_meets_error[kind] == 0 || clear_after_error[kind] == 0) begin
      fail($sformatf("clear sweep of %s: an error never met the clear edge (%0d) or the edge before it (%0d)",
                     error_name(kind), clear_meets_error[kind], clear_after_error[kind]));
    end else begin
      $display("clear of %s met an error at its own edge %0d times and after one %0d times", error_name(kind),
               clear_meets_error[kind], clear_after_error[kind]);
    end
    if (victim != null) begin
      victim.pending_errors = 0;
      wait_quiet();
    end
  endtask

  task automatic test_errors();
    Load victim;
    Load other;
    Sector sector;
    int planned [5];
    random_slot_choice = 1'b0;
    slot_reserved[13] = FOREVER;

    // Busy-slot descriptors, one of them with an unassigned format
    victim = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA, 2);
    issue(victim);
    void'(rogue_descriptor(victim, 'h2d));
    void'(rogue_descriptor(victim, 'h08));
    void'(rogue_descriptor(victim, 'h1f));
    wait_quiet();

    // Idle-slot sectors, one of them at the edge of its slot's descriptor
    for (int i = 0; i < 3; i++) void'(stray_idle(13, 0));
    wait_quiet();
    other = new_load('h20, 32'hffff_ffff, SWIZZLE_RGBA, 11);
    other.not_before = cycle + 6;
    sector = stray_idle(11, cycle + 6);
    sector.forced = 1'b1;
    issue(other);
    wait_quiet();
    if (sector.sent_cycle != other.taken_cycle) fail("stimulus: sector and descriptor did not meet at one edge");

    // Unexpected sectors: RGBA8 threads 0-7 expect sector 0 alone
    victim = new_load('h08, 32'h0000_00ff, SWIZZLE_RGBA, 4);
    issue(victim);
    void'(stray_unexpected(victim, 2));
    void'(stray_unexpected(victim, 3));
    void'(stray_unexpected(victim, 15));
    other = new_load('h1e, 32'hffff_0000, SWIZZLE_RGBA, 5);
    issue(other);
    void'(stray_unexpected(other, 0));
    wait_quiet();

    // Duplicates carry other data, which must not reach the registers
    victim = new_load('h20, 32'hffff_ffff, SWIZZLE_RGBA, 6);
    issue(victim);
    void'(stray_duplicate(victim, 1));
    void'(stray_duplicate(victim, 3));
    other = new_load('h1e, 32'hffff_0000, 12'h0c1, 7);
    issue(other);
    void'(stray_duplicate(other, 5));
    wait_quiet();

    // Disabled formats: an enable bit cleared, and unassigned codes
    axi_write(ADDRESS_ENABLE_LO, 32'hffff_fdff);
    wait_cycles(12);
    issue(new_load('h09, 32'hffff_ffff, SWIZZLE_RGBA));
    issue(new_load('h3f, 32'hffff_ffff, 12'h5e8));
    issue(new_load('h23, 32'h00ff_ff00, SWIZZLE_NONE));
    wait_quiet();
    axi_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);

    planned = '{3, 4, 4, 3, 3};
    for (int k = 0; k < 5; k++) begin
      if (error_count[k] != planned[k]) fail($sformatf("stimulus: %0d %s errors made, %0d planned", error_count[k],
                                                       error_name(k), planned[k]));
    end
    check_counters();

    // A write with no strobe leaves a counter alone, any other clears it
    for (int k = 0; k < 5; k++) axi_write(ADDRESS_ERROR_BASE + 12'(4 * k), 32'hffff_ffff, 4'b0000);
    check_counters();
    for (int k = 0; k < 5; k++) axi_write(ADDRESS_ERROR_BASE + 12'(4 * k), 32'h0, 4'b0001 << (k % 4));
    check_counters();
    for (int k = 0; k < 5; k++) begin
      if (error_count[k] != 0) fail($sformatf("stimulus: %s not cleared in the model", error_name(k)));
    end

    sweep_clear(ERROR_SECTOR_IDLE);
    sweep_clear(ERROR_DESC_BUSY);

    // Saturation of the two counters the ports can drive every cycle
    victim = new_load('h20, 32'hffff_ffff, SWIZZLE_RGBA, 14);
    victim.pending_errors = 1;
    issue(victim);
    while (!victim.accepted) @(negedge clk);
    idle_stream_slot = 13;
    idle_stream_count = 65540;
    busy_stream_victim = victim;
    busy_stream_count = 65540;
    while (idle_stream_count > 0 || busy_stream_count > 0) @(negedge clk);
    wait_cycles(4);
    if (error_count[ERROR_SECTOR_IDLE] != 65535 || error_count[ERROR_DESC_BUSY] != 65535) begin
      fail("stimulus: the model did not saturate");
    end
    check_counters();
    axi_write(ADDRESS_ERROR_BASE + 12'(4 * ERROR_SECTOR_IDLE), 32'h1);
    axi_write(ADDRESS_ERROR_BASE + 12'(4 * ERROR_DESC_BUSY), 32'h1);
    victim.pending_errors = 0;
    wait_quiet();
    check_counters();
  endtask

  // rst_n alone with every slot busy, AXI running throughout
  task automatic test_reset_clk();
    Load load;
    Load first;
    Load held [$];
    Load short_loads [$];
    AxiOp op;
    int slots_busy;
    background_reads = 1'b1;
    fork
      background_reader();
    join_none

    axi_write(ADDRESS_ENABLE_LO, 32'hffff_fdff);
    void'(stray_idle(15, 0));
    void'(stray_idle(15, 0));
    wait_quiet();
    check_counters();

    // Every slot busy; odd slots hold back their last sector
    wr_ready_mode = READY_LOW;
    random_sector_order = 1'b1;
    for (int s = 0; s < 16; s++) begin
      load = new_load('h0a + 4 * (s % 6), random_mask() | 32'h8000_0001, 12'($urandom), s);
      if (s % 2 == 1) load.pending_errors = 1;
      issue(load);
      held.push_back(load);
    end
    issue_random_loads(6);
    slots_busy = 0;
    while (slots_busy < 16) begin
      @(negedge clk);
      slots_busy = 0;
      for (int s = 0; s < 16; s++) slots_busy += (model_slot[s] != null);
    end
    wr_ready_mode = READY_RANDOM;
    wr_ready_percent = 50;
    wait_cycles(12);
    foreach (held[i]) held[i].pending_errors = 0;
    wait_cycles(3);
    clk_reset_request = 1'b1;
    while (clk_phase != PHASE_RESET) @(negedge clk);
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1577);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1577);
    check_counters();
    wait_cycles(12);

    // A descriptor offered from the first cycle after the pin rises, and a read
    first = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA, 7);
    issue(first);
    clk_release_request = 1'b1;
    while (clk_phase != PHASE_OPENING) @(negedge clk);
    op = make_read(ADDRESS_ERROR_BASE);
    op.start_after = (clk_edge_due + 2) / 2;
    read_queue.push_front(op);
    while (!first.accepted) @(negedge clk);
    if (first.taken_cycle != clk_open_cycle + 1) begin
      fail($sformatf("descriptor offered since the pin rose taken at cycle %0d, the ports opened at %0d",
                     first.taken_cycle, clk_open_cycle));
    end
    wait_done(op);
    if (!op.checked || op.ar_clk_cycle > clk_open_cycle + 4) fail("AXI read after the clk reset not taken or not checked");
    wr_ready_mode = READY_HIGH;
    wait_quiet();
    if (first.first_sector_cycle != first.accept_cycle + 1) fail("first sector after reset not taken at distance 1");

    // A load in every slot; the format enables kept their values
    for (int s = 0; s < 16; s++) issue(new_load(random_enabled_code(), random_mask(), 12'($urandom), s));
    issue(new_load('h09, 32'hffff_ffff, SWIZZLE_RGBA));
    wait_quiet();
    check_counters();

    // Shortest reset, three edges low, while every lane converts. The gated
    // banks come out of it holding different data, which their gates must
    // then keep.
    short_loads.delete();
    for (int i = 0; i < 6; i++) begin
      load = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA);
      issue(load);
      short_loads.push_back(load);
    end
    while (short_loads[0].first_sector_cycle < 0) @(negedge clk);
    wait_cycles(6);
    clk_reset_request = 1'b1;
    clk_release_request = 1'b1;
    while (clk_phase != PHASE_OPEN) @(negedge clk);
    for (int i = 0; i < 6; i++) issue(new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA));
    wait_quiet();
    check_counters();
    check_register(ADDRESS_ENABLE_LO, 32'hffff_fdff);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1577);
    background_reads = 1'b0;
    while (!background_done) @(negedge clk);
    axi_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
  endtask

  // axi_rst_n alone while loads keep flowing
  task automatic test_reset_axi();
    int safe_codes [8];
    AxiOp stale;
    AxiOp stalled_read;
    AxiOp late_write;
    AxiOp late_read;
    safe_codes = '{'h08, 'h0c, 'h1e, 'h20, 'h2a, 'h2c, 'h05, 'h16};
    slot_reserved[15] = FOREVER;

    axi_write(ADDRESS_ENABLE_LO, 32'hffff_fffb);
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1775);
    void'(stray_idle(15, 0));
    void'(stray_idle(15, 0));
    wait_quiet();
    check_counters();

    wr_ready_mode = READY_RANDOM;
    wr_ready_percent = 60;
    random_slot_choice = 1'b1;
    random_sector_order = 1'b1;
    for (int i = 0; i < 70; i++) issue(new_load(safe_codes[$urandom_range(0, 7)], random_mask(), 12'($urandom)));
    wait_cycles(40);

    // An AW held without its W, and a read response held by RREADY, when the pin falls
    stale = make_write(ADDRESS_ENABLE_LO, 32'h0, 4'hf, 0, FOREVER);
    write_queue.push_back(stale);
    rready_mode = READY_LOW;
    stalled_read = make_read(ADDRESS_ENABLE_HI);
    read_queue.push_back(stalled_read);
    wait_cycles(12);
    if (!stale.aw_done || !stalled_read.ar_done) fail("stimulus: AXI transfers not in flight before the reset");
    axi_reset_request = 1'b1;
    while (axi_phase != PHASE_RESET) @(negedge clk);
    if (!stale.aborted) fail("stimulus: held write not dropped by the reset");
    rready_mode = READY_HIGH;
    wait_cycles(16);

    // From the first cycle after the pin rises: a W alone, its AW later, and a read
    late_write = make_write(ADDRESS_ENABLE_HI, 32'h0000_1f17, 4'hf, 8, 0);
    late_read = make_read(ADDRESS_ENABLE_LO);
    write_queue.push_back(late_write);
    read_queue.push_back(late_read);
    read_queue.push_back(make_read(ADDRESS_ENABLE_HI));
    axi_release_request = 1'b1;
    wait_done(late_write);
    wait_done(late_read);
    if (late_read.ar_cycle != axi_open_cycle + 1) begin
      fail($sformatf("read offered since the pin rose taken at axi edge %0d, the port opened at %0d",
                     late_read.ar_cycle, axi_open_cycle));
    end
    if (late_write.w_cycle != axi_open_cycle + 1) begin
      fail($sformatf("W offered since the pin rose taken at axi edge %0d, the port opened at %0d",
                     late_write.w_cycle, axi_open_cycle));
    end
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1717);
    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);

    // The clk domain kept its counters, and the reset enabled codes 0x02 and 0x21 again
    wait_quiet();
    check_counters();
    wait_cycles(12);
    issue(new_load('h02, 32'hffff_ffff, SWIZZLE_RGBA));
    issue(new_load('h21, 32'hffff_ffff, SWIZZLE_RGBA));
    wait_quiet();
    if (error_count[ERROR_FORMAT_DISABLED] != 0) fail("stimulus: format enables not restored in the model");
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
  endtask

  // A write and a read meeting on one register, the read handshaken `delay`
  // axi_clk edges after AW and W are both held (-1: together with the later one)
  task automatic meet(logic [11:0] address, int aw_delay, int w_delay, int delay);
    AxiOp write;
    AxiOp read;
    int effect;
    write = make_write(address, $urandom, 4'hf, aw_delay, w_delay);
    read = make_read(address);
    if (delay < 0) begin
      write.start_after = axi_cycle + 2;
      read.start_after = axi_cycle + 2;
      read.ar_delay = (aw_delay > w_delay) ? aw_delay : w_delay;
    end else begin
      read.partner = write;
      read.partner_delay = delay;
    end
    write_queue.push_back(write);
    read_queue.push_back(read);
    wait_done(write);
    wait_done(read);
    effect = write.held_cycle + 1;
    if (read.ar_cycle == effect) meeting_old++;
    if (read.ar_cycle == effect + 1) meeting_new++;
    if (!read.checked) fail("meeting read not checked");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [14];
    ready_mode_e modes [3];
    Load loads [3];
    unmapped = '{12'h00c, 12'h024, 12'h028, 12'h030, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800,
                 12'hffc, 12'h810, 12'h404, 12'h114};
    modes = '{READY_HIGH, READY_TOGGLE, READY_RANDOM};

    // Reset values
    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1777);
    check_counters();

    // Unassigned enable bits and byte strobes
    axi_write(ADDRESS_ENABLE_HI, 32'hffff_ffff);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1777);
    axi_write(ADDRESS_ENABLE_HI, 32'h0);
    check_register(ADDRESS_ENABLE_HI, 32'h0);
    axi_write(ADDRESS_ENABLE_HI, 32'hffff_ffff, 4'b0010);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1700);
    axi_write(ADDRESS_ENABLE_HI, 32'hffff_ffff, 4'b1101);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1777);
    axi_write(ADDRESS_ENABLE_LO, 32'h1234_5678, 4'b0101);
    check_register(ADDRESS_ENABLE_LO, 32'hff34_ff78);
    axi_write(ADDRESS_ENABLE_LO, 32'h0000_0000, 4'b1010);
    check_register(ADDRESS_ENABLE_LO, 32'h0034_0078);

    // AW and W together and apart, in both orders, under each BREADY and RREADY mode
    foreach (modes[m]) begin
      bready_mode = modes[m];
      rready_mode = modes[(m + 1) % 3];
      axi_write(ADDRESS_ENABLE_LO, $urandom, 4'hf, 0, 0);
      axi_read(ADDRESS_ENABLE_LO, data, 1'b1);
      axi_write(ADDRESS_ENABLE_LO, $urandom, 4'hf, 0, 3);
      axi_read(ADDRESS_ENABLE_LO, data, 1'b1);
      axi_write(ADDRESS_ENABLE_HI, $urandom, 4'hf, 4, 0);
      axi_read(ADDRESS_ENABLE_HI, data, 1'b1);
      axi_write(ADDRESS_ENABLE_LO, $urandom, 4'hf, 1, 6);
      axi_write(ADDRESS_ENABLE_HI, $urandom, 4'hf, 7, 2);
      axi_read(ADDRESS_ENABLE_HI, data, 1'b1);
      axi_read(ADDRESS_ENABLE_LO, data, 1'b1);

      // Reads meeting writes: one edge early, at the effect edge, and after it
      for (int delay = -1; delay <= 2; delay++) begin
        meet(ADDRESS_ENABLE_LO, 0, 0, delay);
        meet(ADDRESS_ENABLE_HI, 2, 0, delay);
        meet(ADDRESS_ENABLE_LO, 0, 3, delay);
      end
    end
    if (meeting_old == 0 || meeting_new == 0) begin
      fail($sformatf("reads did not meet writes at and after the effect edge (%0d, %0d)", meeting_old, meeting_new));
    end
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    axi_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);

    // Unmapped words and slot status writes, which answer SLVERR
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hffff_ffff);
      axi_read(unmapped[i], data, 1'b1);
    end
    axi_write(ADDRESS_SLOT_STATUS, 32'hffff_ffff);
    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1777);
    check_counters();

    // Busy and ready bits: two loads complete and one waiting for a sector
    wr_ready_mode = READY_LOW;
    loads[0] = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA, 3);
    loads[1] = new_load('h20, 32'h00ff_00ff, SWIZZLE_RGBA, 8);
    loads[2] = new_load('h10, 32'hffff_ffff, SWIZZLE_RGBA, 12);
    loads[2].pending_errors = 1;
    foreach (loads[i]) issue(loads[i]);
    wait_cycles(80);
    check_register(ADDRESS_SLOT_STATUS, 32'h0108_1108);
    axi_read(ADDRESS_SLOT_STATUS, data, 1'b1);
    loads[2].pending_errors = 0;
    wait_cycles(80);
    check_register(ADDRESS_SLOT_STATUS, 32'h1108_1108);
    wr_ready_mode = READY_HIGH;
    wait_quiet();
    check_register(ADDRESS_SLOT_STATUS, 32'h0);

    // Counters through a clear, with ready modes varied
    bready_mode = READY_RANDOM;
    rready_mode = READY_TOGGLE;
    void'(stray_idle(13, 0));
    slot_reserved[13] = FOREVER;
    wait_quiet();
    check_counters();
    axi_write(ADDRESS_ERROR_BASE + 12'(4 * ERROR_SECTOR_IDLE), 32'h0, 4'b1000);
    check_counters();
    slot_reserved[13] = 0;
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
  endtask

  // Slot reuse and the first sector at the smallest distance, and the write rules
  task automatic test_reuse();
    Load chain [$];
    Load load;
    logic [31:0] masks [4];
    masks = '{32'h0, 32'hffff_ffff, 32'h0000_00ff, 32'h8000_0000};

    load = new_load('h08, 32'h0, SWIZZLE_RGBA, 5);
    chain.push_back(load);
    load = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA, 5);
    load.dest = 8'd254;
    chain.push_back(load);
    load = new_load('h20, 32'h0, SWIZZLE_NONE, 5);
    chain.push_back(load);
    load = new_load('h1e, 32'hffff_ffff, SWIZZLE_NONE, 5);
    chain.push_back(load);
    load = new_load('h08, 32'h0000_00ff, SWIZZLE_RGBA, 5);
    chain.push_back(load);
    load = new_load('h00, 32'hffff_ffff, 12'h000, 5);
    load.dest = 8'd255;
    chain.push_back(load);
    load = new_load('h20, 32'h8000_0000, SWIZZLE_RGBA, 5);
    chain.push_back(load);
    load = new_load('h28, 32'hffff_ffff, 12'h0d1, 5);
    load.dest = 8'd253;
    chain.push_back(load);
    load = new_load('h0b, 32'h0, SWIZZLE_NONE, 5);
    chain.push_back(load);
    load = new_load('h14, 32'h0f0f_0f0f, SWIZZLE_RGBA, 5);
    load.dest = 8'd254;
    chain.push_back(load);

    foreach (chain[i]) begin
      issue(chain[i]);
      if (i == 4) void'(stray_unexpected(chain[i], 2));
    end
    wait_quiet();
    for (int i = 1; i < chain.size(); i++) begin
      if (chain[i].taken_cycle != chain[i - 1].finish_cycle + 1) begin
        fail($sformatf("reuse distance %0d for %s", chain[i].taken_cycle - chain[i - 1].finish_cycle,
                       describe_load(chain[i])));
      end
    end
    foreach (chain[i]) begin
      if (chain[i].expected != 0 && chain[i].first_sector_cycle != chain[i].accept_cycle + 1) begin
        fail($sformatf("first sector at distance %0d for %s", chain[i].first_sector_cycle - chain[i].accept_cycle,
                       describe_load(chain[i])));
      end
    end
    if (error_count[ERROR_SECTOR_UNEXPECTED] != 1) fail("stimulus: unexpected sector not made");

    // Four slots in parallel, each reused as soon as it frees
    wr_ready_mode = READY_RANDOM;
    wr_ready_percent = 60;
    for (int i = 0; i < 48; i++) begin
      load = new_load(random_enabled_code(), masks[$urandom_range(0, 3)],
                      ($urandom_range(0, 3) == 0) ? SWIZZLE_NONE : 12'($urandom), i % 4);
      if ($urandom_range(0, 3) == 0) load.dest = 8'(252 + $urandom_range(0, 3));
      issue(load);
    end
    wait_quiet();
    check_counters();
  endtask

  // Sustained RGBA8 warps back to back across slots
  task automatic test_workload();
    int warps;
    int first;
    real figure;
    warps = 160;
    wr_ready_mode = READY_HIGH;
    finished_loads.delete();
    for (int i = 0; i < warps; i++) issue(new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA));
    wait_quiet();
    if (finished_loads.size() != warps) begin
      fail($sformatf("%0d of %0d warps finished", finished_loads.size(), warps));
    end else begin
      first = finished_loads[31].finish_cycle;
      figure = real'(finished_loads[warps - 1].finish_cycle - first) / real'(warps - 32);
      $display("FIGURE rgba8_cycles_per_warp %0.3f", figure);
    end
  endtask

  // Everything mixed: formats, masks, enables, back-pressure and errors
  task automatic test_random();
    Load load;
    int choice;
    int index;
    logic [31:0] mask;
    ready_mode_e mode;
    slot_reserved[15] = FOREVER;
    random_slot_choice = 1'b1;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        wait_quiet();
        axi_write(ADDRESS_ENABLE_LO, $urandom | $urandom);
        axi_write(ADDRESS_ENABLE_HI, $urandom | $urandom);
        wait_cycles(12);
      end
      random_sector_order = $urandom_range(0, 1) == 1;
      sector_gap_percent = $urandom_range(0, 30);
      mode = ready_mode_e'($urandom_range(0, 3));
      wr_ready_mode = (mode == READY_LOW) ? READY_RANDOM : mode;
      wr_ready_percent = $urandom_range(20, 95);
      bready_mode = ready_mode_e'($urandom_range(0, 3));
      rready_mode = ready_mode_e'($urandom_range(0, 3));
      if (bready_mode == READY_LOW) bready_mode = READY_TOGGLE;
      if (rready_mode == READY_LOW) rready_mode = READY_RANDOM;
      for (int i = 0; i < 60; i++) begin
        mask = ($urandom_range(0, 19) == 0) ? 32'h0 : random_mask();
        load = new_load($urandom_range(0, 63), mask, ($urandom_range(0, 9) == 0) ? SWIZZLE_NONE : 12'($urandom));
        issue(load);
        choice = $urandom_range(0, 24);
        if (choice == 0) void'(stray_idle(15, 0));
        if (choice == 1 && mask != 0) begin
          index = $urandom_range(0, 15);
          if (!expected_sectors(int'(load.format), mask)[index]) void'(stray_unexpected(load, index));
        end
        if (choice == 2 && mask != 0) begin
          index = $urandom_range(0, 15);
          if (expected_sectors(int'(load.format), mask)[index]) void'(stray_duplicate(load, index));
        end
        if (choice == 3 && mask != 0) void'(rogue_descriptor(load, $urandom_range(0, 63)));
        if ($urandom_range(0, 30) == 0) wait_cycles($urandom_range(10, 100));
      end
      wr_ready_mode = READY_HIGH;
      wait_quiet();
      check_counters();
    end
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    axi_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
  endtask

  // Full RGBA8 loads, mixed with unassigned-format loads and idle-slot sectors
  // so that the counters move as well as the status
  task automatic busy_traffic();
    int made;
    made = 0;
    while (traffic_running) begin
      if (desc_queue.size() < 3) begin
        issue(new_load((made % 6 == 5) ? 'h30 : 'h08, 32'hffff_ffff, SWIZZLE_RGBA));
        made++;
        if (made % 8 == 0) void'(stray_idle(15, 0));
      end
      @(negedge clk);
    end
  endtask

  // SLVERR responses of the register set
  task automatic test_register_errors();
    AxiOp first_read;
    AxiOp first_write;
    AxiOp erroring;
    AxiOp mapped;
    AxiOp read;
    Load loads [2];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    logic [3:0] strobe;
    logic [11:0] word;
    logic [11:0] words [$];
    logic [11:0] far [9];
    ready_mode_e modes [3];
    int aw_delay;
    int w_delay;
    int release_cycle;
    far = '{12'h100, 12'h120, 12'h204, 12'h214, 12'h408, 12'h420, 12'h800, 12'h814, 12'hffc};
    modes = '{READY_HIGH, READY_TOGGLE, READY_RANDOM};
    slot_reserved[15] = FOREVER;
    axi_idle_noise = 1'b1;

    // First accesses after axi_rst_n
    axi_reset_request = 1'b1;
    while (axi_phase != PHASE_RESET) @(negedge clk);
    wait_cycles(6);
    first_read = make_read(12'h00d);
    first_write = make_write(ADDRESS_SLOT_STATUS | 12'h2, 32'hffff_ffff);
    mapped = make_write(ADDRESS_ENABLE_HI | 12'h1, 32'h0000_1577);
    read_queue.push_back(first_read);
    read_queue.push_back(make_read(ADDRESS_ENABLE_HI | 12'h3));
    write_queue.push_back(first_write);
    write_queue.push_back(mapped);
    axi_release_request = 1'b1;
    wait_done(first_read);
    wait_done(mapped);
    if (first_read.ar_cycle != axi_open_cycle + 1) begin
      fail($sformatf("read offered since axi_rst_n rose taken at axi edge %0d, the port opened at %0d",
                     first_read.ar_cycle, axi_open_cycle));
    end
    if (first_write.aw_cycle != axi_open_cycle + 1 || first_write.w_cycle != axi_open_cycle + 1) begin
      fail($sformatf("write offered since axi_rst_n rose taken at axi edges %0d and %0d, the port opened at %0d",
                     first_write.aw_cycle, first_write.w_cycle, axi_open_cycle));
    end
    check_register(ADDRESS_ENABLE_HI, 32'h0000_1577);
    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);

    // Accesses through rst_n alone
    clk_reset_request = 1'b1;
    while (clk_phase != PHASE_RESET) @(negedge clk);
    axi_write(12'h0c0, 32'h0, 4'hf, 1, 0);
    axi_read(ADDRESS_SLOT_STATUS, data);
    axi_read(12'h0c6, data);
    axi_write(ADDRESS_SLOT_STATUS, 32'hffff_ffff, 4'hf, 0, 1);
    axi_read(ADDRESS_ERROR_BASE + 12'h4, data);
    wait_cycles(8);

    // We wait for an axi_clk edge, so rst_n rises at the next falling edge together with
    // the first valids, which the design then takes at the first axi_clk edge after it.
    @(posedge axi_clk);
    clk_release_request = 1'b1;
    first_read = make_read(12'h03c);
    first_write = make_write(12'h024, 32'h0);
    read_queue.push_back(first_read);
    read_queue.push_back(make_read(ADDRESS_SLOT_STATUS | 12'h1));
    write_queue.push_back(first_write);
    write_queue.push_back(make_write(ADDRESS_ERROR_BASE + 12'h8, 32'h0));
    wait_done(first_read);
    wait_done(first_write);
    release_cycle = clk_edge_due - 3;
    if (first_read.ar_clk_cycle != release_cycle + 2 || first_write.held_clk_cycle != release_cycle + 2) begin
      fail($sformatf("read and write offered as rst_n rose after clk edge %0d held at clk edges %0d and %0d",
                     release_cycle, first_read.ar_clk_cycle, first_write.held_clk_cycle));
    end
    wait_quiet();
    check_counters();

    // Word sweep under load
    // Writes to unmapped words carry zeros, so we would see every format disabled or
    // a counter cleared if one took effect. The enables keep code 0x08 enabled
    // because its loads are in flight. Each far word differs from a mapped word in
    // one of address bits 8 to 11, and the counters it aliases are nonzero by then.
    for (int w = 0; w < 64; w++) words.push_back(12'(4 * w));
    foreach (far[i]) words.push_back(far[i]);
    random_slot_choice = 1'b1;
    wr_ready_mode = READY_RANDOM;
    wr_ready_percent = 70;
    traffic_running = 1'b1;
    fork
      busy_traffic();
    join_none
    wait_cycles(40);
    foreach (words[i]) begin
      bready_mode = modes[(i / 6) % 3];
      rready_mode = modes[(i / 6 + 1) % 3];
      word = words[i];
      case (i % 3)
        0: begin aw_delay = 0; w_delay = 0; end
        1: begin aw_delay = 0; w_delay = 2; end
        default: begin aw_delay = 3; w_delay = 0; end
      endcase
      data = 32'h0;
      strobe = (i % 5 == 4) ? 4'b0000 : 4'b1111;
      if (word == ADDRESS_ENABLE_LO) data = 32'h3c5a_a5c3;
      if (word == ADDRESS_ENABLE_HI) data = 32'h0000_0a5a;
      if (word == ADDRESS_SLOT_STATUS) data = 32'hffff_ffff;
      if (is_error_counter(word)) strobe = (word == ADDRESS_ERROR_BASE + 12'h4) ? 4'b0000 : 4'b0001 << (i % 4);
      axi_write(word | 12'(i % 4), data, strobe, aw_delay, w_delay);
      axi_read(word | 12'((i + 2) % 4), value);
    end
    traffic_running = 1'b0;
    wait_quiet();
    check_register(ADDRESS_ENABLE_LO, 32'h3c5a_a5c3);
    check_register(ADDRESS_ENABLE_HI, 32'h0000_0252);
    check_counters();

    // Slot status writes with slots busy
    bready_mode = READY_TOGGLE;
    rready_mode = READY_RANDOM;
    wr_ready_mode = READY_LOW;
    loads[0] = new_load('h08, 32'hffff_ffff, SWIZZLE_RGBA, 2);
    loads[1] = new_load('h08, 32'h0000_ffff, SWIZZLE_RGBA, 9);
    loads[1].pending_errors = 1;
    foreach (loads[i]) issue(loads[i]);
    wait_cycles(80);
    axi_read(ADDRESS_SLOT_STATUS, status, 1'b1);
    if (status !== 32'h0004_0204) fail($sformatf("stimulus: slot status 0x%08h, expected 0x00040204", status));
    axi_write(ADDRESS_SLOT_STATUS, ~status);
    axi_write(ADDRESS_SLOT_STATUS | 12'h1, 32'h0, 4'b0011, 2, 0);
    axi_read(ADDRESS_SLOT_STATUS, data, 1'b1);
    if (data !== status) fail($sformatf("slot status 0x%08h after writes to it, 0x%08h before", data, status));

    // Mapped accesses right after erroring ones
    erroring = make_write(12'h00c, 32'h0, 4'hf, 0, 1);
    mapped = make_write(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    write_queue.push_back(erroring);
    write_queue.push_back(mapped);
    read_queue.push_back(make_read(12'h0ff));
    read = make_read(ADDRESS_ERROR_BASE + 12'h10);
    read_queue.push_back(read);
    wait_done(mapped);
    wait_done(read);
    check_register(ADDRESS_ENABLE_LO, 32'hffff_ffff);
    loads[1].pending_errors = 0;
    wr_ready_mode = READY_HIGH;
    wait_quiet();
    check_counters();

    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    axi_write(ADDRESS_ENABLE_HI, 32'h0000_1777);
    axi_idle_noise = 1'b0;
    $display("responses: reads %0d OKAY and %0d SLVERR, writes %0d OKAY and %0d SLVERR", responses_seen[0][0],
             responses_seen[0][2], responses_seen[1][0], responses_seen[1][2]);
    if (responses_seen[0][2] < 60 || responses_seen[1][2] < 60 || error_total[ERROR_SECTOR_IDLE] == 0 ||
        error_total[ERROR_FORMAT_DISABLED] == 0) begin
      fail("stimulus: too few erroring accesses or errors");
    end
  endtask

  // An idle-slot sector at the edge of its slot's descriptor, made to wait one
  // cycle in the sector register behind a two-phase sector. It must still be
  // dropped as a sector for an idle slot when it reaches the lookup, where the
  // slot is busy by then.
  task automatic stray_race(int slot, int ahead, int index);
    Load first;
    Load second;
    Sector first_sector;
    Sector real_sectors [2];
    Sector stray;
    AxiOp read;
    logic [31:0] data;
    logic l1_ready_after;
    int expected [3];
    int writes_before;
    int race;
    string name;
    wait_quiet();
    writes_before = write_count;
    name = $sformatf("stray sector %0d of slot %0d", index, slot);

    // The race is at an odd edge, so that an AXI read can be handshaken at race + 4
    race = cycle + 12;
    race += 1 - race % 2;

    // R8 load ahead, whose sector holds the lookup for its second phase at the race
    first = new_load('h00, 32'hffff_ffff, SWIZZLE_RGBA, ahead);
    first.not_before = race - 3;
    issue(first);
    first_sector = find_sector(first, 0);

    // R16 load and the stray sector in the same slot, far apart in their data
    second = new_load('h0c, 32'hffff_ffff, SWIZZLE_RGBA, slot);
    second.not_before = race - 1;
    for (int t = 0; t < 32; t++) second.element[t] = 128'(16'h0011 + 16'h0100 * t);
    issue(second);
    for (int k = 0; k < 2; k++) real_sectors[k] = find_sector(second, k);
    stray = stray_idle(slot, race - 1);
    stray.forced = 1'b1;
    stray.index = index;
    stray.data = {16{16'hffff}};

    // ERROR_SECTOR_IDLE read at edge race + 4, which sees the counter of edge race + 3
    read = make_read(ADDRESS_ERROR_BASE + 12'(4 * ERROR_SECTOR_IDLE));
    read.start_after = (race + 3) / 2;
    read_queue.push_back(read);

    // o_l1_ready is captured before cycle moves on, so it shows what edge race + 1 samples
    wait (cycle == race);
    l1_ready_after = o_l1_ready;
    wait_done(read);
    while (!real_sectors[1].sent) @(negedge clk);

    if (first.taken_cycle != race - 2 || first_sector.sent_cycle != race - 1 || second.taken_cycle != race ||
        stray.sent_cycle != race) begin
      fail($sformatf("stimulus: handshakes at edges %0d, %0d, %0d and %0d, planned %0d, %0d, %0d and %0d",
                     first.taken_cycle, first_sector.sent_cycle, second.taken_cycle, stray.sent_cycle, race - 2,
                     race - 1, race, race));
    end
    if (l1_ready_after !== 1'b0) begin
      fail($sformatf("stimulus: l1_ready high at edge %0d, so the stray sector did not wait", race + 1));
    end
    if (error_count[ERROR_SECTOR_IDLE] != 1) fail("stimulus: the model did not count the stray sector");
    $display("%s: descriptors at edges %0d and %0d, sectors at %0d, %0d (stray), %0d and %0d, l1_ready %0d at edge %0d",
             name, first.taken_cycle, second.taken_cycle, first_sector.sent_cycle, stray.sent_cycle,
             real_sectors[0].sent_cycle, real_sectors[1].sent_cycle, l1_ready_after, race + 1);

    if (!read.checked || read.ar_clk_cycle != race + 4) begin
      fail($sformatf("stimulus: sector_idle read handshaken at edge %0d, planned %0d", read.ar_clk_cycle, race + 4));
    end
    if (read.read_data !== 32'd1) begin
      fail($sformatf("%s: sector_idle reads %0d at edge %0d, expected 1", name, read.read_data, read.ar_clk_cycle));
    end

    // Sector counters, once the last sector can have been counted
    wait_cycles(4);
    expected = '{1, 0, 0};
    for (int k = 0; k < 3; k++) begin
      axi_read(ADDRESS_ERROR_BASE + 12'(4 * (ERROR_SECTOR_IDLE + k)), data, 1'b1);
      $display("%s: %s reads %0d", name, error_name(ERROR_SECTOR_IDLE + k), data);
      if (data !== 32'(expected[k])) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", name, error_name(ERROR_SECTOR_IDLE + k), data, expected[k]));
      end
    end

    // Writes of both loads
    wait_quiet();
    check_counters();
    if (!first.finished || !second.finished || write_count - writes_before != first.writes.size() + second.writes.size()) begin
      fail($sformatf("%s: %0d writes, expected %0d of %s and %0d of %s", name, write_count - writes_before,
                     first.writes.size(), describe_load(first), second.writes.size(), describe_load(second)));
    end
  endtask

  // Counters cleared before each race
  task automatic stray_case(int slot, int ahead, int index);
    for (int kind = 0; kind < 5; kind++) axi_write(ADDRESS_ERROR_BASE + 12'(4 * kind), 32'h0);
    check_counters();
    for (int kind = 0; kind < 5; kind++) begin
      if (error_count[kind] != 0) fail($sformatf("stimulus: %s not cleared in the model", error_name(kind)));
    end

    stray_race(slot, ahead, index);
  endtask

  // Index 9 is one that an R16 load never expects
  task automatic test_stray_sector();
    stray_case(11, 3, 0);
    stray_case(11, 3, 9);

    // Every slot in turn, because each slot entry has its own check. Slots
    // that test_errors keeps out of use are released first.
    foreach (slot_reserved[s]) slot_reserved[s] = 0;
    for (int slot = 0; slot < 16; slot++) stray_case(slot, (slot + 8) % 16, 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "formats";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    start_up();
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);
    case (test_name)
      "formats": test_formats();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "errors": begin
        test_errors();
        test_stray_sector();
      end
      "reset_clk": test_reset_clk();
      "reset_axi": test_reset_axi();
      "registers": test_registers();
      "reuse": test_reuse();
      "workload": test_workload();
      "random": test_random();
      "register_errors": test_register_errors();
      "stray_sector": test_stray_sector();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
