// =============================================================================
// das_lane.sv    Channel lane: corner products, fused sum, accumulation
// =============================================================================

module das_lane
  import das_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           freeze,
  input  lane_token_t    s4_token,
  input  corner_weight_t s4_weight [4],
  input  logic [127:0]   s4_word   [4],
  output logic           acc_valid,
  output logic [31:0]    acc_result,
  output lane_token_t    acc_token,
  output logic           lane_busy
);

  localparam int PRODUCT_BITS = 33;
  localparam int WINDOW_BITS  = 36;
  localparam int SUM_BITS     = 40;
  localparam int MAG_BITS     = 39;

  // ===========================================================================
  // Cycle 5: channel select and input registers
  // ===========================================================================

  logic [2:0] element;

  assign element = 3'(s4_token.cycle * LANES + LANE);

  logic                  s5_valid;
  logic                  s5_first;
  logic                  s5_last;
  logic [CYCLE_BITS-1:0] s5_cycle;
  logic [15:0]           s5_feature [4];
  corner_weight_t        s5_weight  [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (!freeze) begin
      s5_valid <= s4_token.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s4_token.valid) begin
      s5_first <= s4_token.first_point;
      s5_last  <= s4_token.last_point;
      s5_cycle <= s4_token.cycle;
      for (int b = 0; b < 4; b++) begin
        s5_feature[b] <= s4_word[b][16*element +: 16];
        s5_weight[b]  <= s4_weight[b];
      end
    end
  end

  // Result tag and head, captured once per job. The next last point is at
  // least fifteen points behind, so the copy is stable until the result leaves.
  logic [15:0] result_tag;
  logic [2:0]  result_head;

  always_ff @(posedge clk) begin
    if (!freeze && s4_token.valid && s4_token.last_point) begin
      result_tag  <= s4_token.tag;
      result_head <= s4_token.head;
    end
  end

  // ===========================================================================
  // Cycle 6: exponent differences, product partial sums
  // ===========================================================================

  logic [3:0]  term_nan;
  logic [3:0]  term_inf;
  logic [3:0]  term_finite;
  logic [3:0]  term_sign;
  logic [10:0] term_exponent  [4];
  logic [7:0]  term_effective [4];
  logic [PRODUCT_BITS-1:0] partial_sum   [4];
  logic [PRODUCT_BITS-1:0] partial_carry [4];

  for (genvar b = 0; b < 4; b++) begin : g_term
    logic           feature_sign;
    logic [7:0]     feature_exponent;
    logic [6:0]     feature_mantissa;
    logic [7:0]     feature_significand;
    logic           feature_nan;
    logic           feature_inf;
    logic           feature_zero;
    logic [24:0]    weight_significand;
    corner_weight_t weight;

    assign weight              = s5_weight[b];
    assign feature_sign        = s5_feature[b][15];
    assign feature_exponent    = s5_feature[b][14:7];
    assign feature_mantissa    = s5_feature[b][6:0];
    assign feature_significand = {(feature_exponent != '0), feature_mantissa};
    assign feature_nan         = (feature_exponent == 8'hFF) && (feature_mantissa != '0);
    assign feature_inf         = (feature_exponent == 8'hFF) && (feature_mantissa == '0);
    assign feature_zero        = (feature_exponent == '0) && (feature_mantissa == '0);
    assign weight_significand  = weight.significand;

    // Classes
    assign term_nan[b]    = !weight.zero
                            && (feature_nan || weight.nan || (weight.inf && feature_zero));
    assign term_inf[b]    = !weight.zero && !term_nan[b] && (feature_inf || weight.inf);
    assign term_finite[b] = !weight.zero && !term_nan[b] && !term_inf[b] && !feature_zero;
    assign term_sign[b]   = feature_sign ^ weight.sign;

    assign term_effective[b] = (feature_exponent == '0) ? 8'd1 : feature_exponent;
    assign term_exponent[b]  = {3'b0, term_effective[b]} + {weight.exponent[9], weight.exponent};

    // Product tree, 8 rows to 2
    logic [PRODUCT_BITS-1:0] row [8];
    logic [PRODUCT_BITS-1:0] sum_a;
    logic [PRODUCT_BITS-1:0] carry_a;
    logic [PRODUCT_BITS-1:0] sum_b;
    logic [PRODUCT_BITS-1:0] carry_b;
    logic [PRODUCT_BITS-1:0] sum_c;
    logic [PRODUCT_BITS-1:0] carry_c;
    logic [PRODUCT_BITS-1:0] sum_d;
    logic [PRODUCT_BITS-1:0] carry_d;
    logic [PRODUCT_BITS-1:0] sum_e;
    logic [PRODUCT_BITS-1:0] carry_e;

    for (genvar k = 0; k < 8; k++) begin : g_row
      assign row[k] = feature_significand[k] ? (PRODUCT_BITS'(weight_significand) << k) : '0;
    end

    assign sum_a   = row[0] ^ row[1] ^ row[2];
    assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum_b   = row[3] ^ row[4] ^ row[5];
    assign carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign sum_c   = sum_a ^ carry_a ^ sum_b;
    assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    assign sum_d   = carry_b ^ row[6] ^ row[7];
    assign carry_d = ((carry_b & row[6]) | (carry_b & row[7]) | (row[6] & row[7])) << 1;
    assign sum_e   = sum_c ^ carry_c ^ sum_d;
    assign carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;

    assign partial_sum[b]   = sum_e ^ carry_e ^ carry_d;
    assign partial_carry[b] = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
  end

  // Every pairwise difference of the term exponents, summed from its four
  // parts in carry-save form and saturated to the window. Its sign orders
  // the exponents. The winner's own gap is zero and is not stored.
  logic [3:0] greater_equal [4];
  logic [5:0] gap [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [11:0] part_a;
        logic [11:0] part_b;
        logic [11:0] part_c;
        logic [11:0] part_d;
        logic [11:0] sum_a;
        logic [11:0] carry_a;
        logic [11:0] sum_b;
        logic [11:0] carry_b;
        logic [11:0] difference;

        // i minus j, with the two +1 of the complements in the free carry bits
        part_a     = {4'b0, term_effective[i]};
        part_b     = {{2{s5_weight[i].exponent[9]}}, s5_weight[i].exponent};
        part_c     = ~{4'b0, term_effective[j]};
        part_d     = ~{{2{s5_weight[j].exponent[9]}}, s5_weight[j].exponent};
        sum_a      = part_a ^ part_b ^ part_c;
        carry_a    = {((part_a[10:0] & part_b[10:0]) | (part_a[10:0] & part_c[10:0]) | (part_b[10:0] & part_c[10:0])), 1'b1};
        sum_b      = sum_a ^ carry_a ^ part_d;
        carry_b    = {((sum_a[10:0] & carry_a[10:0]) | (sum_a[10:0] & part_d[10:0]) | (carry_a[10:0] & part_d[10:0])), 1'b1};
        difference = sum_b + carry_b;

        greater_equal[i][j] = !difference[11];
        gap[i][j]           = (difference[11:6] != '0 || difference[5:0] > 6'd36) ? 6'd36 : difference[5:0];
      end
    end
  end

  logic positive_inf;
  logic negative_inf;

  assign positive_inf = |(term_inf & ~term_sign);
  assign negative_inf = |(term_inf & term_sign);

  logic                    s6_valid;
  logic                    s6_first;
  logic                    s6_last;
  logic [CYCLE_BITS-1:0]   s6_cycle;
  logic                    s6_nan;
  logic                    s6_inf;
  logic                    s6_inf_sign;
  logic [3:0]              s6_finite;
  logic [3:0]              s6_sign;
  logic [10:0]             s6_exponent [4];
  logic [3:0]              s6_greater_equal [4];
  logic [5:0]              s6_gap [4][4];
  logic [PRODUCT_BITS-1:0] s6_sum      [4];
  logic [PRODUCT_BITS-1:0] s6_carry    [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else if (!freeze) begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s5_valid) begin
      s6_first    <= s5_first;
      s6_last     <= s5_last;
      s6_cycle    <= s5_cycle;
      s6_nan      <= (|term_nan) || (positive_inf && negative_inf);
      s6_inf      <= positive_inf || negative_inf;
      s6_inf_sign <= negative_inf;
      s6_finite   <= term_finite;
      s6_sign     <= term_sign;
      for (int b = 0; b < 4; b++) begin
        s6_exponent[b]      <= term_exponent[b];
        s6_greater_equal[b] <= greater_equal[b];
        s6_sum[b]           <= partial_sum[b];
        s6_carry[b]         <= partial_carry[b];
        for (int j = 0; j < 4; j++) begin
          if (j != b) begin
            s6_gap[b][j] <= gap[b][j];
          end
        end
      end
    end
  end

  // ===========================================================================
  // Cycle 7: products, largest exponent, alignment distances
  // ===========================================================================

  logic [3:0]  winner;
  logic [10:0] largest;
  logic [5:0]  align_shift [4];
  logic [32:0] align_mask  [4];

  // Ties go to the lower bank
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = s6_finite[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          winner[i] = winner[i] && (!s6_finite[j] || !s6_greater_equal[j][i]);
        end else if (j > i) begin
          winner[i] = winner[i] && (!s6_finite[j] || s6_greater_equal[i][j]);
        end
      end
    end
    largest = '0;
    for (int i = 0; i < 4; i++) begin
      largest = largest | (winner[i] ? s6_exponent[i] : 11'd0);
    end
    for (int b = 0; b < 4; b++) begin
      align_shift[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (i != b) begin
          align_shift[b] = align_shift[b] | (winner[i] ? s6_gap[i][b] : 6'd0);
        end
      end
    end
  end

  // Product bit k leaves the window, and sets the sticky bit, when k + 3 is
  // below the shift
  for (genvar b = 0; b < 4; b++) begin : g_mask
    for (genvar k = 0; k < 33; k++) begin : g_bit
      assign align_mask[b][k] = align_shift[b] > 6'(k + 3);
    end
  end

  logic                    s7_valid;
  logic                    s7_first;
  logic                    s7_last;
  logic [CYCLE_BITS-1:0]   s7_cycle;
  logic                    s7_nan;
  logic                    s7_inf;
  logic                    s7_inf_sign;
  logic [3:0]              s7_finite;
  logic [3:0]              s7_sign;
  logic [10:0]             s7_largest;
  logic [5:0]              s7_shift   [4];
  logic [32:0]             s7_mask    [4];
  logic [PRODUCT_BITS-1:0] s7_product [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else if (!freeze) begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s6_valid) begin
      s7_first    <= s6_first;
      s7_last     <= s6_last;
      s7_cycle    <= s6_cycle;
      s7_nan      <= s6_nan;
      s7_inf      <= s6_inf;
      s7_inf_sign <= s6_inf_sign;
      s7_finite   <= s6_finite;
      s7_sign     <= s6_sign;
      s7_largest  <= largest;
      for (int b = 0; b < 4; b++) begin
        s7_shift[b]   <= align_shift[b];
        s7_mask[b]    <= align_mask[b];
        s7_product[b] <= s6_sum[b] + s6_carry[b];
      end
    end
  end

  // ===========================================================================
  // Cycle 8: window alignment, signed carry-save sum, exponent limits
  // ===========================================================================

  logic [SUM_BITS-1:0] term [4];
  logic [3:0]          negate;

  for (genvar b = 0; b < 4; b++) begin : g_align
    logic [2*WINDOW_BITS-1:0] wide;
    logic [WINDOW_BITS:0]     windowed;

    assign wide     = {s7_product[b], 3'b000, {WINDOW_BITS{1'b0}}} >> s7_shift[b];
    assign windowed = {wide[2*WINDOW_BITS-1:WINDOW_BITS], |(s7_product[b] & s7_mask[b])};
    assign negate[b] = s7_finite[b] && s7_sign[b];
    assign term[b]   = s7_finite[b] ? (SUM_BITS'(windowed) ^ {SUM_BITS{s7_sign[b]}}) : '0;
  end

  // The +1 of each negated term rides in a free carry bit
  logic [SUM_BITS-1:0] sum_a;
  logic [SUM_BITS-1:0] majority_a;
  logic [SUM_BITS-1:0] carry_a;
  logic [SUM_BITS-1:0] sum_b;
  logic [SUM_BITS-1:0] majority_b;
  logic [SUM_BITS-1:0] carry_b;
  logic [SUM_BITS-1:0] fold;
  logic [SUM_BITS-1:0] sum_c;
  logic [SUM_BITS-1:0] majority_c;
  logic [SUM_BITS-1:0] carry_c;

  assign sum_a      = term[0] ^ term[1] ^ term[2];
  assign majority_a = (term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]);
  assign carry_a    = {majority_a[SUM_BITS-2:0], negate[0]};
  assign sum_b      = sum_a ^ carry_a ^ term[3];
  assign majority_b = (sum_a & carry_a) | (sum_a & term[3]) | (carry_a & term[3]);
  assign carry_b    = {majority_b[SUM_BITS-2:0], negate[1]};
  assign fold       = SUM_BITS'(negate[2]);
  assign sum_c      = sum_b ^ carry_b ^ fold;
  assign majority_c = (sum_b & carry_b) | (sum_b & fold) | (carry_b & fold);
  assign carry_c    = {majority_c[SUM_BITS-2:0], negate[3]};

  // Biased exponent when the leading one is at bit 38
  logic signed [11:0]  top_exponent;
  logic [MAG_BITS-1:0] limit;
  logic [4:0]          right_shift;

  assign top_exponent = $signed({s7_largest[10], s7_largest}) - 12'sd123;

  // Marker bit that caps the normalizing shift at exponent 1
  always_comb begin
    limit = '0;
    if (top_exponent >= 12'sd1 && top_exponent <= 12'sd39) begin
      limit[39 - top_exponent] = 1'b1;
    end
  end

  assign right_shift = (top_exponent <= -12'sd24) ? 5'd25 : 5'(1 - top_exponent);

  logic                  s8_valid;
  logic                  s8_first;
  logic                  s8_last;
  logic [CYCLE_BITS-1:0] s8_cycle;
  logic                  s8_nan;
  logic                  s8_inf;
  logic                  s8_inf_sign;
  logic                  s8_empty;
  logic signed [11:0]    s8_top_exponent;
  logic [MAG_BITS-1:0]   s8_limit;
  logic                  s8_below;
  logic [4:0]            s8_right_shift;
  logic [SUM_BITS-1:0]   s8_sum;
  logic [SUM_BITS-1:0]   s8_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else if (!freeze) begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s7_valid) begin
      s8_first    <= s7_first;
      s8_last     <= s7_last;
      s8_cycle    <= s7_cycle;
      s8_nan      <= s7_nan;
      s8_inf      <= s7_inf;
      s8_inf_sign <= s7_inf_sign;
      s8_empty    <= s7_finite == '0;
      s8_top_exponent <= top_exponent;
      s8_limit        <= limit;
      s8_below        <= top_exponent < 12'sd1;
      s8_right_shift  <= right_shift;
      s8_sum      <= sum_c;
      s8_carry    <= carry_c;
    end
  end

  // ===========================================================================
  // Cycle 9: sum and magnitude
  // ===========================================================================

  logic [SUM_BITS-1:0] total;
  logic [SUM_BITS-1:0] inverted_sum;
  logic [SUM_BITS-1:0] inverted_carry;
  logic [SUM_BITS-1:0] two;
  logic [SUM_BITS-1:0] negated_sum;
  logic [SUM_BITS-1:0] negated_majority;
  logic [SUM_BITS-1:0] negated;

  // Both signs in parallel: -S = ~A + ~B + 2, compressed to two rows first
  assign total            = s8_sum + s8_carry;
  assign inverted_sum     = ~s8_sum;
  assign inverted_carry   = ~s8_carry;
  assign two              = SUM_BITS'(2);
  assign negated_sum      = inverted_sum ^ inverted_carry ^ two;
  assign negated_majority = (inverted_sum & inverted_carry) | (inverted_sum & two) | (inverted_carry & two);
  assign negated          = negated_sum + {negated_majority[SUM_BITS-2:0], 1'b0};

  logic                  s9_valid;
  logic                  s9_first;
  logic                  s9_last;
  logic [CYCLE_BITS-1:0] s9_cycle;
  logic                  s9_nan;
  logic                  s9_inf;
  logic                  s9_inf_sign;
  logic                  s9_empty;
  logic                  s9_sign;
  logic [MAG_BITS-1:0]   s9_magnitude;
  logic signed [11:0]    s9_top_exponent;
  logic [MAG_BITS-1:0]   s9_limit;
  logic                  s9_below;
  logic [4:0]            s9_right_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else if (!freeze) begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s8_valid) begin
      s9_first        <= s8_first;
      s9_last         <= s8_last;
      s9_cycle        <= s8_cycle;
      s9_nan          <= s8_nan;
      s9_inf          <= s8_inf;
      s9_inf_sign     <= s8_inf_sign;
      s9_empty        <= s8_empty;
      s9_sign         <= total[SUM_BITS-1];
      s9_magnitude    <= total[SUM_BITS-1] ? negated[MAG_BITS-1:0] : total[MAG_BITS-1:0];
      s9_top_exponent <= s8_top_exponent;
      s9_limit        <= s8_limit;
      s9_below        <= s8_below;
      s9_right_shift  <= s8_right_shift;
    end
  end

  // ===========================================================================
  // Cycle 10: leading zeros and normalization
  // ===========================================================================

  // Leading zeros, capped by the limit marker
  logic [MAG_BITS-1:0] scan;
  logic [5:0]          leading;

  assign scan = s9_magnitude | s9_limit;

  always_comb begin
    leading = 6'd39;
    for (int i = 0; i < MAG_BITS; i++) begin
      if (scan[i]) begin
        leading = 6'(38 - i);
      end
    end
  end

  logic [MAG_BITS-1:0]  left;
  logic [MAG_BITS+24:0] right;
  logic [23:0]          significand;
  logic                 guard;
  logic                 sticky;
  logic signed [11:0]   exponent;

  assign left  = s9_magnitude << leading;
  assign right = {s9_magnitude, 25'b0} >> s9_right_shift;

  always_comb begin
    if (s9_below) begin
      significand = right[63:40];
      guard       = right[39];
      sticky      = |right[38:0];
      exponent    = '0;
    end else begin
      significand = left[38:15];
      guard       = left[14];
      sticky      = |left[13:0];
      exponent    = left[38] ? (s9_top_exponent - $signed({6'b0, leading})) : 12'sd0;
    end
  end

  logic                  s10_valid;
  logic                  s10_first;
  logic                  s10_last;
  logic [CYCLE_BITS-1:0] s10_cycle;
  logic                  s10_nan;
  logic                  s10_inf;
  logic                  s10_inf_sign;
  logic                  s10_zero;
  logic                  s10_sign;
  logic [23:0]           s10_significand;
  logic                  s10_guard;
  logic                  s10_sticky;
  logic signed [11:0]    s10_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
    end else if (!freeze) begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s9_valid) begin
      s10_first       <= s9_first;
      s10_last        <= s9_last;
      s10_cycle       <= s9_cycle;
      s10_nan         <= s9_nan;
      s10_inf         <= s9_inf;
      s10_inf_sign    <= s9_inf_sign;
      s10_zero        <= s9_empty || (s9_magnitude == '0);
      s10_sign        <= s9_sign;
      s10_significand <= significand;
      s10_guard       <= guard;
      s10_sticky      <= sticky;
      s10_exponent    <= exponent;
    end
  end

  // ===========================================================================
  // Cycle 11: round the sum to FP32
  // ===========================================================================

  logic        round_up;
  logic [30:0] truncated;
  logic [30:0] incremented;
  logic [31:0] sum_fp32;

  // The increment is formed beside the rounding decision, which selects it
  assign truncated   = {s10_exponent[7:0], s10_significand[22:0]};
  assign incremented = truncated + 31'd1;
  assign round_up    = s10_guard && (s10_sticky || s10_significand[0]);

  always_comb begin
    if (s10_nan) begin
      sum_fp32 = 32'h7FC0_0000;
    end else if (s10_inf) begin
      sum_fp32 = {s10_inf_sign, 8'hFF, 23'b0};
    end else if (s10_zero) begin
      sum_fp32 = 32'h0000_0000;
    end else if (s10_exponent >= 12'sd255) begin
      sum_fp32 = {s10_sign, 8'hFF, 23'b0};
    end else begin
      sum_fp32 = {s10_sign, round_up ? incremented : truncated};
    end
  end

  logic                  s11_valid;
  logic                  s11_first;
  logic                  s11_last;
  logic [CYCLE_BITS-1:0] s11_cycle;
  logic [31:0]           s11_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_valid <= 1'b0;
    end else if (!freeze) begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s10_valid) begin
      s11_first <= s10_first;
      s11_last  <= s10_last;
      s11_cycle <= s10_cycle;
      s11_sum   <= sum_fp32;
    end
  end

  // ===========================================================================
  // Cycles 12 to 15: accumulation
  // ===========================================================================

  // Point 0 starts from +0. A channel comes back every CYCLES_PER_PT cycles
  // (four or more), and the adder writes its sum at the end of its fourth
  // cycle, so the previous sum is in place when the channel is read again.
  logic [31:0] accumulator [CYCLES_PER_PT];
  logic [31:0] acc_operand;
  logic [31:0] acc_sum;

  assign acc_operand = s11_first ? 32'h0000_0000 : accumulator[s11_cycle];

  das_fp32_add u_add (
    .clk       (clk),
    .enable    (!freeze),
    .operand_a (acc_operand),
    .operand_b (s11_sum),
    .result    (acc_sum)
  );

  logic                  s12_valid;
  logic                  s12_last;
  logic [CYCLE_BITS-1:0] s12_cycle;
  logic                  s13_valid;
  logic                  s13_last;
  logic [CYCLE_BITS-1:0] s13_cycle;
  logic                  s14_valid;
  logic                  s14_last;
  logic [CYCLE_BITS-1:0] s14_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
      s14_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else if (!freeze) begin
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
      s14_valid <= s13_valid;
      acc_valid <= s14_valid && s14_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      s12_last  <= s11_last;
      s12_cycle <= s11_cycle;
      s13_last  <= s12_last;
      s13_cycle <= s12_cycle;
      s14_last  <= s13_last;
      s14_cycle <= s13_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze && s14_valid) begin
      accumulator[s14_cycle] <= acc_sum;
    end
  end

  logic [CYCLE_BITS-1:0] result_cycle;

  always_ff @(posedge clk) begin
    if (!freeze && s14_valid && s14_last) begin
      acc_result   <= acc_sum;
      result_cycle <= s14_cycle;
    end
  end

  assign acc_token.valid       = acc_valid;
  assign acc_token.first_point = 1'b0;
  assign acc_token.last_point  = 1'b1;
  assign acc_token.cycle       = result_cycle;
  assign acc_token.tag         = result_tag;
  assign acc_token.head        = result_head;

  assign lane_busy = s5_valid || s6_valid || s7_valid || s8_valid || s9_valid || s10_valid
                     || s11_valid || s12_valid || s13_valid || s14_valid || acc_valid;

endmodule
