// Byte shuffle: one phase of a sector into the operands of the 16 conversion lanes.
// Component c of thread t goes to lane 2*(p XOR g(c)) + (t & 1), where p is the thread pair within its half,
// so lanes 2m and 2m+1 always feed macro m and the merge needs no crossbar. For a given lane, layout, sector
// and phase there is exactly one candidate component, so each operand is a small mux of fixed byte positions
// of the sector, and the field is right-aligned as the lane expects it.

module genzano_lfc_shuffle
  import genzano_lfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // Lookup stage
  input  logic                                    lookup_valid,
  input  logic                                    lookup_phase,
  input  logic [3:0]                              lookup_slot,
  input  logic [3:0]                              lookup_sector,
  input  layout_t                                 lookup_layout,
  input  logic [11:0]                             lookup_layout_select,
  input  number_type_t                            lookup_number_type,
  input  logic [2:0]                              lookup_element_bytes_log2,
  input  logic                                    lookup_enabled,
  input  logic [31:0]                             lookup_lane_mask,
  input  logic [255:0]                            lookup_data,

  // Lane operands
  output logic                                    phase_valid,
  output logic [3:0]                              phase_slot,
  output logic                                    phase_half,
  output logic [MACROS-1:0][1:0]                  macro_component,
  output logic [LANES-1:0]                        lane_valid,
  output logic [LANES-1:0][$bits(lane_kind_t)-1:0] lane_kind,
  output logic [LANES-1:0][31:0]                  lane_operand
);

  logic [3:0]  sector;
  logic        phase;
  logic        half;
  logic        sideband_clk;

  assign sector = lookup_sector;
  assign phase = lookup_phase;

  // Half of the warp
  // Every thread of a phase lies in one half. Only R8 splits a sector, so its phase picks the half.
  always_comb begin
    case (lookup_element_bytes_log2)
      3'd0: half = phase;
      3'd1: half = sector[0];
      3'd2: half = sector[1];
      3'd3: half = sector[2];
      default: half = sector[3];
    endcase
  end

  // Layout selects, one-hot from the lookup register
  logic select_r8;
  logic select_rg8;
  logic select_rgba8;
  logic select_r16;
  logic select_rg16;
  logic select_rgba16;
  logic select_rgb10a2;
  logic select_r32;
  logic select_rg32;
  logic select_rgba32;
  logic select_r11g11b10;
  logic select_rgb9e5;
  logic select_three_component;
  logic select_four_byte;
  logic select_eight_byte;

  assign select_r8 = lookup_layout_select[LAYOUT_R8];
  assign select_rg8 = lookup_layout_select[LAYOUT_RG8];
  assign select_rgba8 = lookup_layout_select[LAYOUT_RGBA8];
  assign select_r16 = lookup_layout_select[LAYOUT_R16];
  assign select_rg16 = lookup_layout_select[LAYOUT_RG16];
  assign select_rgba16 = lookup_layout_select[LAYOUT_RGBA16];
  assign select_rgb10a2 = lookup_layout_select[LAYOUT_RGB10A2];
  assign select_r32 = lookup_layout_select[LAYOUT_R32];
  assign select_rg32 = lookup_layout_select[LAYOUT_RG32];
  assign select_rgba32 = lookup_layout_select[LAYOUT_RGBA32];
  assign select_r11g11b10 = lookup_layout_select[LAYOUT_R11G11B10];
  assign select_rgb9e5 = lookup_layout_select[LAYOUT_RGB9E5];
  assign select_three_component = select_r11g11b10 | select_rgb9e5;
  assign select_four_byte = select_rgba8 | select_rgb10a2 | select_three_component;
  assign select_eight_byte = select_rgba16 | select_rg32;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_select
    localparam int MACRO = lane / 2;
    localparam int ODD = lane % 2;
    localparam logic ODD_BIT = (lane % 2) == 1;
    localparam logic [2:0] MACRO_BITS = 3'(MACRO);
    localparam int PAIR_OF_FOUR = MACRO % 4;
    localparam int PAIR_OF_TWO = MACRO % 2;
    localparam int HIGH = MACRO / 4;

    // Fixed source positions, by layout family
    logic [7:0]  r8_low;
    logic [7:0]  r8_high;
    logic [7:0]  rg8_low;
    logic [7:0]  rg8_high;
    logic [31:0] word_low;
    logic [31:0] word_high;
    logic [31:0] word;
    logic [15:0] r16_field;
    logic [31:0] r32_word;
    logic [63:0] element64;
    logic [127:0] element128;

    assign r8_low = lookup_data[8*lane +: 8];
    assign r8_high = lookup_data[8*(16 + lane) +: 8];
    assign rg8_low = lookup_data[8*(4*PAIR_OF_FOUR + 2*ODD + HIGH) +: 8];
    assign rg8_high = lookup_data[8*(16 + 4*PAIR_OF_FOUR + 2*ODD + (1 - HIGH)) +: 8];
    assign word_low = lookup_data[32*(2*PAIR_OF_TWO + ODD) +: 32];
    assign word_high = lookup_data[32*(4 + 2*PAIR_OF_TWO + ODD) +: 32];
    assign word = phase ? word_high : word_low;
    assign r16_field = lookup_data[16*lane +: 16];
    assign r32_word = lookup_data[32*(2*PAIR_OF_FOUR + ODD) +: 32];
    assign element64 = lookup_data[64*(2*PAIR_OF_TWO + ODD) +: 64];
    assign element128 = lookup_data[128*ODD +: 128];

    // Component and thread of this lane, for each layout family
    // Each family has its own component term, so that the field selects below do not wait for the layout.
    logic [1:0] four_byte_pairs;
    logic [1:0] eight_byte_pairs;
    logic [2:0] sixteen_byte_pairs;
    logic [1:0] rg8_component;
    logic [1:0] rg16_component;
    logic [1:0] four_byte_component;
    logic [1:0] eight_byte_component;
    logic [1:0] sixteen_byte_component;

    assign four_byte_pairs = MACRO_BITS[2:1] ^ {sector[0], phase};
    assign eight_byte_pairs = MACRO_BITS[2:1] ^ sector[1:0];
    assign sixteen_byte_pairs = MACRO_BITS ^ sector[2:0];
    assign rg8_component = {1'b0, MACRO_BITS[2] ^ phase};
    assign rg16_component = {1'b0, MACRO_BITS[2] ^ sector[0]};
    assign four_byte_component = {four_byte_pairs[0], four_byte_pairs[1]};
    assign eight_byte_component = {eight_byte_pairs[0], eight_byte_pairs[1]};
    assign sixteen_byte_component = {sixteen_byte_pairs[1], sixteen_byte_pairs[2]};

    logic [1:0] component;
    logic       present;

    assign component = ({2{select_rg8}} & rg8_component)
                     | ({2{select_rg16}} & rg16_component)
                     | ({2{select_four_byte}} & four_byte_component)
                     | ({2{select_eight_byte}} & eight_byte_component)
                     | ({2{select_rgba32}} & sixteen_byte_component);

    // R32, RG32, RGBA32 and the three-component layouts leave some lanes empty
    assign present = select_r8 | select_r16 | select_rg8 | select_rg16 | select_rgba8 | select_rgb10a2
                   | select_rgba16
                   | (select_r32 & (MACRO_BITS[2] == sector[0]))
                   | (select_three_component & ~&four_byte_pairs)
                   | (select_rg32 & ~eight_byte_pairs[0])
                   | (select_rgba32 & ~sixteen_byte_pairs[0]);

    // Lane mask bit of the thread, for each family. Each is a small mux on the sector and phase, so the
    // lane valid does not wait for the component.
    logic [4:0] r8_thread;
    logic [4:0] r16_thread;
    logic [4:0] r32_thread;
    logic [4:0] rg8_thread;
    logic [4:0] four_byte_thread;
    logic [4:0] eight_byte_thread;
    logic [4:0] sixteen_byte_thread;
    logic       active;

    assign r8_thread = {phase, MACRO_BITS, ODD_BIT};
    assign r16_thread = {sector[0], MACRO_BITS, ODD_BIT};
    assign r32_thread = {sector[1:0], MACRO_BITS[1:0], ODD_BIT};
    assign rg8_thread = {sector[0], phase, MACRO_BITS[1:0], ODD_BIT};
    assign four_byte_thread = {sector[1:0], phase, MACRO_BITS[0], ODD_BIT};
    assign eight_byte_thread = {sector[2:0], MACRO_BITS[0], ODD_BIT};
    assign sixteen_byte_thread = {sector[3:0], ODD_BIT};

    assign active = (select_r8 & lookup_lane_mask[r8_thread])
                  | (select_r16 & lookup_lane_mask[r16_thread])
                  | ((select_r32 | select_rg16) & lookup_lane_mask[r32_thread])
                  | (select_rg8 & lookup_lane_mask[rg8_thread])
                  | (select_four_byte & lookup_lane_mask[four_byte_thread])
                  | (select_eight_byte & lookup_lane_mask[eight_byte_thread])
                  | (select_rgba32 & lookup_lane_mask[sixteen_byte_thread]);

    // Field, right-aligned
    logic [31:0] rgba8_field;
    logic [31:0] rgb10a2_field;
    logic [31:0] r11g11b10_field;
    logic [31:0] rgb9e5_field;
    logic [31:0] rgba16_field;
    logic [31:0] rg32_field;
    logic [31:0] rgba32_field;
    logic [31:0] operand;

    assign rgba8_field = {24'd0, word[8*four_byte_component +: 8]};

    always_comb begin
      case (four_byte_component)
        2'd0: rgb10a2_field = {22'd0, word[9:0]};
        2'd1: rgb10a2_field = {22'd0, word[19:10]};
        2'd2: rgb10a2_field = {22'd0, word[29:20]};
        default: rgb10a2_field = {30'd0, word[31:30]};
      endcase
      case (four_byte_component)
        2'd0: r11g11b10_field = {21'd0, word[10:0]};
        2'd1: r11g11b10_field = {21'd0, word[21:11]};
        default: r11g11b10_field = {22'd0, word[31:22]};
      endcase
      case (four_byte_component)
        2'd0: rgb9e5_field = {word[31:27], 18'd0, word[8:0]};
        2'd1: rgb9e5_field = {word[31:27], 18'd0, word[17:9]};
        default: rgb9e5_field = {word[31:27], 18'd0, word[26:18]};
      endcase
    end

    assign rgba16_field = {16'd0, element64[16*eight_byte_component +: 16]};
    assign rg32_field = eight_byte_component[0] ? element64[63:32] : element64[31:0];
    assign rgba32_field = element128[32*sixteen_byte_component +: 32];

    assign operand = ({32{select_r8}} & {24'd0, phase ? r8_high : r8_low})
                   | ({32{select_rg8}} & {24'd0, phase ? rg8_high : rg8_low})
                   | ({32{select_rgba8}} & rgba8_field)
                   | ({32{select_rgb10a2}} & rgb10a2_field)
                   | ({32{select_r11g11b10}} & r11g11b10_field)
                   | ({32{select_rgb9e5}} & rgb9e5_field)
                   | ({32{select_r16}} & {16'd0, r16_field})
                   | ({32{select_rg16}} & {16'd0, rg16_component[0] ? r32_word[31:16] : r32_word[15:0]})
                   | ({32{select_rgba16}} & rgba16_field)
                   | ({32{select_r32}} & r32_word)
                   | ({32{select_rg32}} & rg32_field)
                   | ({32{select_rgba32}} & rgba32_field);

    // Lane valid and kind
    logic       next_valid;
    lane_kind_t kind;
    logic       operand_clk;

    assign next_valid = lookup_valid & lookup_enabled & present & active;
    assign kind = genzano_lfc_pkg::lane_kind(lookup_layout, lookup_number_type, component);

    genzano_lfc_clock_gate u_operand_gate (
      .clk(clk),
      .enable(next_valid),
      .reset(rst),
      .scan_en(scan_en),
      .gated_clk(operand_clk)
    );

    logic [31:0] operand_held;
    lane_kind_t  kind_held;
    logic        valid_held;

    always_ff @(posedge operand_clk) begin
      operand_held <= operand;
      kind_held <= kind;
    end

    always_ff @(posedge clk) begin
      if (rst) valid_held <= 1'b0;
      else valid_held <= next_valid;
    end

    assign lane_operand[lane] = operand_held;
    assign lane_kind[lane] = kind_held;
    assign lane_valid[lane] = valid_held;

    // Both lanes of a macro carry the same component, so the even lane keeps it
    if (ODD == 0) begin : component_source
      logic [1:0] component_held;

      always_ff @(posedge sideband_clk) begin
        component_held <= component;
      end

      assign macro_component[MACRO] = component_held;
    end
  end

  // Phase sideband
  always_ff @(posedge clk) begin
    if (rst) phase_valid <= 1'b0;
    else phase_valid <= lookup_valid;
  end

  genzano_lfc_clock_gate u_sideband_gate (
    .clk(clk),
    .enable(lookup_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    phase_slot <= lookup_slot;
    phase_half <= half;
  end

endmodule
