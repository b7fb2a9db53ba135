// =============================================================================
// das_weight.sv    Sample position, hit check and corner weights
// =============================================================================

module das_weight
  import das_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   s1_valid,
  input  logic                   s1_header,
  input  logic [CYCLE_BITS-1:0]  s1_cycle,
  input  logic [3:0]             s1_point,
  input  logic                   s1_first_point,
  input  logic                   s1_last_point,
  input  logic                   s1_buffer,
  input  logic [2:0]             s1_head,
  input  logic [63:0]            s1_list_data,
  input  logic [ORIGIN_BITS-1:0] origin_x [2][4],
  input  logic [ORIGIN_BITS-1:0] origin_y [2][4],
  output logic                   miss_sched,
  output logic                   miss_rd,
  output logic [LANES-1:0]       miss_lane,
  output logic                   miss_out,
  output logic [1:0]             miss_level,
  output logic [ORIGIN_BITS-1:0] miss_floor_x,
  output logic [ORIGIN_BITS-1:0] miss_floor_y,
  output logic                   hit_last_point,
  output logic                   rd_valid,
  output logic                   rd_buffer,
  output logic [7:0]             rd_addr [4],
  output lane_token_t            s4_token,
  output corner_weight_t         s4_weight [4]
);

  // Offset as 24-bit two's complement without its final +1
  typedef struct packed {
    logic [23:0] bits;
    logic        carry;
  } offset_t;

  // BF16 offset to 16.8 fixed point, floor, saturated to [-2^22, 2^22 - 1]
  function automatic offset_t convert_offset(input logic [15:0] value);
    logic        sign;
    logic [7:0]  exponent;
    logic [6:0]  mantissa;
    logic [7:0]  effective;
    logic [4:0]  shift;
    logic [29:0] scaled;
    logic [22:0] magnitude;
    logic        sticky;
    logic        negative;
    offset_t     converted;

    sign      = value[15];
    exponent  = value[14:7];
    mantissa  = value[6:0];
    effective = (exponent == '0) ? 8'd1 : exponent;
    shift     = (effective <= 8'd118) ? 5'd0 : 5'(effective - 8'd118);
    scaled    = 30'({(exponent != '0), mantissa}) << shift;
    magnitude = {1'b0, scaled[29:8]};
    sticky    = |scaled[7:0];
    negative  = sign;

    // -Inf saturates low, +Inf and NaN high
    if (exponent == 8'hFF) begin
      negative  = sign && (mantissa == '0);
      magnitude = negative ? 23'h40_0000 : 23'h3F_FFFF;
      sticky    = 1'b0;
    end else if (effective >= 8'd141) begin
      magnitude = sign ? 23'h40_0000 : 23'h3F_FFFF;
      sticky    = 1'b0;
    end

    // -ceil(m) = ~m + 1 - sticky
    converted.bits  = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};
    converted.carry = negative && !sticky;
    return converted;
  endfunction

  // Eight rows of a multiplier reduced to carry-save form by full adders
  typedef struct packed {
    logic [24:0] sum;
    logic [24:0] carry;
  } save_t;

  function automatic save_t reduce_rows(input logic [8*25-1:0] packed_rows);
    logic [24:0] rows [8];
    logic [24:0] sum_a;
    logic [24:0] carry_a;
    logic [24:0] sum_b;
    logic [24:0] carry_b;
    logic [24:0] sum_c;
    logic [24:0] carry_c;
    logic [24:0] sum_d;
    logic [24:0] carry_d;
    logic [24:0] sum_e;
    logic [24:0] carry_e;
    save_t       result;

    for (int k = 0; k < 8; k++) begin
      rows[k] = packed_rows[25*k +: 25];
    end

    sum_a   = rows[0] ^ rows[1] ^ rows[2];
    carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_b   = rows[3] ^ rows[4] ^ rows[5];
    carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum_c   = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d   = carry_b ^ rows[6] ^ rows[7];
    carry_d = ((carry_b & rows[6]) | (carry_b & rows[7]) | (rows[6] & rows[7])) << 1;
    sum_e   = sum_c ^ carry_c ^ sum_d;
    carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;

    result.sum   = sum_e ^ carry_e ^ carry_d;
    result.carry = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
    return result;
  endfunction

  // ===========================================================================
  // Freeze source
  // ===========================================================================

  // One flip-flop per region so that placement can put each copy near its
  // loads. The attribute on each process stops synthesis from merging them.
  logic             miss_next;
  logic             miss_weight;
  logic             miss_sched_copy;
  logic             miss_rd_copy;
  logic [LANES-1:0] miss_lane_copy;
  logic             miss_out_copy;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      miss_weight <= 1'b0;
    end else begin
      miss_weight <= miss_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      miss_sched_copy <= 1'b0;
    end else begin
      miss_sched_copy <= miss_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      miss_rd_copy <= 1'b0;
    end else begin
      miss_rd_copy <= miss_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      miss_out_copy <= 1'b0;
    end else begin
      miss_out_copy <= miss_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_miss_lane
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        miss_lane_copy[lane] <= 1'b0;
      end else begin
        miss_lane_copy[lane] <= miss_next;
      end
    end
  end

  assign miss_sched = miss_sched_copy;
  assign miss_rd    = miss_rd_copy;
  assign miss_lane  = miss_lane_copy;
  assign miss_out   = miss_out_copy;

  // ===========================================================================
  // Cycle 1: query header and point registers
  // ===========================================================================

  // The next job's header waits here until its point 0 arrives, so a header
  // read ahead never disturbs the points still in flight.
  logic [15:0] header_tag;
  logic [20:0] header_ref_x;
  logic [20:0] header_ref_y;

  always_ff @(posedge clk) begin
    if (s1_header) begin
      header_tag   <= s1_list_data[15:0];
      header_ref_x <= s1_list_data[36:16];
      header_ref_y <= s1_list_data[57:37];
    end
  end

  logic    load_point;
  offset_t offset_x;
  offset_t offset_y;

  assign load_point = s1_valid && (s1_cycle == '0) && !miss_weight;
  assign offset_x   = convert_offset(s1_list_data[47:32]);
  assign offset_y   = convert_offset(s1_list_data[31:16]);

  logic                  s2_valid;
  logic [CYCLE_BITS-1:0] s2_cycle;
  logic                  s2_first;
  logic                  s2_last;
  logic                  s2_buffer;
  logic [2:0]            s2_head;
  offset_t               s2_offset_x;
  offset_t               s2_offset_y;
  logic [1:0]            s2_level;
  logic [15:0]           s2_attention;
  logic [15:0]           s2_tag;
  logic [20:0]           s2_ref_x;
  logic [20:0]           s2_ref_y;
  logic [23:0]           s2_scaled_x;
  logic [23:0]           s2_scaled_y;
  logic [25:0]           s2_base_x;
  logic [25:0]           s2_base_y;

  // Scaled reference and its distance from the window origin, formed here
  // from registers so that cycle 2 holds only the offset additions
  logic [1:0]  level;
  logic [20:0] reference_x;
  logic [20:0] reference_y;
  logic [23:0] scaled_x;
  logic [23:0] scaled_y;
  logic [25:0] base_x;
  logic [25:0] base_y;

  assign level       = s1_point[3:2];
  assign reference_x = s1_first_point ? header_ref_x : s2_ref_x;
  assign reference_y = s1_first_point ? header_ref_y : s2_ref_y;
  assign scaled_x    = 24'(reference_x) >> level;
  assign scaled_y    = 24'(reference_y) >> level;
  assign base_x      = 26'(scaled_x) - 26'($signed({origin_x[s1_buffer][level], 8'h00}));
  assign base_y      = 26'(scaled_y) - 26'($signed({origin_y[s1_buffer][level], 8'h00}));

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !miss_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !miss_weight) begin
      s2_cycle  <= s1_cycle;
      s2_first  <= s1_first_point;
      s2_last   <= s1_last_point;
      s2_buffer <= s1_buffer;
      s2_head   <= s1_head;
    end
  end

  always_ff @(posedge clk) begin
    if (load_point) begin
      s2_offset_x  <= offset_x;
      s2_offset_y  <= offset_y;
      s2_level     <= level;
      s2_attention <= s1_list_data[15:0];
      s2_scaled_x  <= scaled_x;
      s2_scaled_y  <= scaled_y;
      s2_base_x    <= base_x;
      s2_base_y    <= base_y;
    end
  end

  always_ff @(posedge clk) begin
    if (load_point && s1_first_point) begin
      s2_tag   <= header_tag;
      s2_ref_x <= header_ref_x;
      s2_ref_y <= header_ref_y;
    end
  end

  // ===========================================================================
  // Cycle 2: position, floor, fraction, hit check
  // ===========================================================================

  logic [23:0] position_x;
  logic [23:0] position_y;
  logic [25:0] relative_x;
  logic [25:0] relative_y;

  assign position_x = s2_scaled_x + s2_offset_x.bits + 24'(s2_offset_x.carry);
  assign position_y = s2_scaled_y + s2_offset_y.bits + 24'(s2_offset_y.carry);
  assign relative_x = s2_base_x + 26'($signed(s2_offset_x.bits)) + 26'(s2_offset_x.carry);
  assign relative_y = s2_base_y + 26'($signed(s2_offset_y.bits)) + 26'(s2_offset_y.carry);

  logic [7:0] fraction_x;
  logic [7:0] fraction_y;
  logic [2:0] cell_x;
  logic [2:0] cell_y;
  logic       hit;
  logic       first_token;

  assign fraction_x  = position_x[7:0];
  assign fraction_y  = position_y[7:0];
  assign cell_x      = relative_x[10:8];
  assign cell_y      = relative_y[10:8];
  assign hit         = (relative_x[25:11] == '0) && (cell_x != 3'd7)
                       && (relative_y[25:11] == '0) && (cell_y != 3'd7);
  assign first_token = s2_valid && (s2_cycle == '0) && !miss_weight;

  assign miss_next = first_token && !hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_last_point <= 1'b0;
    end else begin
      hit_last_point <= first_token && s2_last && hit;
    end
  end

  always_ff @(posedge clk) begin
    if (first_token) begin
      miss_level   <= s2_level;
      miss_floor_x <= position_x[23:8];
      miss_floor_y <= position_y[23:8];
    end
  end

  // Bank addresses {level, v[2:1], u[2:1], cg}
  logic [1:0] group;
  logic [7:0] address [4];

  assign group = 2'((s2_cycle * LANES) / 8);

  for (genvar b = 0; b < 4; b++) begin : g_address
    logic [1:0] column;
    logic [1:0] row;

    assign column     = cell_x[2:1] + 2'(cell_x[0] && !b[0]);
    assign row        = cell_y[2:1] + 2'(cell_y[0] && !b[1]);
    assign address[b] = {s2_level, row, column, group};
  end

  // Corner weights from one product. With P = frac_x * frac_y, the corner
  // (dx, dy) weighs P, 256 * frac_x - P, 256 * frac_y - P or
  // 256 * (256 - frac_x - frac_y) + P. Each bank gets its corner's addend and
  // P in carry-save form, inverted where P is subtracted (the +2 of the two
  // complements rides in the addend).
  logic [8*25-1:0] square_rows;
  save_t           square;
  logic [15:0]     square_sum;
  logic [15:0]     square_carry;
  logic [7:0]  diagonal;
  logic        square_empty;

  for (genvar k = 0; k < 8; k++) begin : g_square_row
    assign square_rows[25*k +: 25] = fraction_y[k] ? (25'(fraction_x) << k) : '0;
  end

  assign square       = reduce_rows(square_rows);
  assign square_sum   = square.sum[15:0];
  assign square_carry = square.carry[15:0];

  assign diagonal     = 8'(9'd256 - 9'(fraction_x) - 9'(fraction_y));
  assign square_empty = (fraction_x == '0) && (fraction_y == '0);

  logic [7:0]  corner_addend [4];
  logic [3:0]  corner_negate;
  logic [15:0] corner_sum    [4];
  logic [15:0] corner_carry  [4];
  logic [3:0]  corner_full;

  for (genvar b = 0; b < 4; b++) begin : g_corner_operands
    logic dx;
    logic dy;

    // Corner dx = 1 when the bank column parity differs from the floor
    assign dx = cell_x[0] ^ b[0];
    assign dy = cell_y[0] ^ b[1];

    // High byte of the addend; the low byte is 2 for a negated product
    always_comb begin
      case ({dy, dx})
        2'b11:   corner_addend[b] = 8'h00;
        2'b01:   corner_addend[b] = fraction_x;
        2'b10:   corner_addend[b] = fraction_y;
        default: corner_addend[b] = diagonal;
      endcase
    end

    assign corner_negate[b] = dx ^ dy;
    assign corner_sum[b]    = square_sum ^ {16{dx ^ dy}};
    assign corner_carry[b]  = square_carry ^ {16{dx ^ dy}};
    assign corner_full[b]  = !dx && !dy && square_empty;
  end

  logic                  s3_valid;
  logic [CYCLE_BITS-1:0] s3_cycle;
  logic                  s3_first;
  logic                  s3_last;
  logic                  s3_buffer;
  logic [2:0]            s3_head;
  logic [15:0]           s3_tag;
  logic [7:0]            s3_address [4];
  logic [7:0]            s3_addend [4];
  logic [3:0]            s3_negate;
  logic [15:0]           s3_sum    [4];
  logic [15:0]           s3_carry  [4];
  logic [3:0]            s3_full;
  logic [15:0]           s3_attention;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !miss_weight && (hit || (s2_cycle != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && !miss_weight) begin
      s3_cycle        <= s2_cycle;
      s3_first        <= s2_first;
      s3_last         <= s2_last;
      s3_buffer       <= s2_buffer;
      s3_head         <= s2_head;
      s3_tag          <= s2_tag;
      for (int b = 0; b < 4; b++) begin
        s3_address[b] <= address[b];
        s3_addend[b]  <= corner_addend[b];
        s3_sum[b]     <= corner_sum[b];
        s3_carry[b]   <= corner_carry[b];
      end
      s3_full         <= corner_full;
      s3_negate       <= corner_negate;
      s3_attention    <= s2_attention;
    end
  end

  // One copy of the attention significand per bank keeps the fanout of each
  // flip-flop to one multiplier
  logic [7:0] bank_attention [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank_attention
    (* keep *) always_ff @(posedge clk) begin
      if (s2_valid && !miss_weight) begin
        bank_attention[b] <= {(s2_attention[14:7] != '0), s2_attention[6:0]};
      end
    end
  end

  assign rd_valid  = s3_valid;
  assign rd_buffer = s3_buffer;

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign rd_addr[b] = s3_address[b];
  end

  // ===========================================================================
  // Cycle 3: wx * wy, its leading zeros, times the attention significand
  // ===========================================================================

  logic [24:0] scaled_sum   [4];
  logic [24:0] scaled_carry [4];
  logic [4:0]  corner_zeros [4];
  logic [3:0]  corner_empty;

  for (genvar b = 0; b < 4; b++) begin : g_factor
    logic [15:0] addend;
    logic [15:0] partial;
    logic [15:0] majority;
    logic [16:0] product_xy;
    logic [8*25-1:0] rows;
    save_t           scaled;

    assign addend     = {s3_addend[b], 6'b0, s3_negate[b], 1'b0};
    assign partial    = addend ^ s3_sum[b] ^ s3_carry[b];
    assign majority   = (addend & s3_sum[b]) | (addend & s3_carry[b]) | (s3_sum[b] & s3_carry[b]);
    assign product_xy = {s3_full[b], partial + {majority[14:0], 1'b0}};

    // Leading zeros in 17 bits, 16 for a zero product
    always_comb begin
      corner_zeros[b] = 5'd16;
      for (int i = 1; i < 17; i++) begin
        if (product_xy[i]) begin
          corner_zeros[b] = 5'(16 - i);
        end
      end
    end

    assign corner_empty[b] = (product_xy == '0);

    for (genvar k = 0; k < 8; k++) begin : g_row
      assign rows[25*k +: 25] = bank_attention[b][k] ? (25'(product_xy) << k) : '0;
    end

    assign scaled          = reduce_rows(rows);
    assign scaled_sum[b]   = scaled.sum;
    assign scaled_carry[b] = scaled.carry;
  end

  logic                  product_valid;
  logic [CYCLE_BITS-1:0] product_cycle;
  logic                  product_first;
  logic                  product_last;
  logic [2:0]            product_head;
  logic [15:0]           product_tag;
  logic [15:0]           product_attention;
  logic [24:0]           product_sum   [4];
  logic [24:0]           product_carry [4];
  logic [4:0]            product_shift [4];
  logic [3:0]            product_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (!miss_weight) begin
      product_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && !miss_weight) begin
      product_cycle     <= s3_cycle;
      product_first     <= s3_first;
      product_last      <= s3_last;
      product_head      <= s3_head;
      product_tag       <= s3_tag;
      product_attention <= s3_attention;
      product_empty     <= corner_empty;
      for (int b = 0; b < 4; b++) begin
        product_sum[b]   <= scaled_sum[b];
        product_carry[b] <= scaled_carry[b];
        product_shift[b] <= corner_zeros[b];
      end
    end
  end

  // ===========================================================================
  // Cycle 4: corner weights
  // ===========================================================================

  // siga * (wxy << lz) equals (siga * wxy) << lz, and fits in 25 bits
  logic       attention_sign;
  logic [7:0] attention_exponent;
  logic [6:0] attention_mantissa;
  logic [9:0] attention_effective;
  logic       attention_zero;

  assign attention_sign      = product_attention[15];
  assign attention_exponent  = product_attention[14:7];
  assign attention_mantissa  = product_attention[6:0];
  assign attention_effective = (attention_exponent == '0) ? 10'd1 : {2'b0, attention_exponent};
  assign attention_zero      = (attention_exponent == '0) && (attention_mantissa == '0);

  corner_weight_t corner [4];

  for (genvar b = 0; b < 4; b++) begin : g_corner
    logic           zero;
    logic [24:0]    scaled;
    corner_weight_t value;

    assign scaled = product_sum[b] + product_carry[b];
    assign zero   = product_empty[b] || attention_zero;

    assign value.zero        = zero;
    assign value.inf         = !zero && (attention_exponent == 8'hFF) && (attention_mantissa == '0);
    assign value.nan         = !zero && (attention_exponent == 8'hFF) && (attention_mantissa != '0);
    assign value.sign        = attention_sign;
    assign value.exponent    = attention_effective - 10'(product_shift[b]);
    assign value.significand = scaled << product_shift[b];
    assign corner[b]         = value;
  end

  logic                  token_valid;
  logic [CYCLE_BITS-1:0] token_cycle;
  logic                  token_first;
  logic                  token_last;
  logic [2:0]            token_head;
  logic [15:0]           token_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else if (!miss_weight) begin
      token_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !miss_weight) begin
      token_cycle <= product_cycle;
      token_first <= product_first;
      token_last  <= product_last;
      token_head  <= product_head;
      token_tag   <= product_tag;
      for (int b = 0; b < 4; b++) begin
        s4_weight[b] <= corner[b];
      end
    end
  end

  assign s4_token.valid       = token_valid;
  assign s4_token.first_point = token_first;
  assign s4_token.last_point  = token_last;
  assign s4_token.cycle       = token_cycle;
  assign s4_token.tag         = token_tag;
  assign s4_token.head        = token_head;

endmodule
