// =============================================================================
// pcr_fft.sv    FFT stage engine
// =============================================================================

module pcr_fft #(
  parameter int FFT_POINTS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             clk_en,

  input  logic                             start,
  input  logic                             inverse,
  input  logic [3:0]                       stage,
  input  logic [1:0]                       rd_buf,
  input  logic [1:0]                       wr_buf,
  output logic                             done,
  output logic                             busy,
  output logic                             sat,

  output logic [FFT_POINTS-1:0]            fft_rd_en,
  output logic [FFT_POINTS-1:0][9:0]       fft_rd_idx,
  output logic [1:0]                       fft_rd_buf,
  input  logic [FFT_POINTS-1:0][31:0]      fft_rd_data,

  output logic [FFT_POINTS-1:0]            fft_wr_en,
  output logic [FFT_POINTS-1:0][9:0]       fft_wr_idx,
  output logic [FFT_POINTS-1:0][31:0]      fft_wr_data,
  output logic [1:0]                       fft_wr_buf,

  input  logic                             mul_ext,
  input  logic [16:0]                      mul_x_re,
  input  logic [16:0]                      mul_x_im,
  input  logic [15:0]                      mul_y_re,
  input  logic [15:0]                      mul_y_im,
  input  logic                             mul_conj,
  output logic [33:0]                      mul_p_re,
  output logic [33:0]                      mul_p_im
);

  localparam int BUTTERFLIES = FFT_POINTS / 2;

  // Read data returns RD_LAT cycles after the request, the product MUL_LAT
  // cycles after that, and the write registers load one cycle later.
  localparam int DATA_AT    = pcr_pkg::RD_LAT;
  localparam int PRODUCT_AT = pcr_pkg::RD_LAT + pcr_pkg::MUL_LAT;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic busy_q;

  pcr_clock_gate u_gate (
    .clk    (clk),
    .en     (clk_en | busy_q),
    .test_en(test_mode),
    .gclk   (gclk)
  );

  // ---------------------------------------------------------------------------
  // Stage command
  // ---------------------------------------------------------------------------

  logic inverse_q;
  logic rd_last;
  logic wr_last;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      inverse_q <= 1'b0;
    else if (start)
      inverse_q <= inverse;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      fft_rd_buf <= '0;
    else if (start)
      fft_rd_buf <= rd_buf;
    else if (rd_last)
      fft_rd_buf <= '0;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      fft_wr_buf <= '0;
    else if (start)
      fft_wr_buf <= wr_buf;
    else if (wr_last)
      fft_wr_buf <= '0;

  // ---------------------------------------------------------------------------
  // Address generator
  // ---------------------------------------------------------------------------

  logic                         running;
  logic                         rd_valid;
  logic [BUTTERFLIES-1:0][3:0]  rd_exponent;
  logic                         wr_valid;
  logic [PRODUCT_AT:1]          valid_q;

  pcr_fft_agu #(.FFT_POINTS(FFT_POINTS)) u_agu (
    .clk        (gclk),
    .rst_n      (rst_n),
    .start      (start),
    .inverse    (inverse),
    .stage      (stage),
    .running    (running),
    .rd_valid   (rd_valid),
    .rd_last    (rd_last),
    .rd_idx     (fft_rd_idx),
    .rd_exponent(rd_exponent),
    .wr_step    (valid_q[PRODUCT_AT]),
    .wr_valid   (wr_valid),
    .wr_last    (wr_last),
    .wr_idx     (fft_wr_idx)
  );

  assign fft_rd_en = {FFT_POINTS{rd_valid}};
  assign fft_wr_en = {FFT_POINTS{wr_valid}};

  // ---------------------------------------------------------------------------
  // Pipeline valid and exponent delay
  // ---------------------------------------------------------------------------

  logic [BUTTERFLIES-1:0][3:0] exponent_q [DATA_AT];

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[PRODUCT_AT-1:1], rd_valid};

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < DATA_AT; i++)
        exponent_q[i] <= '0;
    end else begin
      exponent_q[0] <= rd_exponent;
      for (int i = 1; i < DATA_AT; i++)
        exponent_q[i] <= exponent_q[i-1];
    end

  // ---------------------------------------------------------------------------
  // Butterflies
  // ---------------------------------------------------------------------------

  for (genvar f = 0; f < BUTTERFLIES; f++) begin : g_fly
    logic [15:0] w_re;
    logic [15:0] w_im;
    logic [33:0] p_re;
    logic [33:0] p_im;

    pcr_twiddle u_twiddle (
      .exponent (exponent_q[DATA_AT-1][f]),
      .conjugate(inverse_q),
      .w_re     (w_re),
      .w_im     (w_im)
    );

    // Only butterfly 0 carries the shared multiplier ports.
    pcr_butterfly u_butterfly (
      .clk     (gclk),
      .rst_n   (rst_n),
      .inverse (inverse_q),
      .in_valid(valid_q[DATA_AT]),
      .a       (fft_rd_data[2 * f]),
      .b       (fft_rd_data[2 * f + 1]),
      .w_re    (w_re),
      .w_im    (w_im),
      .out_load(valid_q[PRODUCT_AT]),
      .top     (fft_wr_data[2 * f]),
      .bot     (fft_wr_data[2 * f + 1]),
      .mul_ext (f == 0 ? mul_ext : 1'b0),
      .mul_x_re(f == 0 ? mul_x_re : 17'd0),
      .mul_x_im(f == 0 ? mul_x_im : 17'd0),
      .mul_y_re(f == 0 ? mul_y_re : 16'd0),
      .mul_y_im(f == 0 ? mul_y_im : 16'd0),
      .mul_conj(f == 0 ? mul_conj : 1'b0),
      .mul_p_re(p_re),
      .mul_p_im(p_im)
    );

    if (f == 0) begin : g_shared
      assign mul_p_re = p_re;
      assign mul_p_im = p_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Done and busy
  // ---------------------------------------------------------------------------

  logic mul_ext_q;
  logic mul_ext_qq;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      done       <= 1'b0;
      mul_ext_q  <= 1'b0;
      mul_ext_qq <= 1'b0;
    end else begin
      done       <= wr_last;
      mul_ext_q  <= mul_ext;
      mul_ext_qq <= mul_ext_q;
    end

  // The gate stays open one cycle past the last write so that done and the
  // write registers return to zero, and MUL_LAT cycles past the last
  // external operand so that the product leaves and the pipeline clears.
  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n)
      busy_q <= 1'b0;
    else
      busy_q <= start | running | rd_valid | (|valid_q) | wr_valid | mul_ext | mul_ext_q | mul_ext_qq;

  assign busy = busy_q;

  // No butterfly output can leave its 16-bit range, so there is no
  // saturation to report.
  assign sat = 1'b0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic stage_active;

  assign stage_active = running | rd_valid | (|valid_q) | wr_valid;

  always @(posedge clk)
    if (rst_n) begin
      assert (!start || clk_en)
        else $error("start while the unit enable is low");
      assert (!start || !stage_active)
        else $error("start while a stage is in progress");
      assert (!start || (rd_buf != wr_buf && rd_buf != 2'd3 && wr_buf != 2'd3))
        else $error("bad buffer pair at start");
      assert (!mul_ext || clk_en || busy_q)
        else $error("external multiplier operand with the unit clock stopped");
      assert (!mul_ext || !stage_active)
        else $error("external multiplier use during a stage");
    end

endmodule
