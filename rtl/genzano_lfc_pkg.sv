// Genzano-LFC sizes, format table and shared types

package genzano_lfc_pkg;

  // Sizes
  localparam int LANES = 16;
  localparam int SLOTS = 16;
  localparam int MACROS = 8;
  localparam int THREADS = 32;
  localparam int SECTOR_BITS = 256;
  localparam int RAM_ADDRESS_BITS = 7;
  localparam int RAM_WORD_BITS = 64;
  localparam int ERROR_KINDS = 5;

  // Layouts
  typedef enum logic [3:0] {
    LAYOUT_R8 = 4'd0,
    LAYOUT_RG8 = 4'd1,
    LAYOUT_RGBA8 = 4'd2,
    LAYOUT_R16 = 4'd3,
    LAYOUT_RG16 = 4'd4,
    LAYOUT_RGBA16 = 4'd5,
    LAYOUT_RGB10A2 = 4'd6,
    LAYOUT_R32 = 4'd7,
    LAYOUT_RG32 = 4'd8,
    LAYOUT_RGBA32 = 4'd9,
    LAYOUT_R11G11B10 = 4'd10,
    LAYOUT_RGB9E5 = 4'd11
  } layout_t;

  // Number types
  typedef enum logic [2:0] {
    TYPE_UNORM = 3'd0,
    TYPE_SNORM = 3'd1,
    TYPE_UINT = 3'd2,
    TYPE_SINT = 3'd3,
    TYPE_FLOAT = 3'd4
  } number_type_t;

  // Conversion a lane applies to one component
  typedef enum logic [2:0] {
    OP_PASS = 3'd0,
    OP_UNORM = 3'd1,
    OP_SNORM = 3'd2,
    OP_SINT = 3'd3,
    OP_FP16 = 3'd4,
    OP_FP11 = 3'd5,
    OP_FP10 = 3'd6,
    OP_E5 = 3'd7
  } lane_op_t;

  // Field width for OP_UNORM, OP_SNORM and OP_SINT
  typedef enum logic [1:0] {
    WIDTH_2 = 2'd0,
    WIDTH_8 = 2'd1,
    WIDTH_10 = 2'd2,
    WIDTH_16 = 2'd3
  } lane_width_t;

  typedef struct packed {
    lane_op_t op;
    lane_width_t width;
  } lane_kind_t;

  // What the pipeline needs to know about a format code
  typedef struct packed {
    logic assigned;
    layout_t layout;
    number_type_t number_type;
    logic [2:0] element_bytes_log2;
    logic [2:0] components;
    logic two_phase;
  } format_info_t;

  // Descriptor as the slot table keeps it
  typedef struct packed {
    logic [5:0] warp;
    logic [7:0] dest;
    logic [5:0] format;
    logic [11:0] swizzle;
    logic [31:0] lane_mask;
    logic enabled;
  } slot_desc_t;

  // Error counter order, also the register order
  localparam int ERROR_DESC_BUSY = 0;
  localparam int ERROR_SECTOR_IDLE = 1;
  localparam int ERROR_SECTOR_UNEXPECTED = 2;
  localparam int ERROR_SECTOR_DUPLICATE = 3;
  localparam int ERROR_FORMAT_DISABLED = 4;

  // Swizzle selects
  localparam logic [2:0] SELECT_ZERO = 3'd4;
  localparam logic [2:0] SELECT_ONE = 3'd5;
  localparam logic [2:0] SELECT_NONE = 3'd7;

  localparam logic [31:0] FLOAT_ONE = 32'h3f80_0000;
  localparam logic [31:0] INTEGER_ONE = 32'h0000_0001;

  // Format codes with assigned meaning; every other code is unassigned
  localparam logic [63:0] ASSIGNED_FORMATS = 64'h0000_1777_ffff_ffff;

  function automatic format_info_t format_info(input logic [5:0] code);
    format_info_t info;
    info.assigned = 1'b1;
    info.layout = LAYOUT_R32;
    info.number_type = TYPE_UINT;
    info.element_bytes_log2 = 3'd2;
    info.components = 3'd1;
    info.two_phase = 1'b0;
    if (code < 6'h1c) begin
      case (code[1:0])
        2'd0: info.number_type = TYPE_UNORM;
        2'd1: info.number_type = TYPE_SNORM;
        2'd2: info.number_type = TYPE_UINT;
        default: info.number_type = TYPE_SINT;
      endcase
      case (code[5:2])
        4'h0: info.layout = LAYOUT_R8;
        4'h1: info.layout = LAYOUT_RG8;
        4'h2: info.layout = LAYOUT_RGBA8;
        4'h3: info.layout = LAYOUT_R16;
        4'h4: info.layout = LAYOUT_RG16;
        4'h5: info.layout = LAYOUT_RGBA16;
        default: info.layout = LAYOUT_RGB10A2;
      endcase
    end else if (code < 6'h20) begin
      info.number_type = TYPE_FLOAT;
      case (code[1:0])
        2'd0: info.layout = LAYOUT_R16;
        2'd1: info.layout = LAYOUT_RG16;
        2'd2: info.layout = LAYOUT_RGBA16;
        default: info.layout = LAYOUT_R11G11B10;
      endcase
    end else if (code < 6'h2c) begin
      info.assigned = code[1:0] != 2'd3;
      case (code[1:0])
        2'd0: info.number_type = TYPE_UINT;
        2'd1: info.number_type = TYPE_SINT;
        default: info.number_type = TYPE_FLOAT;
      endcase
      case (code[3:2])
        2'd0: info.layout = LAYOUT_R32;
        2'd1: info.layout = LAYOUT_RG32;
        default: info.layout = LAYOUT_RGBA32;
      endcase
    end else if (code == 6'h2c) begin
      info.number_type = TYPE_FLOAT;
      info.layout = LAYOUT_RGB9E5;
    end else begin
      info.assigned = 1'b0;
    end

    // Unassigned codes keep the 4-byte, one-component, one-phase default
    if (info.assigned) begin
      case (info.layout)
        LAYOUT_R8: begin
          info.element_bytes_log2 = 3'd0;
          info.components = 3'd1;
          info.two_phase = 1'b1;
        end
        LAYOUT_RG8: begin
          info.element_bytes_log2 = 3'd1;
          info.components = 3'd2;
          info.two_phase = 1'b1;
        end
        LAYOUT_RGBA8: begin
          info.element_bytes_log2 = 3'd2;
          info.components = 3'd4;
          info.two_phase = 1'b1;
        end
        LAYOUT_R16: begin
          info.element_bytes_log2 = 3'd1;
          info.components = 3'd1;
        end
        LAYOUT_RG16: begin
          info.element_bytes_log2 = 3'd2;
          info.components = 3'd2;
        end
        LAYOUT_RGBA16: begin
          info.element_bytes_log2 = 3'd3;
          info.components = 3'd4;
        end
        LAYOUT_RGB10A2: begin
          info.element_bytes_log2 = 3'd2;
          info.components = 3'd4;
          info.two_phase = 1'b1;
        end
        LAYOUT_R32: begin
          info.element_bytes_log2 = 3'd2;
          info.components = 3'd1;
        end
        LAYOUT_RG32: begin
          info.element_bytes_log2 = 3'd3;
          info.components = 3'd2;
        end
        LAYOUT_RGBA32: begin
          info.element_bytes_log2 = 3'd4;
          info.components = 3'd4;
        end
        default: begin
          info.element_bytes_log2 = 3'd2;
          info.components = 3'd3;
          info.two_phase = 1'b1;
        end
      endcase
    end
    return info;
  endfunction

  // Lane conversion for component c of a layout and number type
  function automatic lane_kind_t lane_kind(input layout_t layout, input number_type_t number_type,
                                           input logic [1:0] component);
    lane_kind_t kind;
    lane_width_t width;
    case (layout)
      LAYOUT_R8, LAYOUT_RG8, LAYOUT_RGBA8: width = WIDTH_8;
      LAYOUT_RGB10A2: begin
        if (component == 2'd3) width = WIDTH_2;
        else width = WIDTH_10;
      end
      default: width = WIDTH_16;
    endcase
    kind.op = OP_PASS;
    kind.width = width;
    case (layout)
      LAYOUT_R32, LAYOUT_RG32, LAYOUT_RGBA32: kind.op = OP_PASS;
      LAYOUT_R11G11B10: begin
        if (component == 2'd2) kind.op = OP_FP10;
        else kind.op = OP_FP11;
      end
      LAYOUT_RGB9E5: kind.op = OP_E5;
      default: begin
        case (number_type)
          TYPE_UNORM: kind.op = OP_UNORM;
          TYPE_SNORM: kind.op = OP_SNORM;
          TYPE_SINT: kind.op = OP_SINT;
          TYPE_FLOAT: kind.op = OP_FP16;
          default: kind.op = OP_PASS;
        endcase
      end
    endcase
    return kind;
  endfunction

  // Macro offset of source component c in the slot memory
  function automatic logic [2:0] component_offset(input logic [1:0] component);
    logic [2:0] offset;
    case (component)
      2'd0: offset = 3'd0;
      2'd1: offset = 3'd4;
      2'd2: offset = 3'd2;
      default: offset = 3'd6;
    endcase
    return offset;
  endfunction

endpackage
