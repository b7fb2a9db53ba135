// =============================================================================
// das_fp32_add.sv    Three-cycle FP32 adder, round to nearest even
// =============================================================================

module das_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // ===========================================================================
  // Cycle 1: classify, order by exponent
  // ===========================================================================

  logic       a_nan;
  logic       a_inf;
  logic       b_nan;
  logic       b_inf;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic       a_first;
  logic [7:0] distance;

  assign a_nan = (operand_a[30:23] == 8'hFF) && (operand_a[22:0] != '0);
  assign a_inf = (operand_a[30:23] == 8'hFF) && (operand_a[22:0] == '0);
  assign b_nan = (operand_b[30:23] == 8'hFF) && (operand_b[22:0] != '0);
  assign b_inf = (operand_b[30:23] == 8'hFF) && (operand_b[22:0] == '0);

  assign a_exponent = (operand_a[30:23] == '0) ? 8'd1 : operand_a[30:23];
  assign b_exponent = (operand_b[30:23] == '0) ? 8'd1 : operand_b[30:23];
  assign a_minus_b  = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a  = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_first    = !a_minus_b[8];
  assign distance   = a_first ? a_minus_b[7:0] : b_minus_a[7:0];

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_larger_sign;
  logic        s1_smaller_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [4:0]  s1_shift;
  logic [23:0] s1_larger;
  logic [23:0] s1_smaller;

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan          <= a_nan || b_nan || (a_inf && b_inf && (operand_a[31] != operand_b[31]));
      s1_inf          <= a_inf || b_inf;
      s1_inf_sign     <= a_inf ? operand_a[31] : operand_b[31];
      s1_zero_sign    <= operand_a[31] && operand_b[31];
      s1_larger_sign  <= a_first ? operand_a[31] : operand_b[31];
      s1_smaller_sign <= a_first ? operand_b[31] : operand_a[31];
      s1_subtract     <= operand_a[31] ^ operand_b[31];
      s1_exponent     <= a_first ? a_exponent : b_exponent;
      s1_shift        <= (distance > 8'd26) ? 5'd26 : distance[4:0];
      s1_larger       <= a_first ? {(operand_a[30:23] != '0), operand_a[22:0]}
                                 : {(operand_b[30:23] != '0), operand_b[22:0]};
      s1_smaller      <= a_first ? {(operand_b[30:23] != '0), operand_b[22:0]}
                                 : {(operand_a[30:23] != '0), operand_a[22:0]};
    end
  end

  // ===========================================================================
  // Cycle 2: align, add or subtract, leading zeros
  // ===========================================================================

  logic [49:0] smaller_wide;
  logic [26:0] smaller_aligned;
  logic [28:0] forward;
  logic [28:0] reverse;
  logic        negative;
  logic [27:0] sum;

  // Two bits below the significand, then a sticky bit
  assign smaller_wide    = {s1_smaller, 26'b0} >> s1_shift;
  assign smaller_aligned = {smaller_wide[49:24], |smaller_wide[23:0]};

  // Equal exponents can leave the difference negative. The reverse
  // difference needs no alignment, so it is formed in parallel.
  assign forward  = s1_subtract ? ({2'b0, s1_larger, 3'b0} - {2'b0, smaller_aligned})
                                : ({2'b0, s1_larger, 3'b0} + {2'b0, smaller_aligned});
  assign reverse  = {2'b0, s1_smaller, 3'b0} - {2'b0, s1_larger, 3'b0};
  assign negative = s1_subtract && forward[28];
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
    if (s1_exponent <= 8'd27) begin
      limit[27 - s1_exponent] = 1'b1;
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

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;
  logic [4:0]  s2_leading;

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_nan       <= s1_nan;
      s2_inf       <= s1_inf;
      s2_inf_sign  <= s1_inf_sign;
      s2_zero_sign <= s1_zero_sign;
      s2_sign      <= negative ? s1_smaller_sign : s1_larger_sign;
      s2_exponent  <= s1_exponent;
      s2_sum       <= sum;
      s2_leading   <= negative ? reverse_leading : forward_leading;
    end
  end

  // ===========================================================================
  // Cycle 3: normalize, round, pack
  // ===========================================================================

  logic [26:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [8:0]  exponent;
  logic        round_up;
  logic [30:0] rounded;

  assign normalized = s2_sum[26:0] << s2_leading;

  always_comb begin
    if (s2_sum[27]) begin
      significand = s2_sum[27:4];
      guard       = s2_sum[3];
      sticky      = |s2_sum[2:0];
      exponent    = {1'b0, s2_exponent} + 9'd1;
    end else begin
      significand = normalized[26:3];
      guard       = normalized[2];
      sticky      = |normalized[1:0];
      exponent    = normalized[26] ? ({1'b0, s2_exponent} - {4'b0, s2_leading}) : 9'd0;
    end
  end

  assign round_up = guard && (sticky || significand[0]);
  assign rounded  = {exponent[7:0], significand[22:0]} + 31'(round_up);

  always_comb begin
    if (s2_nan) begin
      result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'b0};
    end else if (s2_sum == '0) begin
      result = {s2_zero_sign, 31'b0};
    end else if (exponent >= 9'd255) begin
      result = {s2_sign, 8'hFF, 23'b0};
    end else begin
      result = {s2_sign, rounded};
    end
  end

endmodule
