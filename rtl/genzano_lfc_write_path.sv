// Write side: sector input, slot table, shuffle, conversion array and merge.
// A sector is accepted at edge 0, checked against the slot table at edge 1, shuffled into lane operands at
// edge 2, converted at edges 3 to 5 and registered at the macro pins at edge 6, so that slot memory writes
// it at edge 7. A two-phase sector writes its second phase one edge later, and a sector that waited behind
// another's second phase one edge later again, which puts the worst case at edge 9.

module genzano_lfc_write_path
  import genzano_lfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // L1 sectors
  input  logic                                    l1_valid,
  output logic                                    l1_ready,
  input  logic [3:0]                              l1_slot,
  input  logic [3:0]                              l1_sector,
  input  logic [255:0]                            l1_data,

  // Load descriptors
  input  logic                                    desc_valid,
  output logic                                    desc_ready,
  input  logic [3:0]                              desc_slot,
  input  logic [5:0]                              desc_warp,
  input  logic [7:0]                              desc_dest,
  input  logic [5:0]                              desc_format,
  input  logic [11:0]                             desc_swizzle,
  input  logic [31:0]                             desc_lane_mask,

  // Format enables from the register set
  input  logic [63:0]                             format_enable,

  // Drain
  output logic                                    drain_offer_valid,
  output logic [3:0]                              drain_offer_slot,
  output slot_desc_t                              drain_offer_desc,
  input  logic                                    drain_take,
  input  logic                                    drain_done_valid,
  input  logic [3:0]                              drain_done_slot,

  // Status
  output logic [SLOTS-1:0]                        slot_busy,
  output logic [SLOTS-1:0]                        slot_ready,
  output logic [ERROR_KINDS-1:0]                  error_event,

  // Slot memory write pins
  output logic [MACROS-1:0]                       ram_write_enable,
  output logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_write_address,
  output logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_write_data,
  output logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_write_mask
);

  // Accept register and lookup
  logic         table_write;
  logic [3:0]   table_write_slot;
  logic         table_write_two_phase;
  logic         accept_valid;
  logic [3:0]   accept_slot;
  logic [3:0]   accept_sector;
  logic         accept_two_phase;
  logic         accept_stale;
  logic         accept_move;
  logic         lookup_hold;
  logic         lookup_valid;
  logic         lookup_phase;
  logic         lookup_two_phase;
  logic [3:0]   lookup_slot;
  logic [3:0]   lookup_sector;
  layout_t      lookup_layout;
  logic [11:0]  lookup_layout_select;
  number_type_t lookup_number_type;
  logic [2:0]   lookup_element_bytes_log2;
  logic         lookup_enabled;
  logic [31:0]  lookup_lane_mask;
  logic [255:0] lookup_data;

  // Lane operands
  logic                                     phase_valid;
  logic [3:0]                               phase_slot;
  logic                                     phase_half;
  logic [MACROS-1:0][1:0]                   macro_component;
  logic [LANES-1:0]                         lane_valid;
  logic [LANES-1:0][$bits(lane_kind_t)-1:0] lane_kind;
  logic [LANES-1:0][31:0]                   lane_operand;

  // Lane results
  logic                   result_phase_valid;
  logic [3:0]             result_slot;
  logic                   result_half;
  logic [MACROS-1:0][1:0] result_component;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][31:0] result;

  // Phase written
  logic       phase_done_valid;
  logic [3:0] phase_done_slot;

  genzano_lfc_sector_input u_sector_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .l1_valid(l1_valid),
    .l1_ready(l1_ready),
    .l1_slot(l1_slot),
    .l1_sector(l1_sector),
    .l1_data(l1_data),
    .table_write(table_write),
    .table_write_slot(table_write_slot),
    .table_write_two_phase(table_write_two_phase),
    .lookup_hold(lookup_hold),
    .accept_valid(accept_valid),
    .accept_slot(accept_slot),
    .accept_sector(accept_sector),
    .accept_two_phase(accept_two_phase),
    .accept_stale(accept_stale),
    .accept_move(accept_move),
    .lookup_data(lookup_data)
  );

  genzano_lfc_slot_table u_slot_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_slot(desc_slot),
    .desc_warp(desc_warp),
    .desc_dest(desc_dest),
    .desc_format(desc_format),
    .desc_swizzle(desc_swizzle),
    .desc_lane_mask(desc_lane_mask),
    .format_enable(format_enable),
    .table_write(table_write),
    .table_write_slot(table_write_slot),
    .table_write_two_phase(table_write_two_phase),
    .accept_move(accept_move),
    .accept_slot(accept_slot),
    .accept_sector(accept_sector),
    .accept_two_phase(accept_two_phase),
    .accept_stale(accept_stale),
    .lookup_hold(lookup_hold),
    .lookup_valid(lookup_valid),
    .lookup_phase(lookup_phase),
    .lookup_two_phase(lookup_two_phase),
    .lookup_slot(lookup_slot),
    .lookup_sector(lookup_sector),
    .lookup_layout(lookup_layout),
    .lookup_layout_select(lookup_layout_select),
    .lookup_number_type(lookup_number_type),
    .lookup_element_bytes_log2(lookup_element_bytes_log2),
    .lookup_enabled(lookup_enabled),
    .lookup_lane_mask(lookup_lane_mask),
    .phase_done_valid(phase_done_valid),
    .phase_done_slot(phase_done_slot),
    .drain_offer_valid(drain_offer_valid),
    .drain_offer_slot(drain_offer_slot),
    .drain_offer_desc(drain_offer_desc),
    .drain_take(drain_take),
    .drain_done_valid(drain_done_valid),
    .drain_done_slot(drain_done_slot),
    .slot_busy(slot_busy),
    .slot_ready(slot_ready),
    .error_event(error_event)
  );

  genzano_lfc_shuffle u_shuffle (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_phase(lookup_phase),
    .lookup_slot(lookup_slot),
    .lookup_sector(lookup_sector),
    .lookup_layout(lookup_layout),
    .lookup_layout_select(lookup_layout_select),
    .lookup_number_type(lookup_number_type),
    .lookup_element_bytes_log2(lookup_element_bytes_log2),
    .lookup_enabled(lookup_enabled),
    .lookup_lane_mask(lookup_lane_mask),
    .lookup_data(lookup_data),
    .phase_valid(phase_valid),
    .phase_slot(phase_slot),
    .phase_half(phase_half),
    .macro_component(macro_component),
    .lane_valid(lane_valid),
    .lane_kind(lane_kind),
    .lane_operand(lane_operand)
  );

  genzano_lfc_convert_array u_convert_array (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase_valid(phase_valid),
    .phase_slot(phase_slot),
    .phase_half(phase_half),
    .macro_component(macro_component),
    .lane_valid(lane_valid),
    .lane_kind(lane_kind),
    .lane_operand(lane_operand),
    .result_phase_valid(result_phase_valid),
    .result_slot(result_slot),
    .result_half(result_half),
    .result_component(result_component),
    .result_valid(result_valid),
    .result(result)
  );

  genzano_lfc_merge u_merge (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_phase_valid(result_phase_valid),
    .result_slot(result_slot),
    .result_half(result_half),
    .result_component(result_component),
    .result_valid(result_valid),
    .result(result),
    .ram_write_enable(ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data(ram_write_data),
    .ram_write_mask(ram_write_mask),
    .phase_done_valid(phase_done_valid),
    .phase_done_slot(phase_done_slot)
  );

  // ---------------------------------------------------------------------------
  // Sector latency check

  // The issue stage wakes dependent instructions a fixed count after the sector handshake, so every
  // accepted sector that passes the lookup must have its last phase written within this many edges.
  localparam int LATENCY_LIMIT = 10;
  localparam int TRACKED = 16;

  // Sectors leave the accept register, and their phases reach the macro pins, in handshake order. A queue
  // of handshake times and phases still to come is enough to follow them. This block only feeds assertions,
  // so synthesis drops it once assertions are ignored.
  integer cycle;
  integer accept_time;
  integer lookup_time;
  integer pending_time [TRACKED];
  integer pending_phases [TRACKED];
  integer pending_head;
  integer pending_tail;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      pending_head <= 0;
      pending_tail <= 0;
    end else begin
      cycle <= cycle + 1;

      if (l1_valid && l1_ready) accept_time <= cycle;
      if (accept_move) lookup_time <= accept_time;

      // A sector in its first lookup cycle passed every check
      if (lookup_valid && !lookup_phase) begin
        assert (pending_tail - pending_head < TRACKED)
          else $error("latency check: more than %0d sectors in flight", TRACKED);
        pending_time[pending_tail % TRACKED] <= lookup_time;
        pending_phases[pending_tail % TRACKED] <= lookup_two_phase ? 2 : 1;
        pending_tail <= pending_tail + 1;
      end

      if (phase_done_valid) begin
        assert (pending_tail != pending_head)
          else $error("latency check: phase written for no pending sector");
        if (pending_phases[pending_head % TRACKED] == 1) begin
          pending_head <= pending_head + 1;
          assert (cycle - pending_time[pending_head % TRACKED] <= LATENCY_LIMIT)
            else $error("latency check: sector accepted at cycle %0d written at cycle %0d",
                        pending_time[pending_head % TRACKED], cycle);
        end else begin
          pending_phases[pending_head % TRACKED] <= pending_phases[pending_head % TRACKED] - 1;
        end
      end

      // Catch a sector that stalls without ever being written
      if (pending_tail != pending_head) begin
        assert (cycle - pending_time[pending_head % TRACKED] <= LATENCY_LIMIT)
          else $error("latency check: sector accepted at cycle %0d still not written at cycle %0d",
                      pending_time[pending_head % TRACKED], cycle);
      end

      // Seen at the edge after the handshake, and at one more edge if the sector waits
      if (accept_valid) begin
        assert (cycle - accept_time <= 2)
          else $error("latency check: sector accepted at cycle %0d waited more than one cycle", accept_time);
      end
    end
  end

endmodule
