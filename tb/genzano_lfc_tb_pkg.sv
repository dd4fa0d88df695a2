// Format table and conversion reference of the Genzano-LFC testbench

package genzano_lfc_tb_pkg;

  typedef enum int {
    LAYOUT_R8,
    LAYOUT_RG8,
    LAYOUT_RGBA8,
    LAYOUT_R16,
    LAYOUT_RG16,
    LAYOUT_RGBA16,
    LAYOUT_RGB10A2,
    LAYOUT_R32,
    LAYOUT_RG32,
    LAYOUT_RGBA32,
    LAYOUT_R11G11B10,
    LAYOUT_RGB9E5,
    LAYOUT_NONE
  } layout_e;

  typedef enum int {
    NUMBER_UNORM,
    NUMBER_SNORM,
    NUMBER_UINT,
    NUMBER_SINT,
    NUMBER_FLOAT
  } number_e;

  typedef struct {
    bit assigned;
    layout_e layout;
    number_e number;
    int element_bytes;
    int components;
    int phases;
  } format_t;

  localparam logic [31:0] ONE_FLOAT = 32'h3f80_0000;
  localparam logic [31:0] ONE_INTEGER = 32'h0000_0001;

  // Register map
  localparam logic [11:0] ADDRESS_ENABLE_LO = 12'h000;
  localparam logic [11:0] ADDRESS_ENABLE_HI = 12'h004;
  localparam logic [11:0] ADDRESS_SLOT_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR_BASE = 12'h010;
  localparam logic [31:0] ENABLE_HI_WRITABLE = 32'h0000_1777;
  localparam int COUNTER_WORDS = 5;

  // AXI4-Lite responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int ERROR_DESC_BUSY = 0;
  localparam int ERROR_SECTOR_IDLE = 1;
  localparam int ERROR_SECTOR_UNEXPECTED = 2;
  localparam int ERROR_SECTOR_DUPLICATE = 3;
  localparam int ERROR_FORMAT_DISABLED = 4;

  // Every function here carries no_inline_task, because the simulator would
  // otherwise copy it into each of its many callers in the bench.
  function automatic string error_name(int kind);
    /*verilator no_inline_task*/
    case (kind)
      ERROR_DESC_BUSY: return "desc_busy";
      ERROR_SECTOR_IDLE: return "sector_idle";
      ERROR_SECTOR_UNEXPECTED: return "sector_unexpected";
      ERROR_SECTOR_DUPLICATE: return "sector_duplicate";
      default: return "format_disabled";
    endcase
  endfunction

  // Register decode
  // Address bits 1:0 are a byte offset that selects nothing, so we clear them first.
  function automatic logic [11:0] register_word(logic [11:0] address);
    /*verilator no_inline_task*/
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit is_error_counter(logic [11:0] address);
    /*verilator no_inline_task*/
    logic [11:0] word;
    word = register_word(address);
    return word >= ADDRESS_ERROR_BASE && word < ADDRESS_ERROR_BASE + 12'(4 * COUNTER_WORDS);
  endfunction

  function automatic int error_kind(logic [11:0] address);
    /*verilator no_inline_task*/
    return int'(address[11:2]) - int'(ADDRESS_ERROR_BASE[11:2]);
  endfunction

  // Expected response
  // A write to the read-only slot status answers SLVERR as well.
  function automatic logic [1:0] register_response(bit write, logic [11:0] address);
    /*verilator no_inline_task*/
    logic [11:0] word;
    word = register_word(address);
    if (word == ADDRESS_ENABLE_LO || word == ADDRESS_ENABLE_HI || is_error_counter(word)) return RESPONSE_OKAY;
    if (word == ADDRESS_SLOT_STATUS && !write) return RESPONSE_OKAY;
    return RESPONSE_SLVERR;
  endfunction

  function automatic string response_name(logic [1:0] response);
    /*verilator no_inline_task*/
    case (response)
      RESPONSE_OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      RESPONSE_SLVERR: return "SLVERR";
      2'b11: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  // Format codes
  function automatic format_t decode_format(int code);
    /*verilator no_inline_task*/
    format_t format;
    format.assigned = 1'b1;
    format.layout = LAYOUT_NONE;
    format.number = NUMBER_UINT;
    if (code < 'h1c) begin
      case (code % 4)
        0: format.number = NUMBER_UNORM;
        1: format.number = NUMBER_SNORM;
        2: format.number = NUMBER_UINT;
        default: format.number = NUMBER_SINT;
      endcase
      case (code / 4)
        0: format.layout = LAYOUT_R8;
        1: format.layout = LAYOUT_RG8;
        2: format.layout = LAYOUT_RGBA8;
        3: format.layout = LAYOUT_R16;
        4: format.layout = LAYOUT_RG16;
        5: format.layout = LAYOUT_RGBA16;
        default: format.layout = LAYOUT_RGB10A2;
      endcase
    end else if (code < 'h20) begin
      format.number = NUMBER_FLOAT;
      case (code)
        'h1c: format.layout = LAYOUT_R16;
        'h1d: format.layout = LAYOUT_RG16;
        'h1e: format.layout = LAYOUT_RGBA16;
        default: format.layout = LAYOUT_R11G11B10;
      endcase
    end else if (code < 'h2c && code % 4 != 3) begin
      case (code % 4)
        0: format.number = NUMBER_UINT;
        1: format.number = NUMBER_SINT;
        default: format.number = NUMBER_FLOAT;
      endcase
      case ((code - 'h20) / 4)
        0: format.layout = LAYOUT_R32;
        1: format.layout = LAYOUT_RG32;
        default: format.layout = LAYOUT_RGBA32;
      endcase
    end else if (code == 'h2c) begin
      format.number = NUMBER_FLOAT;
      format.layout = LAYOUT_RGB9E5;
    end else begin
      format.assigned = 1'b0;
    end

    case (format.layout)
      LAYOUT_R8: begin format.element_bytes = 1; format.components = 1; format.phases = 2; end
      LAYOUT_RG8: begin format.element_bytes = 2; format.components = 2; format.phases = 2; end
      LAYOUT_RGBA8: begin format.element_bytes = 4; format.components = 4; format.phases = 2; end
      LAYOUT_R16: begin format.element_bytes = 2; format.components = 1; format.phases = 1; end
      LAYOUT_RG16: begin format.element_bytes = 4; format.components = 2; format.phases = 1; end
      LAYOUT_RGBA16: begin format.element_bytes = 8; format.components = 4; format.phases = 1; end
      LAYOUT_RGB10A2: begin format.element_bytes = 4; format.components = 4; format.phases = 2; end
      LAYOUT_R32: begin format.element_bytes = 4; format.components = 1; format.phases = 1; end
      LAYOUT_RG32: begin format.element_bytes = 8; format.components = 2; format.phases = 1; end
      LAYOUT_RGBA32: begin format.element_bytes = 16; format.components = 4; format.phases = 1; end
      LAYOUT_R11G11B10: begin format.element_bytes = 4; format.components = 3; format.phases = 2; end
      LAYOUT_RGB9E5: begin format.element_bytes = 4; format.components = 3; format.phases = 2; end
      default: begin format.element_bytes = 4; format.components = 1; format.phases = 1; end
    endcase
    return format;
  endfunction

  function automatic logic [31:0] one_value(int code);
    /*verilator no_inline_task*/
    format_t format;
    format = decode_format(code);
    if (format.number == NUMBER_UINT || format.number == NUMBER_SINT) return ONE_INTEGER;
    return ONE_FLOAT;
  endfunction

  // UNORM quotient x/(2^n-1). Its binary fraction is the n-bit pattern of x
  // repeated forever, so we round on the bit after 24 significant bits; the
  // bits beyond it are never all zero, so there is no tie.
  function automatic logic [31:0] unorm_value(logic [15:0] x, int n);
    /*verilator no_inline_task*/
    logic [15:0] full;
    logic [63:0] pattern;
    logic [24:0] rounded;
    int lead;
    int exponent;
    full = 16'((32'd1 << n) - 1);
    x = x & full;
    if (x == 16'd0) return 32'h0;
    if (x == full) return ONE_FLOAT;
    for (int i = 0; i < 64; i++) pattern[63 - i] = x[n - 1 - (i % n)];
    lead = 0;
    while (!pattern[63 - lead]) lead++;
    rounded = {1'b0, pattern[63 - lead -: 24]} + 25'(pattern[63 - lead - 24]);
    exponent = 126 - lead;
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent++;
    end
    return {1'b0, 8'(exponent), rounded[22:0]};
  endfunction

  function automatic logic [31:0] snorm_value(logic [15:0] x, int n);
    /*verilator no_inline_task*/
    logic [15:0] full;
    logic [15:0] magnitude;
    logic [31:0] value;
    logic negative;
    full = 16'((32'd1 << n) - 1);
    x = x & full;
    negative = x[n - 1];
    if (x == 16'd0) return 32'h0;
    if (x == 16'(32'd1 << (n - 1))) return 32'hbf80_0000;
    magnitude = negative ? ((~x + 16'd1) & full) : x;
    value = unorm_value(magnitude, n - 1);
    value[31] = negative;
    return value;
  endfunction

  function automatic logic [31:0] zero_extend(logic [31:0] field, int n);
    /*verilator no_inline_task*/
    logic [31:0] mask;
    mask = (n >= 32) ? 32'hffff_ffff : ((32'd1 << n) - 1);
    return field & mask;
  endfunction

  function automatic logic [31:0] sign_extend(logic [31:0] field, int n);
    /*verilator no_inline_task*/
    logic [31:0] mask;
    mask = (32'd1 << n) - 1;
    field = field & mask;
    if (field[n - 1]) field = field | ~mask;
    return field;
  endfunction

  // FP16, FP11 and FP10: five exponent bits with bias 15, mantissa_bits of mantissa
  function automatic logic [31:0] small_float_value(logic sign, logic [4:0] exponent, logic [31:0] mantissa,
                                                    int mantissa_bits);
    /*verilator no_inline_task*/
    logic [31:0] fraction;
    int lead;
    if (exponent == 5'd0) begin
      if (mantissa == 32'd0) return {sign, 31'h0};
      lead = mantissa_bits - 1;
      while (!mantissa[lead]) lead--;
      fraction = (mantissa << (23 - lead)) & 32'h007f_ffff;
      return {sign, 8'(lead - 14 - mantissa_bits + 127), fraction[22:0]};
    end
    if (exponent == 5'd31) begin
      if (mantissa == 32'd0) return {sign, 8'hff, 23'h0};
      fraction = (mantissa << (23 - mantissa_bits)) | 32'h0040_0000;
      return {sign, 8'hff, fraction[22:0]};
    end
    fraction = mantissa << (23 - mantissa_bits);
    return {sign, 8'(32'(exponent) - 15 + 127), fraction[22:0]};
  endfunction

  // RGB9E5 component: m * 2^(E-24), nine mantissa bits with no hidden bit
  function automatic logic [31:0] shared_exponent_value(logic [8:0] mantissa, logic [4:0] exponent);
    /*verilator no_inline_task*/
    logic [31:0] fraction;
    int lead;
    if (mantissa == 9'd0) return 32'h0;
    lead = 8;
    while (!mantissa[lead]) lead--;
    fraction = (32'(mantissa) << (23 - lead)) & 32'h007f_ffff;
    return {1'b0, 8'(lead + 32'(exponent) - 24 + 127), fraction[22:0]};
  endfunction

  function automatic logic [31:0] integer_or_normalized(number_e number, logic [31:0] field, int n);
    /*verilator no_inline_task*/
    case (number)
      NUMBER_UNORM: return unorm_value(field[15:0], n);
      NUMBER_SNORM: return snorm_value(field[15:0], n);
      NUMBER_SINT: return sign_extend(field, n);
      default: return zero_extend(field, n);
    endcase
  endfunction

  // Register values of the four source components of one element, with fill
  function automatic logic [127:0] source_values(int code, logic [127:0] element);
    /*verilator no_inline_task*/
    format_t format;
    logic [127:0] values;
    logic [31:0] value;
    logic [31:0] word;
    format = decode_format(code);
    values = '0;
    if (!format.assigned) return values;
    word = element[31:0];
    for (int c = 0; c < 4; c++) begin
      if (c >= format.components) begin
        value = (c == 3) ? one_value(code) : 32'h0;
      end else begin
        case (format.layout)
          LAYOUT_R8, LAYOUT_RG8, LAYOUT_RGBA8:
            value = integer_or_normalized(format.number, 32'(element[8 * c +: 8]), 8);
          LAYOUT_R16, LAYOUT_RG16, LAYOUT_RGBA16: begin
            if (format.number == NUMBER_FLOAT) begin
              value = small_float_value(element[16 * c + 15], element[16 * c + 10 +: 5],
                                        32'(element[16 * c +: 10]), 10);
            end else begin
              value = integer_or_normalized(format.number, 32'(element[16 * c +: 16]), 16);
            end
          end
          LAYOUT_RGB10A2: begin
            if (c == 3) value = integer_or_normalized(format.number, 32'(word[31:30]), 2);
            else value = integer_or_normalized(format.number, 32'(word[10 * c +: 10]), 10);
          end
          LAYOUT_R11G11B10: begin
            case (c)
              0: value = small_float_value(1'b0, word[10:6], 32'(word[5:0]), 6);
              1: value = small_float_value(1'b0, word[21:17], 32'(word[16:11]), 6);
              default: value = small_float_value(1'b0, word[31:27], 32'(word[26:22]), 5);
            endcase
          end
          LAYOUT_RGB9E5: value = shared_exponent_value(word[9 * c +: 9], word[31:27]);
          default: value = element[32 * c +: 32];
        endcase
      end
      values[32 * c +: 32] = value;
    end
    return values;
  endfunction

  // Destination register value for one swizzle select (7 is never asked for)
  function automatic logic [31:0] select_value(int code, bit enabled, logic [127:0] sources, logic [2:0] select);
    /*verilator no_inline_task*/
    if (!enabled) return 32'h0;
    case (select)
      3'd0, 3'd1, 3'd2, 3'd3: return sources[32 * select +: 32];
      3'd5: return one_value(code);
      default: return 32'h0;
    endcase
  endfunction

  // Sectors holding at least one active thread
  function automatic logic [15:0] expected_sectors(int code, logic [31:0] lane_mask);
    /*verilator no_inline_task*/
    logic [15:0] sectors;
    int bytes;
    bytes = decode_format(code).element_bytes;
    sectors = '0;
    for (int thread = 0; thread < 32; thread++) begin
      if (lane_mask[thread]) sectors[(thread * bytes) / 32] = 1'b1;
    end
    return sectors;
  endfunction

endpackage
