// =============================================================================
// pcr_fft_agu.sv    butterfly indices and twiddle exponents
// =============================================================================

module pcr_fft_agu #(
  parameter int FFT_POINTS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             start,
  input  logic                             inverse,
  input  logic [3:0]                       stage,
  output logic                             running,

  output logic                             rd_valid,
  output logic                             rd_last,
  output logic [FFT_POINTS-1:0][9:0]       rd_idx,
  output logic [FFT_POINTS/2-1:0][3:0]     rd_exponent,

  input  logic                             wr_step,
  output logic                             wr_valid,
  output logic                             wr_last,
  output logic [FFT_POINTS-1:0][9:0]       wr_idx
);

  localparam int BUTTERFLIES = FFT_POINTS / 2;
  localparam int COUNT_BITS  = $clog2(1024 / FFT_POINTS);

  localparam logic [COUNT_BITS-1:0] COUNT_LAST = '1;

  // ---------------------------------------------------------------------------
  // Stage decode
  // ---------------------------------------------------------------------------

  logic       column;
  logic [2:0] position;
  logic [3:0] span_bit;
  logic [2:0] exponent_shift;
  logic [9:0] span_mask;
  logic [9:0] pair_mask;

  // span_bit is the index bit in which the two points of a butterfly differ
  always_comb begin
    column         = stage >= 4'd5;
    position       = column ? 3'(stage - 4'd5) : stage[2:0];
    span_bit       = inverse ? stage : (column ? 4'd14 - stage : 4'd4 - stage);
    exponent_shift = inverse ? 3'd4 - position : position;
    span_mask      = 10'd1 << span_bit;
    pair_mask      = (span_bit == 4'd9) ? 10'h100 : 10'h200;
  end

  logic       column_q;
  logic [2:0] exponent_shift_q;
  logic [9:0] span_mask_q;
  logic [9:0] below_mask_q;
  logic [9:0] pair_mask_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      column_q         <= 1'b0;
      exponent_shift_q <= '0;
      span_mask_q      <= '0;
      below_mask_q     <= '0;
      pair_mask_q      <= '0;
    end else if (start) begin
      column_q         <= column;
      exponent_shift_q <= exponent_shift;
      span_mask_q      <= span_mask;
      below_mask_q     <= span_mask - 10'd1;
      pair_mask_q      <= pair_mask;
    end

  // ---------------------------------------------------------------------------
  // Index functions
  // ---------------------------------------------------------------------------

  // The count fills every index bit except the span bit. At four points the
  // count is one bit shorter, so the pair bit (9, or 8 when the span bit is 9)
  // receives a zero.
  function automatic logic [9:0] base_of(input logic [COUNT_BITS-1:0] count);
    logic [9:0] spread;
    spread  = 10'(count);
    base_of = (spread & below_mask_q) | ((spread << 1) & ~below_mask_q & ~span_mask_q);
  endfunction

  function automatic logic [9:0] point_of(input logic [9:0] base, input int slot);
    logic [9:0] point;
    point = base;
    if (slot % 2 == 1)
      point = point | span_mask_q;
    if (slot >= 2)
      point = point | pair_mask_q;
    return point;
  endfunction

  function automatic logic [3:0] exponent_of(input logic [9:0] top);
    logic [3:0] position_low;
    position_low = column_q ? top[8:5] : top[3:0];
    return position_low << exponent_shift_q;
  endfunction

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] rd_count;
  logic [9:0]            rd_base;

  assign rd_base = base_of(rd_count);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running  <= 1'b0;
      rd_count <= '0;
    end else if (start) begin
      running  <= 1'b1;
      rd_count <= '0;
    end else if (running) begin
      running  <= rd_count != COUNT_LAST;
      rd_count <= rd_count + 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_valid    <= 1'b0;
      rd_last     <= 1'b0;
      rd_idx      <= '0;
      rd_exponent <= '0;
    end else begin
      rd_valid <= running;
      rd_last  <= running & (rd_count == COUNT_LAST);
      for (int slot = 0; slot < FFT_POINTS; slot++)
        rd_idx[slot] <= running ? point_of(rd_base, slot) : 10'd0;
      for (int fly = 0; fly < BUTTERFLIES; fly++)
        rd_exponent[fly] <= running ? exponent_of(point_of(rd_base, 2 * fly)) : 4'd0;
    end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // The write indices are generated again from a second count rather than
  // delayed, because a second count is far smaller than a delay line.
  logic [COUNT_BITS-1:0] wr_count;
  logic [9:0]            wr_base;

  assign wr_base = base_of(wr_count);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      wr_count <= '0;
    else if (start)
      wr_count <= '0;
    else if (wr_step)
      wr_count <= wr_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last  <= 1'b0;
      wr_idx   <= '0;
    end else begin
      wr_valid <= wr_step;
      wr_last  <= wr_step & (wr_count == COUNT_LAST);
      for (int slot = 0; slot < FFT_POINTS; slot++)
        wr_idx[slot] <= wr_step ? point_of(wr_base, slot) : 10'd0;
    end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    if (rst_n) begin
      assert (!start || !running)
        else $error("stage started while issuing");
      assert (!start || stage <= 4'd9)
        else $error("stage number above 9");
      assert (!(start && wr_step))
        else $error("stage started while writes are outstanding");
    end

endmodule
