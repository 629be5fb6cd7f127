// =============================================================================
// pcr_pkg.sv    shared constants and index functions
// =============================================================================

package pcr_pkg;

  // ---------------------------------------------------------------------------
  // Pipeline latencies
  // ---------------------------------------------------------------------------

  // request cycle to read data at the client port
  localparam int RD_LAT  = 4;

  // operands presented to product valid in the shared multiplier
  localparam int MUL_LAT = 3;

  // last accepted beat to res_valid, fixed at RTL freeze for each engine
  // width, 49 cycles after the record is ready
  function automatic int latency_of(input int fft_points);
    return (fft_points == 4) ? 11280 : 18960;
  endfunction

  // ---------------------------------------------------------------------------
  // Algorithm constants, fixed by the reference model
  // ---------------------------------------------------------------------------

  localparam int XP_FLOOR_BITS = 6;
  localparam int PEAK_MIN      = 3000;
  localparam int KEEP_T        = 3437000;
  localparam int NMIN          = 16;

  // ---------------------------------------------------------------------------
  // Result flags
  // ---------------------------------------------------------------------------

  localparam int FLAG_FRAME  = 0;
  localparam int FLAG_NOPEAK = 1;
  localparam int FLAG_LIMIT  = 2;
  localparam int FLAG_FIT    = 3;
  localparam int FLAG_SAT    = 4;
  localparam int FLAG_WEAK   = 5;

  // ---------------------------------------------------------------------------
  // Bank mapping
  // ---------------------------------------------------------------------------

  // the two points of a butterfly differ in one bit, so their parities differ
  function automatic logic [1:0] bank_of(input logic [9:0] idx);
    return {idx[9], ^idx};
  endfunction

  function automatic logic [7:0] addr_of(input logic [9:0] idx);
    return idx[8:1];
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

endpackage
