// =============================================================================
// pcr_twiddle.sv    16-entry twiddle table
// =============================================================================

module pcr_twiddle (
  input  logic [3:0]  exponent,
  input  logic        conjugate,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  // ---------------------------------------------------------------------------
  // W[e] = exp(-j 2 pi e / 32)
  // ---------------------------------------------------------------------------

  logic [15:0] sine;

  always_comb begin
    case (exponent)
      4'd0:    {w_re, sine} = {16'sd32767,   16'sd0};
      4'd1:    {w_re, sine} = {16'sd32137,  -16'sd6393};
      4'd2:    {w_re, sine} = {16'sd30273,  -16'sd12539};
      4'd3:    {w_re, sine} = {16'sd27245,  -16'sd18204};
      4'd4:    {w_re, sine} = {16'sd23170,  -16'sd23170};
      4'd5:    {w_re, sine} = {16'sd18204,  -16'sd27245};
      4'd6:    {w_re, sine} = {16'sd12539,  -16'sd30273};
      4'd7:    {w_re, sine} = {16'sd6393,   -16'sd32137};
      4'd8:    {w_re, sine} = {16'sd0,      -16'sd32767};
      4'd9:    {w_re, sine} = {-16'sd6393,  -16'sd32137};
      4'd10:   {w_re, sine} = {-16'sd12539, -16'sd30273};
      4'd11:   {w_re, sine} = {-16'sd18204, -16'sd27245};
      4'd12:   {w_re, sine} = {-16'sd23170, -16'sd23170};
      4'd13:   {w_re, sine} = {-16'sd27245, -16'sd18204};
      4'd14:   {w_re, sine} = {-16'sd30273, -16'sd12539};
      default: {w_re, sine} = {-16'sd32137, -16'sd6393};
    endcase
  end

  // conjugate for the inverse
  assign w_im = conjugate ? 16'(-sine) : sine;

endmodule
