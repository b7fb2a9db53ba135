// =============================================================================
// das_fp32_add.sv    Four-cycle FP32 adder, round to nearest even
// =============================================================================

module das_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // ===========================================================================
  // Cycle 1: classify, compare exponents
  // ===========================================================================

  logic       a_nan;
  logic       a_inf;
  logic       b_nan;
  logic       b_inf;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic [4:0] a_shift;
  logic [4:0] b_shift;

  assign a_nan = (operand_a[30:23] == 8'hFF) && (operand_a[22:0] != '0);
  assign a_inf = (operand_a[30:23] == 8'hFF) && (operand_a[22:0] == '0);
  assign b_nan = (operand_b[30:23] == 8'hFF) && (operand_b[22:0] != '0);
  assign b_inf = (operand_b[30:23] == 8'hFF) && (operand_b[22:0] == '0);

  // Both differences are saturated before the order is known
  assign a_exponent = (operand_a[30:23] == '0) ? 8'd1 : operand_a[30:23];
  assign b_exponent = (operand_b[30:23] == '0) ? 8'd1 : operand_b[30:23];
  assign a_minus_b  = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a  = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_shift    = (a_minus_b[7:0] > 8'd26) ? 5'd26 : a_minus_b[4:0];
  assign b_shift    = (b_minus_a[7:0] > 8'd26) ? 5'd26 : b_minus_a[4:0];

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_a_first;
  logic        s1_a_sign;
  logic        s1_b_sign;
  logic [7:0]  s1_a_exponent;
  logic [7:0]  s1_b_exponent;
  logic [4:0]  s1_a_shift;
  logic [4:0]  s1_b_shift;
  logic [23:0] s1_a_significand;
  logic [23:0] s1_b_significand;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan           <= a_nan || b_nan || (a_inf && b_inf && (operand_a[31] != operand_b[31]));
      s1_inf           <= a_inf || b_inf;
      s1_inf_sign      <= a_inf ? operand_a[31] : operand_b[31];
      s1_zero_sign     <= operand_a[31] && operand_b[31];
      s1_a_first       <= !a_minus_b[8];
      s1_a_sign        <= operand_a[31];
      s1_b_sign        <= operand_b[31];
      s1_a_exponent    <= a_exponent;
      s1_b_exponent    <= b_exponent;
      s1_a_shift       <= a_shift;
      s1_b_shift       <= b_shift;
      s1_a_significand <= {(operand_a[30:23] != '0), operand_a[22:0]};
      s1_b_significand <= {(operand_b[30:23] != '0), operand_b[22:0]};
    end
  end

  // ===========================================================================
  // Cycle 2: order and align
  // ===========================================================================

  logic [23:0] larger;
  logic [23:0] smaller;
  logic [4:0]  shift;
  logic [49:0] smaller_wide;

  assign larger  = s1_a_first ? s1_a_significand : s1_b_significand;
  assign smaller = s1_a_first ? s1_b_significand : s1_a_significand;
  assign shift   = s1_a_first ? s1_a_shift : s1_b_shift;

  // Two bits below the significand, then a sticky bit
  assign smaller_wide = {smaller, 26'b0} >> shift;

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;
  logic        s2_larger_sign;
  logic        s2_smaller_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_larger;
  logic [23:0] s2_smaller;
  logic [26:0] s2_aligned;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_nan          <= s1_nan;
      s2_inf          <= s1_inf;
      s2_inf_sign     <= s1_inf_sign;
      s2_zero_sign    <= s1_zero_sign;
      s2_larger_sign  <= s1_a_first ? s1_a_sign : s1_b_sign;
      s2_smaller_sign <= s1_a_first ? s1_b_sign : s1_a_sign;
      s2_subtract     <= s1_a_sign ^ s1_b_sign;
      s2_exponent     <= s1_a_first ? s1_a_exponent : s1_b_exponent;
      s2_larger       <= larger;
      s2_smaller      <= smaller;
      s2_aligned      <= {smaller_wide[49:24], |smaller_wide[23:0]};
    end
  end

  // ===========================================================================
  // Cycle 3: add or subtract, leading zeros
  // ===========================================================================

  logic [28:0] forward;
  logic [28:0] reverse;
  logic        negative;
  logic [27:0] sum;

  // Equal exponents can leave the difference negative. The reverse
  // difference needs no alignment, so it is formed in parallel.
  assign forward  = s2_subtract ? ({2'b0, s2_larger, 3'b0} - {2'b0, s2_aligned})
                                : ({2'b0, s2_larger, 3'b0} + {2'b0, s2_aligned});
  assign reverse  = {2'b0, s2_smaller, 3'b0} - {2'b0, s2_larger, 3'b0};
  assign negative = s2_subtract && forward[28];
  assign sum      = negative ? reverse[27:0] : forward[27:0];

  // A marker bit caps the normalizing shift at exponent 1, so the count
  // directly gives the subnormal alignment. Both differences are counted
  // so that the select comes last.
  logic [26:0] limit;
  logic [26:0] forward_scan;
  logic [26:0] reverse_scan;
  logic [4:0]  forward_leading;
  logic [4:0]  reverse_leading;

  always_comb begin
    limit = '0;
    if (s2_exponent <= 8'd27) begin
      limit[27 - s2_exponent] = 1'b1;
    end
  end

  assign forward_scan = forward[26:0] | limit;
  assign reverse_scan = reverse[26:0] | limit;

  always_comb begin
    forward_leading = 5'd27;
    reverse_leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (forward_scan[i]) begin
        forward_leading = 5'(26 - i);
      end
      if (reverse_scan[i]) begin
        reverse_leading = 5'(26 - i);
      end
    end
  end

  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zero_sign;
  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_sum;
  logic [4:0]  s3_leading;

  always_ff @(posedge clk) begin
    if (enable) begin
      s3_nan       <= s2_nan;
      s3_inf       <= s2_inf;
      s3_inf_sign  <= s2_inf_sign;
      s3_zero_sign <= s2_zero_sign;
      s3_sign      <= negative ? s2_smaller_sign : s2_larger_sign;
      s3_exponent  <= s2_exponent;
      s3_sum       <= sum;
      s3_leading   <= negative ? reverse_leading : forward_leading;
    end
  end

  // ===========================================================================
  // Cycle 4: normalize, round, pack
  // ===========================================================================

  logic [26:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [8:0]  exponent;
  logic        round_up;
  logic [30:0] truncated;
  logic [30:0] incremented;

  assign normalized = s3_sum[26:0] << s3_leading;

  always_comb begin
    if (s3_sum[27]) begin
      significand = s3_sum[27:4];
      guard       = s3_sum[3];
      sticky      = |s3_sum[2:0];
      exponent    = {1'b0, s3_exponent} + 9'd1;
    end else begin
      significand = normalized[26:3];
      guard       = normalized[2];
      sticky      = |normalized[1:0];
      exponent    = normalized[26] ? ({1'b0, s3_exponent} - {4'b0, s3_leading}) : 9'd0;
    end
  end

  // The increment is formed beside the rounding decision, which selects it
  assign round_up    = guard && (sticky || significand[0]);
  assign truncated   = {exponent[7:0], significand[22:0]};
  assign incremented = truncated + 31'd1;

  always_comb begin
    if (s3_nan) begin
      result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 8'hFF, 23'b0};
    end else if (s3_sum == '0) begin
      result = {s3_zero_sign, 31'b0};
    end else if (exponent >= 9'd255) begin
      result = {s3_sign, 8'hFF, 23'b0};
    end else begin
      result = {s3_sign, round_up ? incremented : truncated};
    end
  end

endmodule
