// Drain from slot SRAM to the register write port.
// Taken loads wait in a queue of four, each with its list of writes (destination register and half). An
// issue pointer walks these lists, oldest load first, and reads one SRAM row a cycle. The row passes the
// macro read registers, then the swizzle, fill and lane mask, and lands in the wr_* registers four edges
// after its issue. When wr_ready is low the write port holds its write, every read behind it is dropped, and
// the pointer goes back to the write after the held one, so the SRAM rows serve as the replay buffer.

module genzano_lfc_drain
  import genzano_lfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // Drain interface of the write path
  input  logic                                    drain_offer_valid,
  input  logic [3:0]                              drain_offer_slot,
  input  slot_desc_t                              drain_offer_desc,
  output logic                                    drain_take,
  output logic                                    drain_done_valid,
  output logic [3:0]                              drain_done_slot,

  // Slot SRAM read port
  output logic [MACROS-1:0]                       ram_read_enable,
  output logic [MACROS-1:0][RAM_ADDRESS_BITS-1:0] ram_read_address,
  input  logic [MACROS-1:0][RAM_WORD_BITS-1:0]    ram_read_data,

  // Register writes
  output logic                                    wr_valid,
  input  logic                                    wr_ready,
  output logic [511:0]                            wr_data,
  output logic [15:0]                             wr_lane_mask,
  output logic [1:0]                              wr_bank,
  output logic [12:0]                             wr_index
);

  localparam int QUEUE_DEPTH = 4;

  // Source of a destination register
  localparam logic [1:0] MODE_READ = 2'd0;
  localparam logic [1:0] MODE_ZERO = 2'd1;
  localparam logic [1:0] MODE_ONE = 2'd2;

  // Place in the write lists: queue position with a wrap bit, and write number 2d+h in the load. A place
  // at the start of a load that was not taken yet has no write number.
  typedef struct packed {
    logic [2:0] entry;
    logic [2:0] write;
    logic       start;
  } pointer_t;

  // What travels with each read
  typedef struct packed {
    logic [1:0]  mode;
    logic [1:0]  component;
    logic        integer_one;
    logic [15:0] lane_mask;
    logic [1:0]  bank;
    logic [12:0] index;
    logic        last;
    pointer_t    successor;
  } item_t;

  // Queue of taken loads
  logic [2:0] head;
  logic [2:0] tail;
  logic       queue_full;

  logic [3:0]  entry_slot [QUEUE_DEPTH];
  logic [5:0]  entry_warp [QUEUE_DEPTH];
  logic [7:0]  entry_dest [QUEUE_DEPTH];
  logic [31:0] entry_lane_mask [QUEUE_DEPTH];
  logic [7:0]  entry_mode [QUEUE_DEPTH];
  logic [7:0]  entry_component [QUEUE_DEPTH];
  logic        entry_integer_one [QUEUE_DEPTH];
  logic [2:0]  entry_first [QUEUE_DEPTH];
  logic [7:0]  entry_rest [QUEUE_DEPTH];

  // Offered load
  format_info_t offer_info;
  logic [11:0] offer_swizzle;
  logic [31:0] offer_lane_mask;
  logic [7:0]  offer_mode;
  logic [3:0]  offer_written;
  logic [1:0]  offer_half_active;
  logic [7:0]  offer_writes;
  logic        offer_empty;
  logic [7:0]  take_writes;
  logic [2:0]  take_first;
  logic [7:0]  take_rest;
  logic [7:0]  take_mode;
  logic [31:0] take_lane_mask;

  // Issue
  logic [2:0]  pointer_entry;
  logic [2:0]  pointer_write;
  logic [7:0]  pointer_rest;
  logic        pointer_start;
  logic [2:0]  next_entry;
  logic        next_taken;
  logic        current_taken;
  logic [2:0]  rest_lowest;
  logic [7:0]  rewind_above;
  logic        issue_valid;
  logic        issue_read;
  logic        stall;
  logic [1:0]  issue_entry;
  logic [3:0]  issue_slot;
  logic [5:0]  issue_warp;
  logic [7:0]  issue_dest;
  logic [31:0] issue_lane_mask;
  logic [7:0]  issue_modes;
  logic [7:0]  issue_components;
  logic [1:0]  issue_register_offset;
  logic        issue_half;
  logic [1:0]  issue_component;
  logic [7:0]  issue_register;
  item_t       issue_item;
  logic [RAM_ADDRESS_BITS-1:0] issue_address;

  // Pipeline
  logic  address_valid;
  logic  sram_valid;
  logic  read_valid;
  item_t address_item;
  item_t sram_item;
  logic [RAM_WORD_BITS-1:0] read_data [MACROS];

  // Read stage, with the fill decoded for each thread
  logic [15:0]  sram_thread_read;
  logic [15:0]  sram_thread_one;
  logic [3:0]   sram_component_select;
  logic [3:0]   thread_select [16];
  logic [15:0]  thread_float_one;
  logic [15:0]  thread_integer_one;
  logic [15:0]  read_lane_mask;
  logic [1:0]   read_bank;
  logic [12:0]  read_index;
  logic         read_last;
  pointer_t     read_successor;

  // Output
  logic         output_load;
  logic         output_last;
  pointer_t     output_successor;
  logic [511:0] output_data;

  // Decode of the offered descriptor
  assign offer_info = format_info(drain_offer_desc.format);
  assign offer_swizzle = drain_offer_desc.swizzle;
  assign offer_lane_mask = drain_offer_desc.lane_mask;

  always_comb begin
    logic [2:0] select;
    logic [1:0] mode;
    for (int d = 0; d < 4; d++) begin
      select = offer_swizzle[3*d +: 3];
      if (!drain_offer_desc.enabled) mode = MODE_ZERO;
      else if (!select[2]) begin
        if ({1'b0, select[1:0]} < offer_info.components) mode = MODE_READ;
        else if (select[1:0] == 2'd3) mode = MODE_ONE;
        else mode = MODE_ZERO;
      end
      else if (select == SELECT_ONE) mode = MODE_ONE;
      else mode = MODE_ZERO;
      offer_written[d] = select != SELECT_NONE;
      offer_mode[2*d +: 2] = mode;
    end
  end

  assign offer_half_active[0] = |offer_lane_mask[15:0];
  assign offer_half_active[1] = |offer_lane_mask[31:16];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      offer_writes[2*d] = offer_written[d] & offer_half_active[0];
      offer_writes[2*d+1] = offer_written[d] & offer_half_active[1];
    end
  end

  assign offer_empty = ~|offer_writes;

  // A load with no write makes one write of zeros to desc_dest, half 0, with an empty lane mask.
  always_comb begin
    take_mode = offer_mode;
    take_lane_mask = offer_lane_mask;
    take_writes = offer_writes;
    if (offer_empty) begin
      take_mode[1:0] = MODE_ZERO;
      take_lane_mask = '0;
      take_writes = 8'd1;
    end
  end

  always_comb begin
    take_first = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (take_writes[w]) take_first = 3'(w);
    end
  end

  assign take_rest = take_writes & (take_writes - 8'd1);

  // Take
  assign queue_full = tail == (head ^ 3'b100);
  assign drain_take = drain_offer_valid & ~queue_full & ~rst;

  // Queue entries
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  slot;
    logic [5:0]  warp;
    logic [7:0]  dest;
    logic [31:0] lane_mask;
    logic [7:0]  mode;
    logic [7:0]  component;
    logic        integer_one;
    logic [2:0]  first;
    logic [7:0]  rest;

    genzano_lfc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(drain_take && tail[1:0] == 2'(k)),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= drain_offer_slot;
      warp <= drain_offer_desc.warp;
      dest <= drain_offer_desc.dest;
      lane_mask <= take_lane_mask;
      mode <= take_mode;
      component <= {offer_swizzle[10:9], offer_swizzle[7:6], offer_swizzle[4:3], offer_swizzle[1:0]};
      integer_one <= offer_info.number_type == TYPE_UINT || offer_info.number_type == TYPE_SINT;
      first <= take_first;
      rest <= take_rest;
    end

    assign entry_slot[k] = slot;
    assign entry_warp[k] = warp;
    assign entry_dest[k] = dest;
    assign entry_lane_mask[k] = lane_mask;
    assign entry_mode[k] = mode;
    assign entry_component[k] = component;
    assign entry_integer_one[k] = integer_one;
    assign entry_first[k] = first;
    assign entry_rest[k] = rest;
  end

  // Queue control
  assign drain_done_valid = wr_valid & wr_ready & output_last & ~rst;
  assign drain_done_slot = entry_slot[head[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      if (drain_take) tail <= tail + 3'd1;
      if (drain_done_valid) head <= head + 3'd1;
    end
  end

  // Issue
  // The pointer keeps the writes still to come in the current load, so the next one is the lowest set bit
  // and no search over the load's list sits in the loop.
  assign issue_valid = ~pointer_start;
  assign issue_entry = pointer_entry[1:0];

  assign issue_slot = entry_slot[issue_entry];
  assign issue_warp = entry_warp[issue_entry];
  assign issue_dest = entry_dest[issue_entry];
  assign issue_lane_mask = entry_lane_mask[issue_entry];
  assign issue_modes = entry_mode[issue_entry];
  assign issue_components = entry_component[issue_entry];

  assign issue_register_offset = pointer_write[2:1];
  assign issue_half = pointer_write[0];
  assign issue_component = issue_components[2*issue_register_offset +: 2];
  assign issue_register = issue_dest + {6'd0, issue_register_offset};
  assign issue_address = {issue_slot, issue_component, issue_half};

  always_comb begin
    rest_lowest = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (pointer_rest[w]) rest_lowest = 3'(w);
    end
  end

  assign next_entry = pointer_entry + 3'd1;
  assign next_taken = next_entry != tail;
  assign current_taken = pointer_entry != tail;

  always_comb begin
    issue_item.mode = issue_modes[2*issue_register_offset +: 2];
    issue_item.component = issue_component;
    issue_item.integer_one = entry_integer_one[issue_entry];
    issue_item.lane_mask = issue_half ? issue_lane_mask[31:16] : issue_lane_mask[15:0];
    issue_item.bank = issue_register[1:0];
    issue_item.index = {issue_warp, issue_register[7:2], issue_half};
    issue_item.last = ~|pointer_rest;
    if (|pointer_rest) begin
      issue_item.successor.entry = pointer_entry;
      issue_item.successor.write = rest_lowest;
      issue_item.successor.start = 1'b0;
    end else begin
      issue_item.successor.entry = next_entry;
      issue_item.successor.write = 3'd0;
      issue_item.successor.start = 1'b1;
    end
  end

  assign issue_read = issue_valid & (issue_item.mode == MODE_READ);

  // Writes left in a load after the one a rewind resumes at
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      rewind_above[w] = 3'(w) > output_successor.write;
    end
  end

  // A held write drops everything behind it, and the pointer restarts at the write after it. A pointer
  // at the start of a load loads the load's first write on the edge that the load is taken.
  assign stall = wr_valid & ~wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_entry <= 3'd0;
      pointer_write <= 3'd0;
      pointer_rest <= 8'd0;
      pointer_start <= 1'b1;
    end else if (stall) begin
      pointer_entry <= output_successor.entry;
      pointer_write <= output_successor.write;
      pointer_rest <= entry_rest[output_successor.entry[1:0]] & rewind_above;
      pointer_start <= output_successor.start;
    end else if (pointer_start) begin
      if (current_taken) begin
        pointer_write <= entry_first[issue_entry];
        pointer_rest <= entry_rest[issue_entry];
        pointer_start <= 1'b0;
      end else if (drain_take) begin
        pointer_write <= take_first;
        pointer_rest <= take_rest;
        pointer_start <= 1'b0;
      end
    end else if (|pointer_rest) begin
      pointer_write <= rest_lowest;
      pointer_rest <= pointer_rest & (pointer_rest - 8'd1);
    end else begin
      pointer_entry <= next_entry;
      if (next_taken) begin
        pointer_write <= entry_first[next_entry[1:0]];
        pointer_rest <= entry_rest[next_entry[1:0]];
      end else if (drain_take) begin
        pointer_write <= take_first;
        pointer_rest <= take_rest;
      end else begin
        pointer_start <= 1'b1;
      end
    end
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      sram_valid <= 1'b0;
      read_valid <= 1'b0;
      wr_valid <= 1'b0;
      ram_read_enable <= '0;
    end else begin
      address_valid <= issue_valid & ~stall;
      sram_valid <= address_valid & ~stall;
      read_valid <= sram_valid & ~stall;
      if (~stall) wr_valid <= read_valid;
      ram_read_enable <= {MACROS{issue_read}};
    end
  end

  // Read address at the macro pins
  for (genvar m = 0; m < MACROS; m++) begin : g_address
    logic                        address_clk;
    logic [RAM_ADDRESS_BITS-1:0] address;

    genzano_lfc_clock_gate u_address_gate (
      .clk(clk),
      .enable(issue_read),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= issue_address;
    end

    assign ram_read_address[m] = address;
  end

  // Item through the address and SRAM stages
  logic address_item_clk;
  logic sram_item_clk;

  genzano_lfc_clock_gate u_address_item_gate (
    .clk(clk),
    .enable(issue_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(address_item_clk)
  );

  always_ff @(posedge address_item_clk) begin
    address_item <= issue_item;
  end

  genzano_lfc_clock_gate u_sram_item_gate (
    .clk(clk),
    .enable(address_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(sram_item_clk)
  );

  always_ff @(posedge sram_item_clk) begin
    sram_item <= address_item;
  end

  // Read data registers at the macros
  for (genvar m = 0; m < MACROS; m++) begin : g_read
    logic                     read_clk;
    logic [RAM_WORD_BITS-1:0] word;

    genzano_lfc_clock_gate u_read_gate (
      .clk(clk),
      .enable(sram_valid && sram_item.mode == MODE_READ),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= ram_read_data[m];
    end

    assign read_data[m] = word;
  end

  // The fill is decoded into selects for each thread a stage early, so that the path from the read
  // registers to the write port registers is a 4:1 AND-OR and nothing fans out to all 512 bits.
  assign sram_thread_read = (sram_item.mode == MODE_READ) ? sram_item.lane_mask : 16'd0;
  assign sram_thread_one = (sram_item.mode == MODE_ONE) ? sram_item.lane_mask : 16'd0;

  always_comb begin
    sram_component_select = 4'd0;
    sram_component_select[sram_item.component] = 1'b1;
  end

  logic read_item_clk;

  genzano_lfc_clock_gate u_read_item_gate (
    .clk(clk),
    .enable(sram_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(read_item_clk)
  );

  always_ff @(posedge read_item_clk) begin
    for (int t = 0; t < 16; t++) begin
      thread_select[t] <= sram_thread_read[t] ? sram_component_select : 4'd0;
    end
    thread_float_one <= sram_item.integer_one ? 16'd0 : sram_thread_one;
    thread_integer_one <= sram_item.integer_one ? sram_thread_one : 16'd0;
    read_lane_mask <= sram_item.lane_mask;
    read_bank <= sram_item.bank;
    read_index <= sram_item.index;
    read_last <= sram_item.last;
    read_successor <= sram_item.successor;
  end

  // Unpermute, swizzle constants and fill
  // Output pair p of component c sits in macro p XOR g(c).
  always_comb begin
    logic [31:0] value;
    logic [2:0] macro;
    for (int t = 0; t < 16; t++) begin
      value = 32'd0;
      for (int c = 0; c < 4; c++) begin
        macro = 3'(t / 2) ^ component_offset(2'(c));
        if (thread_select[t][c]) value = value | read_data[macro][32*(t%2) +: 32];
      end
      if (thread_float_one[t]) value = value | FLOAT_ONE;
      if (thread_integer_one[t]) value = value | INTEGER_ONE;
      output_data[32*t +: 32] = value;
    end
  end

  // Write port registers
  // wr_ready goes straight into the load enable, so a write moves on the edge it is accepted and the next
  // one is shown in the following cycle.
  assign output_load = read_valid & (wr_ready | ~wr_valid);

  for (genvar p = 0; p < MACROS; p++) begin : g_output
    logic        output_clk;
    logic [63:0] data;
    logic [1:0]  lane_mask;

    genzano_lfc_clock_gate u_output_gate (
      .clk(clk),
      .enable(output_load),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      data <= output_data[64*p +: 64];
      lane_mask <= read_lane_mask[2*p +: 2];
    end

    assign wr_data[64*p +: 64] = data;
    assign wr_lane_mask[2*p +: 2] = lane_mask;
  end

  logic output_control_clk;

  genzano_lfc_clock_gate u_output_control_gate (
    .clk(clk),
    .enable(output_load),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(output_control_clk)
  );

  always_ff @(posedge output_control_clk) begin
    wr_bank <= read_bank;
    wr_index <= read_index;
    output_last <= read_last;
    output_successor <= read_successor;
  end

endmodule
