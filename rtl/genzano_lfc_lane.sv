// One conversion lane with three register stages. Decode turns the operand into a 16-bit left-aligned
// significand (a UNORM or SNORM magnitude, or a float mantissa under its hidden bit) with a base exponent,
// and counts its leading zeros. Align repeats a UNORM or SNORM field at its period, because x/(2^n-1) is
// that bit pattern forever, then shifts the leading one out and keeps 23 mantissa bits and the guard bit.
// Round adds the guard bit to the packed exponent and mantissa, so a full-scale field carries up to 1.0.

module genzano_lfc_lane
  import genzano_lfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  lane_kind_t  in_kind,
  input  logic [31:0] in_operand,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // Repeat period of the significand
  localparam logic [2:0] PERIOD_NONE = 3'd0;
  localparam logic [2:0] PERIOD_2 = 3'd1;
  localparam logic [2:0] PERIOD_7 = 3'd2;
  localparam logic [2:0] PERIOD_8 = 3'd3;
  localparam logic [2:0] PERIOD_9 = 3'd4;
  localparam logic [2:0] PERIOD_10 = 3'd5;
  localparam logic [2:0] PERIOD_15 = 3'd6;
  localparam logic [2:0] PERIOD_16 = 3'd7;

  localparam logic [7:0] HALF_EXPONENT = 8'd126;
  localparam logic [7:0] FLOAT_REBIAS = 8'd112;
  localparam logic [7:0] SHARED_REBIAS = 8'd111;

  logic decode_clk;
  logic align_clk;
  logic round_clk;

  logic decode_valid;
  logic align_valid;

  logic        decode_pass;
  logic        decode_sign;
  logic [7:0]  decode_exponent;
  logic [15:0] decode_source;
  logic [3:0]  decode_shift;
  logic [2:0]  decode_period;

  logic [31:0] align_word;
  logic        align_round;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      align_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      decode_valid <= in_valid;
      align_valid <= decode_valid;
      out_valid <= align_valid;
    end
  end

  // Bank clock gates
  genzano_lfc_clock_gate u_decode_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  genzano_lfc_clock_gate u_align_gate (
    .clk(clk),
    .enable(decode_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(align_clk)
  );

  genzano_lfc_clock_gate u_round_gate (
    .clk(clk),
    .enable(align_valid),
    .reset(rst),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  // Decode

  // Field sign and SNORM magnitude
  logic        field_negative;
  logic        field_clamp;
  logic [14:0] field_negated;
  logic [14:0] field_magnitude;

  always_comb begin
    case (in_kind.width)
      WIDTH_2: begin
        field_negative = in_operand[1];
        field_clamp = in_operand[1] & ~in_operand[0];
      end
      WIDTH_8: begin
        field_negative = in_operand[7];
        field_clamp = in_operand[7] & ~|in_operand[6:0];
      end
      WIDTH_10: begin
        field_negative = in_operand[9];
        field_clamp = in_operand[9] & ~|in_operand[8:0];
      end
      default: begin
        field_negative = in_operand[15];
        field_clamp = in_operand[15] & ~|in_operand[14:0];
      end
    endcase
  end

  assign field_negated = ~in_operand[14:0] + 15'd1;

  // The most negative code turns into an all-ones magnitude, which rounds up to 1.0 like full scale.
  always_comb begin
    if (field_clamp) field_magnitude = 15'h7fff;
    else if (field_negative) field_magnitude = field_negated[14:0];
    else field_magnitude = in_operand[14:0];
  end

  // Sign extension
  logic [31:0] extended;

  always_comb begin
    case (in_kind.width)
      WIDTH_2: extended = {{30{in_operand[1]}}, in_operand[1:0]};
      WIDTH_8: extended = {{24{in_operand[7]}}, in_operand[7:0]};
      WIDTH_10: extended = {{22{in_operand[9]}}, in_operand[9:0]};
      default: extended = {{16{in_operand[15]}}, in_operand[15:0]};
    endcase
  end

  // Small float fields
  logic [4:0] float_exponent;
  logic [9:0] float_mantissa;
  logic       float_hidden;
  logic [7:0] float_biased;

  always_comb begin
    case (in_kind.op)
      OP_FP11: begin
        float_exponent = in_operand[10:6];
        float_mantissa = {in_operand[5:0], 4'd0};
      end
      OP_FP10: begin
        float_exponent = in_operand[9:5];
        float_mantissa = {in_operand[4:0], 5'd0};
      end
      default: begin
        float_exponent = in_operand[14:10];
        float_mantissa = in_operand[9:0];
      end
    endcase
  end

  assign float_hidden = |float_exponent;

  // A denormal takes exponent 1, and Inf or NaN takes 255 so that the align stage needs no case for it.
  always_comb begin
    if (&float_exponent) float_biased = 8'hff;
    else if (float_hidden) float_biased = {3'd0, float_exponent} + FLOAT_REBIAS;
    else float_biased = FLOAT_REBIAS + 8'd1;
  end

  // Significand source per kind
  logic        next_pass;
  logic        next_sign;
  logic [7:0]  next_exponent;
  logic [15:0] next_source;
  logic [2:0]  next_period;

  always_comb begin
    next_pass = 1'b0;
    next_sign = 1'b0;
    next_exponent = HALF_EXPONENT;
    next_source = 16'd0;
    next_period = PERIOD_NONE;
    case (in_kind.op)
      OP_UNORM: begin
        case (in_kind.width)
          WIDTH_2: begin
            next_source = {in_operand[1:0], 14'd0};
            next_period = PERIOD_2;
          end
          WIDTH_8: begin
            next_source = {in_operand[7:0], 8'd0};
            next_period = PERIOD_8;
          end
          WIDTH_10: begin
            next_source = {in_operand[9:0], 6'd0};
            next_period = PERIOD_10;
          end
          default: begin
            next_source = in_operand[15:0];
            next_period = PERIOD_16;
          end
        endcase
      end
      OP_SNORM: begin
        next_sign = field_negative;
        case (in_kind.width)
          // Magnitude 1 of period 1 is written as 11 of period 2 (both are 1.0)
          WIDTH_2: begin
            next_source = {{2{field_magnitude[0]}}, 14'd0};
            next_period = PERIOD_2;
          end
          WIDTH_8: begin
            next_source = {field_magnitude[6:0], 9'd0};
            next_period = PERIOD_7;
          end
          WIDTH_10: begin
            next_source = {field_magnitude[8:0], 7'd0};
            next_period = PERIOD_9;
          end
          default: begin
            next_source = {field_magnitude[14:0], 1'b0};
            next_period = PERIOD_15;
          end
        endcase
      end
      OP_FP16: begin
        next_sign = in_operand[15];
        next_exponent = float_biased;
        next_source = {float_hidden, float_mantissa, 5'd0};
      end
      OP_FP11, OP_FP10: begin
        next_exponent = float_biased;
        next_source = {float_hidden, float_mantissa, 5'd0};
      end
      OP_E5: begin
        next_exponent = {3'd0, in_operand[31:27]} + SHARED_REBIAS;
        next_source = {in_operand[8:0], 7'd0};
      end
      default: begin
        next_pass = 1'b1;
      end
    endcase
  end

  // Leading zero count
  logic [3:0] leading_zeros;
  logic [7:1] count_byte;
  logic [3:1] count_nibble;

  assign leading_zeros[3] = ~|next_source[15:8];
  assign count_byte = leading_zeros[3] ? next_source[7:1] : next_source[15:9];
  assign leading_zeros[2] = ~|count_byte[7:4];
  assign count_nibble = leading_zeros[2] ? count_byte[3:1] : count_byte[7:5];
  assign leading_zeros[1] = ~|count_nibble[3:2];
  assign leading_zeros[0] = leading_zeros[1] ? ~count_nibble[1] : ~count_nibble[3];

  // PASS and SINT words ride in the number fields of this bank, which saves 32 flops a lane.
  logic [31:0] pass_word;
  logic [31:0] decode_word;

  assign pass_word = (in_kind.op == OP_SINT) ? extended : in_operand;
  assign decode_word = next_pass ? pass_word : {next_sign, next_exponent, next_source, leading_zeros, next_period};

  always_ff @(posedge decode_clk) begin
    decode_pass <= next_pass;
    {decode_sign, decode_exponent, decode_source, decode_shift, decode_period} <= decode_word;
  end

  // Align

  // Pattern repeated to 40 bits, first bit after the binary point on the left
  logic [39:0] stream;

  always_comb begin
    case (decode_period)
      PERIOD_2: stream = {20{decode_source[15:14]}};
      PERIOD_7: stream = {{5{decode_source[15:9]}}, decode_source[15:11]};
      PERIOD_8: stream = {5{decode_source[15:8]}};
      PERIOD_9: stream = {{4{decode_source[15:7]}}, decode_source[15:12]};
      PERIOD_10: stream = {4{decode_source[15:6]}};
      PERIOD_15: stream = {decode_source[15:1], decode_source[15:1], decode_source[15:6]};
      PERIOD_16: stream = {decode_source, decode_source, decode_source[15:8]};
      default: stream = {decode_source, 24'd0};
    endcase
  end

  // Normalize
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  align_exponent;
  logic        align_quiet;
  logic        align_zero;
  logic [31:0] number_word;

  assign normalized = stream << decode_shift;
  assign align_exponent = decode_exponent - {4'd0, decode_shift};

  // Only Inf and NaN carry exponent 255 here, and they were not shifted.
  assign align_quiet = (decode_exponent == 8'hff) & |decode_source[14:0];
  assign align_zero = ~|decode_source;

  always_comb begin
    if (align_zero) number_word = {decode_sign, 31'd0};
    else number_word = {decode_sign, align_exponent, normalized[38] | align_quiet, normalized[37:16]};
  end

  // Align bank
  always_ff @(posedge align_clk) begin
    align_word <= decode_pass ? {decode_sign, decode_exponent, decode_source, decode_shift, decode_period} : number_word;
    align_round <= ~decode_pass & normalized[15];
  end

  // Round

  // A carry out of the mantissa moves into the exponent
  always_ff @(posedge round_clk) begin
    out_result <= {align_word[31], align_word[30:0] + {30'd0, align_round}};
  end

endmodule
