// Slot memory, eight 128x64 register-file macros on the main clock

module genzano_lfc_slot_ram
  import genzano_lfc_pkg::*;
(
  input  logic                                    clk,

  // Write port
  input  logic [MACROS-1:0]                       ram_write_enable,
  input  logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_write_address,
  input  logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_write_data,
  input  logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_write_mask,

  // Read port
  input  logic [MACROS-1:0]                       ram_read_enable,
  input  logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_read_address,
  output logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_read_data
);

  for (genvar macro = 0; macro < MACROS; macro++) begin : bank
    logic [RAM_WORD_BITS-1:0] read_word;

    fakeregfile_128x64 u_ram (
      .rclk(clk),
      .wclk(clk),
      .ren_in(ram_read_enable[macro]),
      .wen_in(ram_write_enable[macro]),
      .raddr_in(ram_read_address[macro]),
      .waddr_in(ram_write_address[macro]),
      .wdata_in(ram_write_data[macro]),
      .wmask_in(ram_write_mask[macro]),
      .rdata_out(read_word)
    );

    assign ram_read_data[macro] = read_word;
  end

endmodule
