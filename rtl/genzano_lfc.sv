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

  assign scan_out = '0;

endmodule
