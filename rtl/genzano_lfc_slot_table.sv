// Slot table: descriptor register, 16 slot entries, sector lookup and the drain offer.
// A descriptor is registered at the pins and written into its idle entry at the next edge, with the format
// enable and the set of sectors that its active threads need. In the lookup stage each sector from the accept
// register is checked against its entry and marked as received, and its one or two phases are counted in
// flight until the merge reports them written. The entry is ready at the edge that writes its last phase,
// and the oldest ready entry by descriptor age is offered to the drain from flops.

module genzano_lfc_slot_table
  import genzano_lfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Load descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [3:0]   desc_slot,
  input  logic [5:0]   desc_warp,
  input  logic [7:0]   desc_dest,
  input  logic [5:0]   desc_format,
  input  logic [11:0]  desc_swizzle,
  input  logic [31:0]  desc_lane_mask,
  input  logic [63:0]  format_enable,

  // Two-phase bit towards the sector input
  output logic         table_write,
  output logic [3:0]   table_write_slot,
  output logic         table_write_two_phase,

  // Sector lookup
  input  logic         accept_move,
  input  logic [3:0]   accept_slot,
  input  logic [3:0]   accept_sector,
  input  logic         accept_two_phase,
  input  logic         accept_stale,
  output logic         lookup_hold,
  output logic         lookup_valid,
  output logic         lookup_phase,
  output logic         lookup_two_phase,
  output logic [3:0]   lookup_slot,
  output logic [3:0]   lookup_sector,
  output layout_t      lookup_layout,
  output logic [11:0]  lookup_layout_select,
  output number_type_t lookup_number_type,
  output logic [2:0]   lookup_element_bytes_log2,
  output logic         lookup_enabled,
  output logic [31:0]  lookup_lane_mask,

  // Phases written into slot memory
  input  logic         phase_done_valid,
  input  logic [3:0]   phase_done_slot,

  // Drain
  output logic         drain_offer_valid,
  output logic [3:0]   drain_offer_slot,
  output slot_desc_t   drain_offer_desc,
  input  logic         drain_take,
  input  logic         drain_done_valid,
  input  logic [3:0]   drain_done_slot,

  // Status
  output logic [15:0]  slot_busy,
  output logic [15:0]  slot_ready,
  output logic [4:0]   error_event
);

  localparam int DESC_BITS = $bits(slot_desc_t);

  // Entry states; bit 1 is the ready status and any nonzero state is busy
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_BUSY = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_DRAINING = 2'd3;

  // Sectors that hold at least one active thread
  function automatic logic [15:0] expected_sectors(input logic [31:0] lane_mask,
                                                   input logic [2:0] element_bytes_log2);
    logic [15:0] sectors;
    sectors = '0;
    case (element_bytes_log2)
      3'd0: sectors[0] = |lane_mask;
      3'd1: for (int k = 0; k < 2; k++) sectors[k] = |lane_mask[16*k +: 16];
      3'd2: for (int k = 0; k < 4; k++) sectors[k] = |lane_mask[8*k +: 8];
      3'd3: for (int k = 0; k < 8; k++) sectors[k] = |lane_mask[4*k +: 4];
      default: for (int k = 0; k < 16; k++) sectors[k] = |lane_mask[2*k +: 2];
    endcase
    return sectors;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor register

  logic        desc_clk;
  logic        desc_held;
  logic [3:0]  held_slot;
  logic [5:0]  held_warp;
  logic [7:0]  held_dest;
  logic [5:0]  held_format;
  logic [11:0] held_swizzle;
  logic [31:0] held_lane_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
      desc_held <= 1'b0;
    end else begin
      desc_ready <= 1'b1;
      desc_held <= desc_valid & desc_ready;
    end
  end

  genzano_lfc_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_valid & desc_ready),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    held_slot <= desc_slot;
    held_warp <= desc_warp;
    held_dest <= desc_dest;
    held_format <= desc_format;
    held_swizzle <= desc_swizzle;
    held_lane_mask <= desc_lane_mask;
  end

  // ---------------------------------------------------------------------------
  // Table write

  logic [SLOTS-1:0]      entry_idle;
  logic [SLOTS-1:0]      write_select;
  logic                  write_slot_busy;
  format_info_t          write_info;
  slot_desc_t            write_desc;
  logic [15:0]           write_expected;

  always_comb begin
    write_select = '0;
    write_select[held_slot] = 1'b1;
  end

  assign write_slot_busy = |(write_select & ~entry_idle);
  assign table_write = desc_held & ~write_slot_busy;
  assign table_write_slot = held_slot;

  assign write_info = format_info(held_format);
  assign table_write_two_phase = write_info.two_phase;
  assign write_expected = expected_sectors(held_lane_mask, write_info.element_bytes_log2);

  // The enable is sampled here, at the edge that writes the entry
  always_comb begin
    write_desc.warp = held_warp;
    write_desc.dest = held_dest;
    write_desc.format = held_format;
    write_desc.swizzle = held_swizzle;
    write_desc.lane_mask = held_lane_mask;
    write_desc.enabled = format_enable[held_format] & write_info.assigned;
  end

  // ---------------------------------------------------------------------------
  // Per-entry events

  logic [SLOTS-1:0] accept_select;
  logic [15:0]      sector_select;
  logic [SLOTS-1:0] phase_done_select;
  logic [SLOTS-1:0] lookup_select;
  logic [SLOTS-1:0] offer_select;
  logic [SLOTS-1:0] drain_done_select;

  always_comb begin
    accept_select = '0;
    accept_select[accept_slot] = 1'b1;
    sector_select = '0;
    sector_select[accept_sector] = 1'b1;
    phase_done_select = '0;
    phase_done_select[phase_done_slot] = phase_done_valid;
    lookup_select = '0;
    lookup_select[lookup_slot] = 1'b1;
    drain_done_select = '0;
    drain_done_select[drain_done_slot] = drain_done_valid;
  end

  // ---------------------------------------------------------------------------
  // Entries

  logic [SLOTS-1:0][DESC_BITS-1:0] entry_desc;
  logic [SLOTS-1:0]                entry_ready;
  logic [SLOTS-1:0]                entry_expected_hit;
  logic [SLOTS-1:0]                entry_received_hit;
  logic [SLOTS-1:0]                entry_pass;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : entry
    logic        desc_bank_clk;
    logic        status_clk;
    slot_desc_t  desc;
    logic [15:0] expected;
    logic [15:0] received;
    logic [2:0]  in_flight;
    logic [1:0]  state;

    logic        write_hit;
    logic        take_hit;
    logic        all_received;
    logic        becomes_ready;
    logic        counting;
    logic [2:0]  added;
    logic [2:0]  removed;
    logic        status_load;

    assign write_hit = table_write & write_select[slot];
    assign take_hit = drain_take & offer_select[slot];

    // Lookup checks
    assign entry_expected_hit[slot] = |(expected & sector_select);
    assign entry_received_hit[slot] = |(received & sector_select);
    assign entry_pass[slot] = accept_move & ~accept_stale & accept_select[slot] & (state != STATE_IDLE)
                              & entry_expected_hit[slot] & ~entry_received_hit[slot];

    // Phase count
    // A passed sector's phases are added one edge after its bitmap bit, from the lookup register, to keep
    // the adder out of the lookup checks. Readiness waits for that edge.
    assign counting = lookup_valid & ~lookup_phase & lookup_select[slot];
    assign added = counting ? (lookup_two_phase ? 3'd2 : 3'd1) : 3'd0;
    assign removed = {2'd0, phase_done_select[slot]};

    // No sector can pass once all are received, so only a written phase can finish the load.
    assign all_received = (received == expected);
    assign becomes_ready = (state == STATE_BUSY) & all_received & ~counting & (in_flight == removed);

    assign status_load = write_hit | entry_pass[slot] | counting | phase_done_select[slot] | take_hit
                         | drain_done_select[slot];

    genzano_lfc_clock_gate u_desc_gate (
      .clk(clk),
      .enable(write_hit),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(desc_bank_clk)
    );

    genzano_lfc_clock_gate u_status_gate (
      .clk(clk),
      .enable(status_load),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(status_clk)
    );

    always_ff @(posedge desc_bank_clk) begin
      desc <= write_desc;
    end

    // Sector bitmaps
    always_ff @(posedge status_clk) begin
      if (write_hit) begin
        expected <= write_expected;
        received <= '0;
      end else if (entry_pass[slot]) begin
        received <= received | sector_select;
      end
    end

    // State and phases in flight
    // A load without active threads expects no sector and is ready as soon as it is written.
    always_ff @(posedge status_clk) begin
      if (rst) begin
        state <= STATE_IDLE;
        in_flight <= '0;
      end else if (write_hit) begin
        state <= (write_expected == '0) ? STATE_READY : STATE_BUSY;
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + added - removed;
        if (take_hit) state <= STATE_DRAINING;
        else if (drain_done_select[slot]) state <= STATE_IDLE;
        else if (becomes_ready) state <= STATE_READY;
      end
    end

    assign entry_desc[slot] = desc;
    assign entry_idle[slot] = (state == STATE_IDLE);
    assign entry_ready[slot] = (state == STATE_READY);
    assign slot_busy[slot] = (state != STATE_IDLE);
    assign slot_ready[slot] = state[1];

    // Checks
    always @(posedge clk) begin
      if (!rst) begin
        assert (!phase_done_select[slot] || in_flight != 3'd0 || added != 3'd0)
          else $error("slot %0d: phase written with none in flight", slot);
        assert ({1'b0, in_flight} + {1'b0, added} <= 4'd7 + {3'd0, removed[0]})
          else $error("slot %0d: phase count overflow", slot);
        assert (!take_hit || state == STATE_READY)
          else $error("slot %0d: taken while not ready", slot);
        assert (!drain_done_select[slot] || state == STATE_DRAINING)
          else $error("slot %0d: drain done while not draining", slot);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup

  logic                 sector_idle;
  logic                 sector_expected;
  logic                 sector_received;
  logic                 sector_pass;
  logic [DESC_BITS-1:0] selected_desc;
  slot_desc_t           lookup_desc;
  format_info_t         lookup_info;
  logic                 lookup_clk;

  // A stale sector is judged as its slot stood at its handshake
  assign sector_idle = accept_stale | |(accept_select & entry_idle);
  assign sector_expected = |(accept_select & entry_expected_hit);
  assign sector_received = |(accept_select & entry_received_hit);
  assign sector_pass = |entry_pass;

  always_comb begin
    selected_desc = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected_desc = selected_desc | (entry_desc[slot] & {DESC_BITS{accept_select[slot]}});
    end
  end

  assign lookup_desc = selected_desc;

  assign lookup_info = format_info(lookup_desc.format);

  // One-hot layout for the shuffle; an unassigned format selects no layout and fills no lane
  logic [11:0] layout_select;

  always_comb begin
    layout_select = '0;
    if (lookup_info.assigned) layout_select[lookup_info.layout] = 1'b1;
  end

  // The lookup keeps a two-phase sector for a second edge
  assign lookup_hold = lookup_valid & lookup_two_phase & ~lookup_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_phase <= 1'b0;
    end else if (lookup_hold) begin
      lookup_phase <= 1'b1;
    end else begin
      lookup_valid <= sector_pass;
      lookup_phase <= 1'b0;
    end
  end

  // Fields load on every move, dropped sectors included, because lookup_valid qualifies them and the
  // move is known far earlier in the cycle than the checks.
  genzano_lfc_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(accept_move),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_two_phase <= accept_two_phase;
    lookup_slot <= accept_slot;
    lookup_sector <= accept_sector;
    lookup_layout <= lookup_info.layout;
    lookup_layout_select <= layout_select;
    lookup_number_type <= lookup_info.number_type;
    lookup_element_bytes_log2 <= lookup_info.element_bytes_log2;
    lookup_enabled <= lookup_desc.enabled;
    lookup_lane_mask <= lookup_desc.lane_mask;
  end

  // Error pulses
  // A sector counts under exactly one kind, idle first, then unexpected, then duplicate.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= '0;
    end else begin
      error_event[ERROR_DESC_BUSY] <= desc_held & write_slot_busy;
      error_event[ERROR_SECTOR_IDLE] <= accept_move & sector_idle;
      error_event[ERROR_SECTOR_UNEXPECTED] <= accept_move & ~sector_idle & ~sector_expected;
      error_event[ERROR_SECTOR_DUPLICATE] <= accept_move & ~sector_idle & sector_expected & sector_received;
      error_event[ERROR_FORMAT_DISABLED] <= table_write & ~write_desc.enabled;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor age

  logic                        age_clk;
  logic [SLOTS-1:0][SLOTS-1:0] earlier;

  genzano_lfc_clock_gate u_age_gate (
    .clk(clk),
    .enable(table_write),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(age_clk)
  );

  // One bit for each pair of entries; earlier[b][a] is set when entry a was written before entry b.
  // The newly written entry becomes younger than every other one.
  for (genvar first = 0; first < SLOTS; first++) begin : age_row
    for (genvar second = first + 1; second < SLOTS; second++) begin : age_column
      logic first_older;

      always_ff @(posedge age_clk) begin
        if (write_select[first]) first_older <= 1'b0;
        else if (write_select[second]) first_older <= 1'b1;
      end

      assign earlier[second][first] = first_older;
      assign earlier[first][second] = ~first_older;
    end

    assign earlier[first][first] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Drain offer

  logic [SLOTS-1:0]     candidate;
  logic [SLOTS-1:0]     oldest;
  logic [3:0]           next_offer_slot;
  logic [DESC_BITS-1:0] next_offer_desc;
  logic                 offer_clk;

  // The slot taken at this edge is no longer offered. A one-hot copy of the offered slot keeps this mask
  // off the critical path.
  assign candidate = entry_ready & ~({SLOTS{drain_take}} & offer_select);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest[slot] = candidate[slot] & ~|(candidate & earlier[slot]);
    end
  end

  always_comb begin
    next_offer_slot = '0;
    next_offer_desc = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_offer_slot = next_offer_slot | (oldest[slot] ? 4'(slot) : 4'd0);
      next_offer_desc = next_offer_desc | (entry_desc[slot] & {DESC_BITS{oldest[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_offer_valid <= 1'b0;
      drain_offer_slot <= '0;
      offer_select <= '0;
    end else begin
      drain_offer_valid <= |candidate;
      drain_offer_slot <= next_offer_slot;
      offer_select <= oldest;
    end
  end

  genzano_lfc_clock_gate u_offer_gate (
    .clk(clk),
    .enable(|candidate),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    drain_offer_desc <= next_offer_desc;
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!drain_take || drain_offer_valid)
        else $error("drain_take without an offer");
      assert ((oldest & (oldest - 1'b1)) == '0)
        else $error("more than one oldest ready slot");
    end
  end

endmodule
