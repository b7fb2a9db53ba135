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
      s2_level     <= s1_point[3:2];
      s2_attention <= s1_list_data[15:0];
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

  logic [23:0] scaled_x;
  logic [23:0] scaled_y;
  logic [17:0] window_x;
  logic [17:0] window_y;

  assign scaled_x = 24'(s2_ref_x) >> s2_level;
  assign scaled_y = 24'(s2_ref_y) >> s2_level;
  assign window_x = 18'($signed(origin_x[s2_buffer][s2_level]));
  assign window_y = 18'($signed(origin_y[s2_buffer][s2_level]));

  // Position: the carry-in rides in a low bit pair
  logic [24:0] position_x;
  logic [24:0] position_y;

  assign position_x = {scaled_x, 1'b1} + {s2_offset_x.bits, s2_offset_x.carry};
  assign position_y = {scaled_y, 1'b1} + {s2_offset_y.bits, s2_offset_y.carry};

  // Window-relative position, position - origin * 256 in one carry-save step
  logic [25:0] operand_x [3];
  logic [25:0] operand_y [3];
  logic [25:0] save_sum_x;
  logic [25:0] save_sum_y;
  logic [25:0] majority_x;
  logic [25:0] majority_y;
  logic [25:0] save_carry_x;
  logic [25:0] save_carry_y;
  logic [26:0] relative_x;
  logic [26:0] relative_y;

  assign operand_x[0] = 26'(scaled_x);
  assign operand_x[1] = 26'($signed(s2_offset_x.bits));
  assign operand_x[2] = {~window_x, 8'hFF};
  assign operand_y[0] = 26'(scaled_y);
  assign operand_y[1] = 26'($signed(s2_offset_y.bits));
  assign operand_y[2] = {~window_y, 8'hFF};

  assign save_sum_x   = operand_x[0] ^ operand_x[1] ^ operand_x[2];
  assign save_sum_y   = operand_y[0] ^ operand_y[1] ^ operand_y[2];
  assign majority_x   = (operand_x[0] & operand_x[1]) | (operand_x[0] & operand_x[2])
                        | (operand_x[1] & operand_x[2]);
  assign majority_y   = (operand_y[0] & operand_y[1]) | (operand_y[0] & operand_y[2])
                        | (operand_y[1] & operand_y[2]);
  assign save_carry_x = {majority_x[24:0], s2_offset_x.carry};
  assign save_carry_y = {majority_y[24:0], s2_offset_y.carry};
  assign relative_x   = {save_sum_x, 1'b1} + {save_carry_x, 1'b1};
  assign relative_y   = {save_sum_y, 1'b1} + {save_carry_y, 1'b1};

  logic [7:0] fraction_x;
  logic [7:0] fraction_y;
  logic [2:0] cell_x;
  logic [2:0] cell_y;
  logic       hit;
  logic       first_token;

  assign fraction_x  = position_x[8:1];
  assign fraction_y  = position_y[8:1];
  assign cell_x      = relative_x[11:9];
  assign cell_y      = relative_y[11:9];
  assign hit         = (relative_x[26:12] == '0) && (cell_x != 3'd7)
                       && (relative_y[26:12] == '0) && (cell_y != 3'd7);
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
      miss_floor_x <= position_x[24:9];
      miss_floor_y <= position_y[24:9];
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

  logic                  s3_valid;
  logic [CYCLE_BITS-1:0] s3_cycle;
  logic                  s3_first;
  logic                  s3_last;
  logic                  s3_buffer;
  logic [2:0]            s3_head;
  logic [15:0]           s3_tag;
  logic [7:0]            s3_address [4];
  logic [7:0]            s3_fraction_x;
  logic [7:0]            s3_fraction_y;
  logic [8:0]            s3_complement_x;
  logic [8:0]            s3_complement_y;
  logic                  s3_odd_x;
  logic                  s3_odd_y;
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
      end
      s3_fraction_x   <= fraction_x;
      s3_fraction_y   <= fraction_y;
      s3_complement_x <= 9'd256 - 9'(fraction_x);
      s3_complement_y <= 9'd256 - 9'(fraction_y);
      s3_odd_x        <= cell_x[0];
      s3_odd_y        <= cell_y[0];
      s3_attention    <= s2_attention;
    end
  end

  assign rd_valid  = s3_valid;
  assign rd_buffer = s3_buffer;

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign rd_addr[b] = s3_address[b];
  end

  // ===========================================================================
  // Cycle 3: weight factors and wx * wy
  // ===========================================================================

  logic [16:0] product_xy [4];
  logic [4:0]  product_zeros [4];

  for (genvar b = 0; b < 4; b++) begin : g_factor
    logic [8:0]  factor_x;
    logic [8:0]  factor_y;
    logic [15:0] rows [8];
    logic [15:0] sum_a;
    logic [15:0] carry_a;
    logic [15:0] sum_b;
    logic [15:0] carry_b;
    logic [15:0] sum_c;
    logic [15:0] carry_c;
    logic [15:0] sum_d;
    logic [15:0] carry_d;
    logic [15:0] sum_e;
    logic [15:0] carry_e;
    logic [15:0] sum_f;
    logic [15:0] carry_f;
    logic [15:0] low_product;

    // Corner dx = 1 when the bank column parity differs from the floor
    assign factor_x = (s3_odd_x ^ b[0]) ? {1'b0, s3_fraction_x} : s3_complement_x;
    assign factor_y = (s3_odd_y ^ b[1]) ? {1'b0, s3_fraction_y} : s3_complement_y;

    // 8 x 8 product, a factor of 256 is handled apart
    for (genvar k = 0; k < 8; k++) begin : g_row
      assign rows[k] = factor_y[k] ? (16'(factor_x[7:0]) << k) : '0;
    end

    assign sum_a   = rows[0] ^ rows[1] ^ rows[2];
    assign carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    assign sum_b   = rows[3] ^ rows[4] ^ rows[5];
    assign carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    assign sum_c   = sum_a ^ carry_a ^ sum_b;
    assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    assign sum_d   = carry_b ^ rows[6] ^ rows[7];
    assign carry_d = ((carry_b & rows[6]) | (carry_b & rows[7]) | (rows[6] & rows[7])) << 1;
    assign sum_e   = sum_c ^ carry_c ^ sum_d;
    assign carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
    assign sum_f   = sum_e ^ carry_e ^ carry_d;
    assign carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
    assign low_product = sum_f + carry_f;

    always_comb begin
      if (factor_x[8]) begin
        product_xy[b] = {factor_y, 8'b0};
      end else if (factor_y[8]) begin
        product_xy[b] = {1'b0, factor_x[7:0], 8'b0};
      end else begin
        product_xy[b] = {1'b0, low_product};
      end
    end

    // Leading zeros in 17 bits, 16 for a zero product
    always_comb begin
      product_zeros[b] = 5'd16;
      for (int i = 1; i < 17; i++) begin
        if (product_xy[b][i]) begin
          product_zeros[b] = 5'(16 - i);
        end
      end
    end
  end

  logic                  product_valid;
  logic [CYCLE_BITS-1:0] product_cycle;
  logic                  product_first;
  logic                  product_last;
  logic [2:0]            product_head;
  logic [15:0]           product_tag;
  logic [15:0]           product_attention;
  logic [16:0]           product_value [4];
  logic [4:0]            product_shift [4];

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
      for (int b = 0; b < 4; b++) begin
        product_value[b] <= product_xy[b];
        product_shift[b] <= product_zeros[b];
      end
    end
  end

  // ===========================================================================
  // Cycle 4: corner weights
  // ===========================================================================

  logic       attention_sign;
  logic [7:0] attention_exponent;
  logic [6:0] attention_mantissa;
  logic [7:0] attention_significand;
  logic [9:0] attention_effective;
  logic       attention_zero;

  assign attention_sign        = product_attention[15];
  assign attention_exponent    = product_attention[14:7];
  assign attention_mantissa    = product_attention[6:0];
  assign attention_significand = {(attention_exponent != '0), attention_mantissa};
  assign attention_effective   = (attention_exponent == '0) ? 10'd1 : {2'b0, attention_exponent};
  assign attention_zero        = (attention_exponent == '0) && (attention_mantissa == '0);

  corner_weight_t corner [4];

  for (genvar b = 0; b < 4; b++) begin : g_corner
    logic [16:0] normalized;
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
    logic [24:0] sum_f;
    logic [24:0] carry_f;
    logic           zero;
    corner_weight_t value;

    assign normalized = product_value[b] << product_shift[b];

    for (genvar k = 0; k < 8; k++) begin : g_row
      assign rows[k] = attention_significand[k] ? (25'(normalized) << k) : '0;
    end

    assign sum_a   = rows[0] ^ rows[1] ^ rows[2];
    assign carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    assign sum_b   = rows[3] ^ rows[4] ^ rows[5];
    assign carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    assign sum_c   = sum_a ^ carry_a ^ sum_b;
    assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    assign sum_d   = carry_b ^ rows[6] ^ rows[7];
    assign carry_d = ((carry_b & rows[6]) | (carry_b & rows[7]) | (rows[6] & rows[7])) << 1;
    assign sum_e   = sum_c ^ carry_c ^ sum_d;
    assign carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
    assign sum_f   = sum_e ^ carry_e ^ carry_d;
    assign carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;

    assign zero = (product_value[b] == '0) || attention_zero;

    assign value.zero        = zero;
    assign value.inf         = !zero && (attention_exponent == 8'hFF) && (attention_mantissa == '0);
    assign value.nan         = !zero && (attention_exponent == 8'hFF) && (attention_mantissa != '0);
    assign value.sign        = attention_sign;
    assign value.exponent    = attention_effective - 10'(product_shift[b]);
    assign value.significand = sum_f + carry_f;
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
