// =============================================================================
// pcr_cmul.sv    pipelined 17x16 complex multiplier
// =============================================================================

module pcr_cmul (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [16:0] x_re,
  input  logic [16:0] x_im,
  input  logic [15:0] y_re,
  input  logic [15:0] y_im,
  input  logic        conj,

  output logic [33:0] p_re,
  output logic [33:0] p_im
);

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic signed [16:0] xr_q;
  logic signed [16:0] xi_q;
  logic signed [15:0] yr_q;
  logic signed [15:0] yi_q;
  logic               conj_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      xr_q   <= '0;
      xi_q   <= '0;
      yr_q   <= '0;
      yi_q   <= '0;
      conj_q <= 1'b0;
    end else begin
      xr_q   <= x_re;
      xi_q   <= x_im;
      yr_q   <= y_re;
      yi_q   <= y_im;
      conj_q <= conj;
    end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // y is split into a signed high byte and an unsigned low byte, so each
  // 17x16 product is two 17x8 products of at most 25 bits.
  logic signed [8:0]  yr_low;
  logic signed [8:0]  yi_low;

  assign yr_low = {1'b0, yr_q[7:0]};
  assign yi_low = {1'b0, yi_q[7:0]};

  logic signed [24:0] rr_high_q;
  logic signed [24:0] rr_low_q;
  logic signed [24:0] ii_high_q;
  logic signed [24:0] ii_low_q;
  logic signed [24:0] ri_high_q;
  logic signed [24:0] ri_low_q;
  logic signed [24:0] ir_high_q;
  logic signed [24:0] ir_low_q;
  logic               conj_qq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rr_high_q <= '0;
      rr_low_q  <= '0;
      ii_high_q <= '0;
      ii_low_q  <= '0;
      ri_high_q <= '0;
      ri_low_q  <= '0;
      ir_high_q <= '0;
      ir_low_q  <= '0;
      conj_qq   <= 1'b0;
    end else begin
      rr_high_q <= xr_q * $signed(yr_q[15:8]);
      rr_low_q  <= xr_q * yr_low;
      ii_high_q <= xi_q * $signed(yi_q[15:8]);
      ii_low_q  <= xi_q * yi_low;
      ri_high_q <= xr_q * $signed(yi_q[15:8]);
      ri_low_q  <= xr_q * yi_low;
      ir_high_q <= xi_q * $signed(yr_q[15:8]);
      ir_low_q  <= xi_q * yr_low;
      conj_qq   <= conj_q;
    end

  // ---------------------------------------------------------------------------
  // Products and sums
  // ---------------------------------------------------------------------------

  logic signed [33:0] rr_high;
  logic signed [33:0] ii_high;
  logic signed [33:0] ri_high;
  logic signed [33:0] ir_high;
  logic signed [33:0] rr;
  logic signed [33:0] ii;
  logic signed [33:0] ri;
  logic signed [33:0] ir;

  always_comb begin
    rr_high = rr_high_q;
    ii_high = ii_high_q;
    ri_high = ri_high_q;
    ir_high = ir_high_q;
    rr      = (rr_high <<< 8) + rr_low_q;
    ii      = (ii_high <<< 8) + ii_low_q;
    ri      = (ri_high <<< 8) + ri_low_q;
    ir      = (ir_high <<< 8) + ir_low_q;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= conj_qq ? rr + ii : rr - ii;
      p_im <= conj_qq ? ir - ri : ri + ir;
    end

endmodule
