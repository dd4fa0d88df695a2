// Sector accept register at the west edge, l1_ready, and the sector register of the lookup stage.
// A sector is registered in the accept register on its handshake and moves into the lookup stage at the
// next edge, unless the lookup is holding a two-phase sector for its second phase. We keep a two-phase bit
// for each slot beside the accept register, so that l1_ready is registered low for exactly the cycle in
// which the sector behind a first phase would otherwise have to wait a second time. A sector that waits
// while its slot's entry is written is marked stale, and the lookup then drops it as a sector for an idle
// slot, because the slot was idle at its handshake.

module genzano_lfc_sector_input
  import genzano_lfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // L1 sectors
  input  logic         l1_valid,
  output logic         l1_ready,
  input  logic [3:0]   l1_slot,
  input  logic [3:0]   l1_sector,
  input  logic [255:0] l1_data,

  // Two-phase bit, written with the slot's descriptor
  input  logic         table_write,
  input  logic [3:0]   table_write_slot,
  input  logic         table_write_two_phase,

  // Towards the lookup
  input  logic         lookup_hold,
  output logic         accept_valid,
  output logic [3:0]   accept_slot,
  output logic [3:0]   accept_sector,
  output logic         accept_two_phase,
  output logic         accept_stale,
  output logic         accept_move,
  output logic [255:0] lookup_data
);

  logic accept_clk;
  logic lookup_clk;
  logic two_phase_clk;

  logic [SECTOR_BITS-1:0] accept_data;
  logic [SLOTS-1:0]       two_phase;

  // Accept register
  genzano_lfc_clock_gate u_accept_gate (
    .clk(clk),
    .enable(l1_valid & l1_ready),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_slot <= l1_slot;
    accept_sector <= l1_sector;
    accept_data <= l1_data;
  end

  // A low l1_ready means the held sector cannot move at this edge, except when the lookup dropped the
  // sector ahead of it, so the accept register empties then.
  always_ff @(posedge clk) begin
    if (rst) accept_valid <= 1'b0;
    else if (l1_ready) accept_valid <= l1_valid;
    else accept_valid <= accept_valid & ~accept_move;
  end

  // Stale sector
  // A table write at an edge after the handshake can only be the first write of a new load, since an
  // entry is written only while it is idle.
  always_ff @(posedge clk) begin
    if (rst) accept_stale <= 1'b0;
    else if (l1_valid & l1_ready) accept_stale <= 1'b0;
    else if (accept_valid & ~accept_move & table_write & (table_write_slot == accept_slot)) accept_stale <= 1'b1;
  end

  assign accept_two_phase = two_phase[accept_slot];
  assign accept_move = accept_valid & ~lookup_hold;

  // Ready for the next cycle
  // A sector entering the lookup as a first phase blocks the lookup for one more edge, so the accept
  // register is not free one edge after the next. We cannot see l1_valid in time, so we assume a sector
  // will arrive.
  always_ff @(posedge clk) begin
    if (rst) l1_ready <= 1'b0;
    else l1_ready <= ~(accept_move & accept_two_phase);
  end

  // Two-phase bits
  // They are reset because they steer l1_ready even for a slot that never had a descriptor.
  genzano_lfc_clock_gate u_two_phase_gate (
    .clk(clk),
    .enable(table_write),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(two_phase_clk)
  );

  always_ff @(posedge two_phase_clk) begin
    if (rst) two_phase <= '0;
    else two_phase[table_write_slot] <= table_write_two_phase;
  end

  // Lookup stage sector register
  genzano_lfc_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(accept_move),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_data <= accept_data;
  end

endmodule
