// Behavioural model of the kit's fakeregfile_128x64 macro, with the pins of its LEF and Liberty

// Write-port pins of the eight slot memory macros at their latest clock edge, for the testbench
package fakeregfile_128x64_probe;
  bit enabled = 1'b0;
  int edges [8];
  logic write_enable [8];
  logic [6:0] write_address [8];
  logic [63:0] write_data [8];
  logic [63:0] write_mask [8];
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import fakeregfile_128x64_probe::*;

  logic [63:0] mem [0:127];
  int bank = -1;

  // Masked write, one bit for each data bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read; a read of the row being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Bank number
  // The instance name holds bank[N] in the RTL, in the mutated design and in
  // both netlists, so the number is read from it.
  initial begin
    string path;
    string digit;
    path = $sformatf("%m");
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "bank[") begin
        digit = path.substr(i + 5, i + 5);
        bank = digit.atoi();
      end
    end
  end

  // Write pins as this edge samples them
  always @(posedge wclk) begin
    if (enabled && bank >= 0 && bank < 8) begin
      edges[bank] = edges[bank] + 1;
      write_enable[bank] = wen_in;
      write_address[bank] = waddr_in;
      write_data[bank] = wdata_in;
      write_mask[bank] = wmask_in;
    end
  end

endmodule
