// =============================================================================
// das_tb_pkg.sv    Testbench case names, memory content, random numbers
// =============================================================================

package das_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_JOB_COUNT    = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT   = 12'h018;
  localparam logic [11:0] REG_REFILL_COUNT = 12'h01C;
  localparam logic [11:0] REG_LEVEL_BASE   = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h4441_5301;

  // Case file limits
  localparam int MAX_REGS     = 256;
  localparam int MAX_DESC     = 16384;
  localparam int MAX_EXPECT   = 8192;
  localparam int MAX_OVERRIDE = 4096;
  localparam int MAX_ERRORS   = 256;

  // Case directory of each run
  function automatic string case_of_test(string test);
    case (test)
      "handshake":  return "misses";
      "reset_core": return "workload";
      "reset_apb":  return "workload";
      "apb":        return "small";
      default:      return test;
    endcase
  endfunction

  function automatic string case_path(string test, string file);
    return $sformatf("tests/cases/%s/%s", case_of_test(test), file);
  endfunction

  // Feature memory content of one 32-byte beat
  function automatic logic [255:0] feature_beat(logic [39:0] address);
    logic [255:0] beat;
    logic [63:0]  x;
    for (int k = 0; k < 16; k++) begin
      x = {29'd0, address[39:5]} * 64'd16 + 64'(k);
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      beat[16*k +: 16] = {x[15], 8'd118 + {4'd0, x[19:16]}, x[26:20]};
    end
    return beat;
  endfunction

  // Random numbers, one splitmix64 stream per user
  function automatic logic [63:0] random_next(ref logic [63:0] state);
    logic [63:0] z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int random_below(ref logic [63:0] state, input int limit);
    logic [63:0] value;
    value = random_next(state);
    return int'(value[62:32] % 31'(limit));
  endfunction

endpackage
