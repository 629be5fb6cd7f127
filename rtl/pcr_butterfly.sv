// =============================================================================
// pcr_butterfly.sv    radix-2 butterfly with shared complex multiplier
// =============================================================================

module pcr_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inverse,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,

  input  logic        out_load,
  output logic [31:0] top,
  output logic [31:0] bot,

  input  logic        mul_ext,
  input  logic [16:0] mul_x_re,
  input  logic [16:0] mul_x_im,
  input  logic [15:0] mul_y_re,
  input  logic [15:0] mul_y_im,
  input  logic        mul_conj,
  output logic [33:0] mul_p_re,
  output logic [33:0] mul_p_im
);

  // ---------------------------------------------------------------------------
  // Input points
  // ---------------------------------------------------------------------------

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  // forward sum and difference
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  always_comb begin
    sum_re  = a_re + b_re + 17'sd1;
    sum_im  = a_im + b_im + 17'sd1;
    diff_re = a_re - b_re;
    diff_im = a_im - b_im;
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------

  // Idle operands are zero so that the multiplier does not toggle.
  logic [16:0] x_re;
  logic [16:0] x_im;
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic        conj;

  always_comb begin
    x_re = '0;
    x_im = '0;
    y_re = '0;
    y_im = '0;
    conj = 1'b0;
    if (mul_ext) begin
      x_re = mul_x_re;
      x_im = mul_x_im;
      y_re = mul_y_re;
      y_im = mul_y_im;
      conj = mul_conj;
    end else if (in_valid) begin
      x_re = inverse ? 17'(b_re) : diff_re;
      x_im = inverse ? 17'(b_im) : diff_im;
      y_re = w_re;
      y_im = w_im;
    end
  end

  pcr_cmul u_cmul (
    .clk  (clk),
    .rst_n(rst_n),
    .x_re (x_re),
    .x_im (x_im),
    .y_re (y_re),
    .y_im (y_im),
    .conj (conj),
    .p_re (mul_p_re),
    .p_im (mul_p_im)
  );

  // ---------------------------------------------------------------------------
  // Delay matching the multiplier
  // ---------------------------------------------------------------------------

  // The forward top output and the inverse a input are both 32 bits and are
  // needed three cycles later, so they share one delay line.
  logic [31:0] held_d;
  logic [31:0] held_q [3];

  assign held_d = inverse ? a : {sum_re[16:1], sum_im[16:1]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_q[0] <= '0;
      held_q[1] <= '0;
      held_q[2] <= '0;
    end else begin
      held_q[0] <= held_d;
      held_q[1] <= held_q[0];
      held_q[2] <= held_q[1];
    end

  // ---------------------------------------------------------------------------
  // Output rounding
  // ---------------------------------------------------------------------------

  localparam logic signed [35:0] HALF = 36'sd32768;

  logic signed [15:0] held_re;
  logic signed [15:0] held_im;
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;
  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;
  logic signed [35:0] top_sum_re;
  logic signed [35:0] top_sum_im;
  logic signed [35:0] bot_sum_re;
  logic signed [35:0] bot_sum_im;

  // The forward bottom reuses the inverse bottom adder with a zero base and
  // the product added instead of subtracted.
  always_comb begin
    held_re    = held_q[2][31:16];
    held_im    = held_q[2][15:0];
    product_re = $signed(mul_p_re);
    product_im = $signed(mul_p_im);
    scaled_re  = inverse ? 36'(held_re) <<< 15 : 36'sd0;
    scaled_im  = inverse ? 36'(held_im) <<< 15 : 36'sd0;
    top_sum_re = scaled_re + product_re + HALF;
    top_sum_im = scaled_im + product_im + HALF;
    bot_sum_re = scaled_re + (inverse ? -product_re : product_re) + HALF;
    bot_sum_im = scaled_im + (inverse ? -product_im : product_im) + HALF;
  end

  // Results are cut to 16 bits without a clamp, because no stage can grow a
  // point beyond the largest input magnitude plus one rounding step.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      top <= '0;
      bot <= '0;
    end else if (out_load) begin
      top <= inverse ? {top_sum_re[31:16], top_sum_im[31:16]} : held_q[2];
      bot <= {bot_sum_re[31:16], bot_sum_im[31:16]};
    end else begin
      top <= '0;
      bot <= '0;
    end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  function automatic logic fits16(input logic signed [35:0] sum);
    return sum[35:31] == {5{sum[31]}};
  endfunction

  always @(posedge clk)
    if (rst_n && out_load) begin
      assert (fits16(bot_sum_re) && fits16(bot_sum_im))
        else $error("butterfly bottom output does not fit in 16 bits");
      assert (!inverse || (fits16(top_sum_re) && fits16(top_sum_im)))
        else $error("butterfly top output does not fit in 16 bits");
    end

endmodule
