// AXI4-Lite register set on axi_clk: format enables, slot status and the error counters.
// An access to an offset that names no register, or a write to the read-only status, answers SLVERR.
// Write address and write data are each held until both have arrived, and the write is done at the next
// edge together with BVALID. A read takes a copy of every readable value at its AR handshake edge and
// returns the addressed one a cycle later, so the address input goes straight into a flop. The counters
// and the status live in the clk domain and are read over plain timed paths, because the two clocks keep
// a fixed phase.

module genzano_lfc_regs
  import genzano_lfc_pkg::*;
(
  input  logic                   axi_clk,
  input  logic                   axi_rst,
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // AXI4-Lite slave
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic [2:0]             axi_awprot,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  input  logic [2:0]             axi_arprot,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Towards the clk domain
  output logic [63:0]            format_enable,
  input  logic [SLOTS-1:0]       slot_busy,
  input  logic [SLOTS-1:0]       slot_ready,
  input  logic [ERROR_KINDS-1:0] error_event
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ENABLE_LO = 10'h000;
  localparam logic [9:0] WORD_ENABLE_HI = 10'h001;
  localparam logic [9:0] WORD_SLOT_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERROR_FIRST = 10'h004;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic write_address_clk;
  logic write_data_clk;
  logic enable_clk;
  logic snapshot_clk;
  logic read_data_clk;

  logic       address_handshake;
  logic       data_handshake;
  logic       read_handshake;
  logic       address_held;
  logic       data_held;
  logic       address_held_next;
  logic       data_held_next;
  logic       write_response_next;
  logic       write_execute;
  logic       enable_write;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [63:0] enable_next;

  logic [ERROR_KINDS-1:0]       clear_request;
  logic [ERROR_KINDS-1:0][15:0] error_count;

  logic        read_pending;
  logic        read_response_next;
  logic [9:0]  read_address;
  logic [63:0] snapshot_enable;
  logic [31:0] snapshot_status;
  logic [ERROR_KINDS-1:0][15:0] snapshot_count;
  logic [31:0] read_word;
  logic        write_mapped;
  logic        read_mapped;

  // Write handshakes
  // AWREADY and WREADY stay low from their handshake until the response is taken, so one write at most is
  // outstanding.
  assign address_handshake = axi_awvalid & axi_awready;
  assign data_handshake = axi_wvalid & axi_wready;
  assign write_execute = address_held & data_held;

  assign address_held_next = ~write_execute & (address_held | address_handshake);
  assign data_held_next = ~write_execute & (data_held | data_handshake);
  assign write_response_next = write_execute | (axi_bvalid & ~axi_bready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_bvalid <= write_response_next;
      axi_awready <= ~address_held_next & ~write_response_next;
      axi_wready <= ~data_held_next & ~write_response_next;
    end
  end

  // Holding registers
  genzano_lfc_clock_gate u_write_address_gate (
    .clk(axi_clk),
    .enable(address_handshake),
    .reset(axi_rst),
    .scan_en(scan_en),
    .gated_clk(write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= axi_awaddr[11:2];
  end

  genzano_lfc_clock_gate u_write_data_gate (
    .clk(axi_clk),
    .enable(data_handshake),
    .reset(axi_rst),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // Write response
  // The held address stays put while BVALID is high, so the response is decoded from it and needs no flop.
  assign write_mapped = write_address == WORD_ENABLE_LO || write_address == WORD_ENABLE_HI ||
                        (write_address >= WORD_ERROR_FIRST && write_address < WORD_ERROR_FIRST + 10'(ERROR_KINDS));
  assign axi_bresp = (axi_bvalid && !write_mapped) ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // Format enables
  // Bits of unassigned codes are masked on every write, so they stay 0.
  assign enable_write = write_execute & (write_address == WORD_ENABLE_LO || write_address == WORD_ENABLE_HI);

  always_comb begin
    enable_next = format_enable;
    for (int b = 0; b < 4; b++) begin
      if (write_strobe[b]) begin
        if (write_address == WORD_ENABLE_HI) enable_next[32 + 8*b +: 8] = write_data[8*b +: 8];
        else enable_next[8*b +: 8] = write_data[8*b +: 8];
      end
    end
    enable_next = enable_next & ASSIGNED_FORMATS;
  end

  genzano_lfc_clock_gate u_enable_gate (
    .clk(axi_clk),
    .enable(enable_write),
    .reset(axi_rst),
    .scan_en(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (axi_rst) format_enable <= ASSIGNED_FORMATS;
    else if (enable_write) format_enable <= enable_next;
  end

  // Counter clears
  always_ff @(posedge axi_clk) begin
    if (axi_rst) clear_request <= '0;
    else begin
      for (int k = 0; k < ERROR_KINDS; k++) begin
        clear_request[k] <= write_execute && write_address == WORD_ERROR_FIRST + 10'(k) && |write_strobe;
      end
    end
  end

  genzano_lfc_error_counters u_error_counters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .error_event(error_event),
    .clear_request(clear_request),
    .error_count(error_count)
  );

  // Read handshakes
  assign read_handshake = axi_arvalid & axi_arready;
  assign read_response_next = read_pending | (axi_rvalid & ~axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_pending <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      read_pending <= read_handshake;
      axi_rvalid <= read_response_next;
      axi_arready <= ~read_handshake & ~read_response_next;
    end
  end

  // Values as they stand at the AR handshake edge
  genzano_lfc_clock_gate u_snapshot_gate (
    .clk(axi_clk),
    .enable(read_handshake),
    .reset(axi_rst),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    read_address <= axi_araddr[11:2];
    snapshot_enable <= format_enable;
    snapshot_status <= {slot_ready, slot_busy};
    snapshot_count <= error_count;
  end

  // Read data
  always_comb begin
    read_word = 32'd0;
    if (read_address == WORD_ENABLE_LO) read_word = snapshot_enable[31:0];
    if (read_address == WORD_ENABLE_HI) read_word = snapshot_enable[63:32];
    if (read_address == WORD_SLOT_STATUS) read_word = snapshot_status;
    for (int k = 0; k < ERROR_KINDS; k++) begin
      if (read_address == WORD_ERROR_FIRST + 10'(k)) read_word = {16'd0, snapshot_count[k]};
    end
  end

  genzano_lfc_clock_gate u_read_data_gate (
    .clk(axi_clk),
    .enable(read_pending),
    .reset(axi_rst),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axi_rdata <= read_word;
  end

  // Read response
  // As for writes, the read address is held while RVALID is high.
  assign read_mapped = read_address == WORD_ENABLE_LO || read_address == WORD_ENABLE_HI ||
                       read_address == WORD_SLOT_STATUS ||
                       (read_address >= WORD_ERROR_FIRST && read_address < WORD_ERROR_FIRST + 10'(ERROR_KINDS));
  assign axi_rresp = (axi_rvalid && !read_mapped) ? RESPONSE_SLVERR : RESPONSE_OKAY;

endmodule
