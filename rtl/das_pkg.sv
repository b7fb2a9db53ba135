// =============================================================================
// das_pkg.sv    Acrux-DAS sizes, fields and pipeline tokens
// =============================================================================

package das_pkg;

  // Sizing
`ifndef DAS_LANES
`define DAS_LANES 2
`endif
  parameter int LANES          = `DAS_LANES;
  parameter int CHANNELS       = 32;
  parameter int CYCLES_PER_PT  = CHANNELS / LANES;
  parameter int CYCLE_BITS     = $clog2(CYCLES_PER_PT);
  parameter int POINTS_PER_JOB = 16;
  parameter int SLOTS          = 15;
  parameter int SLOT_ENTRIES   = 17;
  parameter int MISSQ_DEPTH    = 16;
  parameter int OUT_BEATS      = 8;
  parameter int MAX_BURSTS     = 32;
  parameter int MAX_BEATS_OUT  = 256;
  parameter int SCAN_CHAINS    = 16;
  parameter int RELEASE_DELAY  = 16;

  // Descriptor beat types, bits [63:62]
  parameter logic [1:0] BEAT_GROUP = 2'b01;
  parameter logic [1:0] BEAT_QUERY = 2'b10;
  parameter logic [1:0] BEAT_POINT = 2'b11;

  // Positions are signed 16.8 fixed point, pixel coordinates signed 16 bits
  parameter int POS_BITS    = 24;
  parameter int ORIGIN_BITS = 16;

  // Point descriptor as stored in the list
  typedef struct packed {
    logic [1:0]  level;
    logic [1:0]  point;
    logic [15:0] x_offset;
    logic [15:0] y_offset;
    logic [15:0] weight;
  } point_desc_t;

  // Query header as stored in the list
  typedef struct packed {
    logic [15:0] tag;
    logic [20:0] ref_x;
    logic [20:0] ref_y;
  } query_desc_t;

  // Corner weight from the weight unit: (-1)^sign * significand * 2^(exponent - 150)
  // exponent is two's complement; significand is the attention significand times
  // the normalized wx * wy, so its leading one is at bit 23 or 24 for a normal weight
  typedef struct packed {
    logic        zero;
    logic        inf;
    logic        nan;
    logic        sign;
    logic [9:0]  exponent;
    logic [24:0] significand;
  } corner_weight_t;

  // Token handed from the weight unit and feature memory to the lanes
  typedef struct packed {
    logic                  valid;
    logic                  first_point;
    logic                  last_point;
    logic [CYCLE_BITS-1:0] cycle;
    logic [15:0]           tag;
    logic [2:0]            head;
  } lane_token_t;

endpackage
