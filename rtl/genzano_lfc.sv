// Genzano-LFC top level

module genzano_lfc
  import genzano_lfc_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // L1 sectors
  input  logic         l1_valid,
  output logic         l1_ready,
  input  logic [3:0]   l1_slot,
  input  logic [3:0]   l1_sector,
  input  logic [255:0] l1_data,

  // Load descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [3:0]   desc_slot,
  input  logic [5:0]   desc_warp,
  input  logic [7:0]   desc_dest,
  input  logic [5:0]   desc_format,
  input  logic [11:0]  desc_swizzle,
  input  logic [31:0]  desc_lane_mask,

  // Register writes
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [511:0] wr_data,
  output logic [15:0]  wr_lane_mask,
  output logic [1:0]   wr_bank,
  output logic [12:0]  wr_index,

  // AXI4-Lite register set
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Scan, stitched in the flow
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;
  logic axi_rst;

  logic [63:0] format_enable;

  logic        drain_offer_valid;
  logic [3:0]  drain_offer_slot;
  slot_desc_t  drain_offer_desc;
  logic        drain_take;
  logic        drain_done_valid;
  logic [3:0]  drain_done_slot;

  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_ready;
  logic [ERROR_KINDS-1:0] error_event;

  logic [MACROS-1:0]                       ram_write_enable;
  logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_write_address;
  logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_write_data;
  logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_write_mask;
  logic [MACROS-1:0]                       ram_read_enable;
  logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_read_address;
  logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_read_data;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Resets
  genzano_lfc_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .reset(rst)
  );

  genzano_lfc_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n_pin(axi_rst_n),
    .reset(axi_rst)
  );

  // Sector input, slot table, conversion and merge
  genzano_lfc_write_path u_write_path (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .format_enable(format_enable),
    .drain_offer_valid(drain_offer_valid),
    .drain_offer_slot(drain_offer_slot),
    .drain_offer_desc(drain_offer_desc),
    .drain_take(drain_take),
    .drain_done_valid(drain_done_valid),
    .drain_done_slot(drain_done_slot),
    .slot_busy(slot_busy),
    .slot_ready(slot_ready),
    .error_event(error_event),
    .ram_write_enable(ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data(ram_write_data),
    .ram_write_mask(ram_write_mask)
  );

  // Slot memory
  genzano_lfc_slot_ram u_slot_ram (
    .clk(clk),
    .ram_write_enable(ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data(ram_write_data),
    .ram_write_mask(ram_write_mask),
    .ram_read_enable(ram_read_enable),
    .ram_read_address(ram_read_address),
    .ram_read_data(ram_read_data)
  );

  // Register writes
  genzano_lfc_drain u_drain (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .drain_offer_valid(drain_offer_valid),
    .drain_offer_slot(drain_offer_slot),
    .drain_offer_desc(drain_offer_desc),
    .drain_take(drain_take),
    .drain_done_valid(drain_done_valid),
    .drain_done_slot(drain_done_slot),
    .ram_read_enable(ram_read_enable),
    .ram_read_address(ram_read_address),
    .ram_read_data(ram_read_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_lane_mask(wr_lane_mask),
    .wr_bank(wr_bank),
    .wr_index(wr_index)
  );

  // Register set
  genzano_lfc_regs u_regs (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .format_enable(format_enable),
    .slot_busy(slot_busy),
    .slot_ready(slot_ready),
    .error_event(error_event)
  );

endmodule
