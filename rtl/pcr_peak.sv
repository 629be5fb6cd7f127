// =============================================================================
// pcr_peak.sv    correlation peak search and parabola fit
// =============================================================================

module pcr_peak
  import pcr_pkg::*;
#(
  parameter int FFT_POINTS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        clk_en,

  input  logic                        snoop_clear,
  input  logic                        snoop_en,
  input  logic [FFT_POINTS-1:0]       fft_wr_en,
  input  logic [FFT_POINTS-1:0][9:0]  fft_wr_idx,
  input  logic [FFT_POINTS-1:0][31:0] fft_wr_data,

  input  logic                        start,
  output logic                        done,
  output logic                        busy,

  output logic                        pk_rd_en,
  output logic [9:0]                  pk_rd_idx,
  input  logic [31:0]                 pk_rd_data,

  output logic [12:0]                 dx0,
  output logic [12:0]                 dy0,
  output logic [15:0]                 height,
  output logic                        nopeak,
  output logic                        limit,
  output logic                        fit
);

  // ---------------------------------------------------------------------------
  // Fit schedule, in cycles after start
  // ---------------------------------------------------------------------------

  localparam int QUOTIENT_BITS = 8;
  localparam int STEP_READ     = 1;
  localparam int STEP_RETURN   = STEP_READ + 1 + RD_LAT;
  localparam int STEP_SETUP    = STEP_RETURN + 4;
  localparam int STEP_DIVIDE   = STEP_SETUP + 1;
  localparam int STEP_RESULT   = STEP_DIVIDE + QUOTIENT_BITS;

  localparam int ITEMS = FFT_POINTS + 1;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic busy_q;

  pcr_clock_gate u_gate (
    .clk     (clk),
    .en      (clk_en | busy_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  assign busy = busy_q;

  // ---------------------------------------------------------------------------
  // Snoop registers
  // ---------------------------------------------------------------------------

  // A key is {value with the sign bit inverted, ~idx}, so the larger key is
  // the larger value and, for equal values, the lower index. Key 0 stands
  // for an idle slot and for the cleared maximum.
  logic [FFT_POINTS-1:0][25:0] candidate_key;
  logic                        snooping;

  for (genvar p = 0; p < FFT_POINTS; p++) begin : g_candidate
    logic [31:0] data;

    assign data = fft_wr_data[p];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_key[p] <= '0;
      end else if (snoop_en && fft_wr_en[p]) begin
        candidate_key[p] <= {~data[31], data[30:16], ~fft_wr_idx[p]};
      end else begin
        candidate_key[p] <= '0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      snooping <= 1'b0;
    end else begin
      snooping <= snoop_en && (|fft_wr_en);
    end
  end

  // ---------------------------------------------------------------------------
  // Running maximum
  // ---------------------------------------------------------------------------

  logic [25:0]            best_key;
  logic [ITEMS-1:0][25:0] item_key;
  logic [ITEMS-1:0]       item_wins;
  logic [ITEMS-1:0]       at_least [ITEMS];
  logic [25:0]            winner_key;

  assign item_key = {candidate_key, best_key};

  // Every pair is compared once in parallel. On equal keys the lower item
  // wins, which keeps the running maximum against an idle slot.
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        at_least[j][k] = (k > j) && (item_key[j] >= item_key[k]);
      end
    end
    for (int j = 0; j < ITEMS; j++) begin
      item_wins[j] = 1'b1;
      for (int k = 0; k < ITEMS; k++) begin
        if (k > j) begin
          item_wins[j] = item_wins[j] & at_least[j][k];
        end else if (k < j) begin
          item_wins[j] = item_wins[j] & !at_least[k][j];
        end
      end
    end
    winner_key = '0;
    for (int j = 0; j < ITEMS; j++) begin
      winner_key = winner_key | (item_key[j] & {26{item_wins[j]}});
    end
  end

  // the clear may come with the first snooped write, never after it
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_key <= '0;
    end else if (snoop_clear) begin
      best_key <= '0;
    end else begin
      best_key <= winner_key;
    end
  end

  logic signed [15:0] peak_value;
  logic [4:0]         peak_x;
  logic [4:0]         peak_y;

  assign peak_value = {~best_key[25], best_key[24:10]};
  assign peak_x     = ~best_key[4:0];
  assign peak_y     = ~best_key[9:5];

  // ---------------------------------------------------------------------------
  // Fit sequence
  // ---------------------------------------------------------------------------

  logic [4:0] step;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == 5'(STEP_RESULT)) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour reads
  // ---------------------------------------------------------------------------

  // Order: left, right, above, below, each modulo 32. The first request
  // leaves one cycle after start, so start may come in the cycle after the
  // last snooped write.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pk_rd_en  <= 1'b0;
      pk_rd_idx <= '0;
    end else begin
      pk_rd_en <= step >= 5'(STEP_READ) && step <= 5'(STEP_READ + 3);
      case (step)
        5'(STEP_READ):     pk_rd_idx <= {peak_y, peak_x - 5'd1};
        5'(STEP_READ + 1): pk_rd_idx <= {peak_y, peak_x + 5'd1};
        5'(STEP_READ + 2): pk_rd_idx <= {peak_y - 5'd1, peak_x};
        5'(STEP_READ + 3): pk_rd_idx <= {peak_y + 5'd1, peak_x};
        default:           pk_rd_idx <= '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Differences and divider setup
  // ---------------------------------------------------------------------------

  logic signed [16:0] return_diff;

  assign return_diff = 17'(peak_value) - 17'(signed'(pk_rd_data[31:16]));

  // remainder and divisor first hold f0 - a and f0 - c of their axis
  logic signed [18:0] remainder_x;
  logic signed [18:0] remainder_y;
  logic signed [17:0] divisor_x;
  logic signed [17:0] divisor_y;
  logic               negative_x;
  logic               negative_y;
  logic               flat_x;
  logic               flat_y;

  logic signed [17:0] sum_x;
  logic signed [17:0] sum_y;
  logic signed [17:0] slope_x;
  logic signed [17:0] slope_y;
  logic signed [17:0] reverse_x;
  logic signed [17:0] reverse_y;

  assign sum_x   = 18'(remainder_x) + divisor_x;
  assign sum_y   = 18'(remainder_y) + divisor_y;
  assign slope_x = 18'(remainder_x) - divisor_x;
  assign slope_y = 18'(remainder_y) - divisor_y;

  // both signs of N in parallel, to keep |N| to one adder delay
  assign reverse_x = divisor_x - 18'(remainder_x);
  assign reverse_y = divisor_y - 18'(remainder_y);

  // ---------------------------------------------------------------------------
  // Restoring dividers
  // ---------------------------------------------------------------------------

  logic signed [18:0] trial_x;
  logic signed [18:0] trial_y;
  logic [QUOTIENT_BITS-1:0] quotient_x;
  logic [QUOTIENT_BITS-1:0] quotient_y;

  assign trial_x = remainder_x - 19'(divisor_x);
  assign trial_y = remainder_y - 19'(divisor_y);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_x <= '0;
      remainder_y <= '0;
      divisor_x   <= '0;
      divisor_y   <= '0;
      negative_x  <= 1'b0;
      negative_y  <= 1'b0;
      flat_x      <= 1'b0;
      flat_y      <= 1'b0;
      quotient_x  <= '0;
      quotient_y  <= '0;
    end else begin
      case (step)
        5'(STEP_RETURN):     remainder_x <= 19'(return_diff);
        5'(STEP_RETURN + 1): divisor_x   <= 18'(return_diff);
        5'(STEP_RETURN + 2): remainder_y <= 19'(return_diff);
        5'(STEP_RETURN + 3): divisor_y   <= 18'(return_diff);
        5'(STEP_SETUP): begin
          // D = (f0 - a) + (f0 - c), N = (f0 - a) - (f0 - c)
          divisor_x   <= sum_x;
          divisor_y   <= sum_y;
          remainder_x <= slope_x[17] ? 19'(reverse_x) : 19'(slope_x);
          remainder_y <= slope_y[17] ? 19'(reverse_y) : 19'(slope_y);
          negative_x  <= slope_x[17];
          negative_y  <= slope_y[17];
          flat_x      <= sum_x <= 0;
          flat_y      <= sum_y <= 0;
          quotient_x  <= '0;
          quotient_y  <= '0;
        end
        default: begin
          if (step >= 5'(STEP_DIVIDE) && step < 5'(STEP_RESULT)) begin
            remainder_x <= trial_x[18] ? remainder_x <<< 1 : trial_x <<< 1;
            remainder_y <= trial_y[18] ? remainder_y <<< 1 : trial_y <<< 1;
            quotient_x  <= {quotient_x[QUOTIENT_BITS-2:0], !trial_x[18]};
            quotient_y  <= {quotient_y[QUOTIENT_BITS-2:0], !trial_y[18]};
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and flags
  // ---------------------------------------------------------------------------

  // 256 sx is {px, 8'd0} in 13-bit two's complement, which also wraps
  logic [12:0] whole_x;
  logic [12:0] whole_y;
  logic [12:0] fraction_x;
  logic [12:0] fraction_y;

  assign whole_x    = {peak_x, 8'd0};
  assign whole_y    = {peak_y, 8'd0};
  assign fraction_x = 13'(quotient_x);
  assign fraction_y = 13'(quotient_y);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dx0    <= '0;
      dy0    <= '0;
      height <= '0;
      nopeak <= 1'b0;
      limit  <= 1'b0;
      fit    <= 1'b0;
    end else if (step == 5'(STEP_RESULT)) begin
      if (flat_x) begin
        dx0 <= whole_x;
      end else if (negative_x) begin
        dx0 <= whole_x - fraction_x;
      end else begin
        dx0 <= whole_x + fraction_x;
      end
      if (flat_y) begin
        dy0 <= whole_y;
      end else if (negative_y) begin
        dy0 <= whole_y - fraction_y;
      end else begin
        dy0 <= whole_y + fraction_y;
      end
      height <= peak_value;
      nopeak <= int'(peak_value) <= PEAK_MIN;
      limit  <= (peak_x == 5'd16) || (peak_y == 5'd16);
      fit    <= flat_x || flat_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Done and busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= step == 5'(STEP_RESULT);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= start
              | snoop_clear
              | snoop_en
              | snooping
              | (step != '0)
              | pk_rd_en
              | done;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // the peak is the maximum, so |N| <= D whenever D > 0 and the quotient fits
  always @(posedge gclk) begin
    if (rst_n) begin
      assert (!(start && (snoop_en || step != '0)))
        else $error("pcr_peak: start during the snoop or a fit");
      if (step == 5'(STEP_DIVIDE)) begin
        assert (flat_x || remainder_x <= 19'(divisor_x))
          else $error("pcr_peak: |N| above D on x");
        assert (flat_y || remainder_y <= 19'(divisor_y))
          else $error("pcr_peak: |N| above D on y");
      end
    end
  end

endmodule
