// =============================================================================
// pcr_refine.sv    two-pass shift re-estimator
// =============================================================================

module pcr_refine
  import pcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clk_en,

  input  logic               start,
  input  logic signed [12:0] dx0,
  input  logic signed [12:0] dy0,
  output logic               pass2_start,
  output logic               buf_free,
  output logic               done,
  output logic               busy,
  output logic signed [12:0] dx,
  output logic signed [12:0] dy,
  output logic               weak_flag,

  output logic               rf_rd_en,
  output logic [9:0]         rf_rd_idx,
  input  logic [31:0]        rf_rd_data,

  output logic signed [16:0] mul_x_re,
  output logic signed [16:0] mul_x_im,
  output logic signed [15:0] mul_y_re,
  output logic signed [15:0] mul_y_im,
  output logic               mul_conj,
  input  logic signed [33:0] mul_p_re,
  input  logic signed [33:0] mul_p_im
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Slot k (0 to 1023) of a pass is decoded at tick k and its read is
  // presented at tick k + 1. The last product (slot 1022) reaches the sums
  // four registers after the multiplier, the two vectors then take 33 cycles
  // of sign fold and CORDIC, and each estimate two more cycles.
  localparam int SLOTS        = 1024;
  localparam int LAST_SLOT    = SLOTS - 2;
  localparam int OPERAND_TICK = LAST_SLOT + 2 + RD_LAT;
  localparam int SUM_TICK     = OPERAND_TICK + MUL_LAT + 4;
  localparam int X_ANGLE_TICK = SUM_TICK + 32;
  localparam int Y_ANGLE_TICK = SUM_TICK + 33;
  localparam int LAST_TICK    = SUM_TICK + 34;

  localparam logic [10:0] OPERAND_AT = 11'(OPERAND_TICK);
  localparam logic [10:0] SUM_AT     = 11'(SUM_TICK);
  localparam logic [10:0] X_ANGLE_AT = 11'(X_ANGLE_TICK);
  localparam logic [10:0] Y_ANGLE_AT = 11'(Y_ANGLE_TICK);
  localparam logic [10:0] LAST_AT    = 11'(LAST_TICK);

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  // round(127 cos(2 pi k / 64)) from its first quarter, the sine is read
  // at k + 48
  function automatic logic signed [7:0] cosine(input logic [5:0] k);
    logic [4:0] distance;
    logic [6:0] magnitude;
    logic       negative;
    distance = k[4] ? 5'd0 - k[4:0] : k[4:0];
    negative = k[5] ^ k[4];
    case (distance)
      5'd0:    magnitude = 7'd127;
      5'd1:    magnitude = 7'd126;
      5'd2:    magnitude = 7'd125;
      5'd3:    magnitude = 7'd122;
      5'd4:    magnitude = 7'd117;
      5'd5:    magnitude = 7'd112;
      5'd6:    magnitude = 7'd106;
      5'd7:    magnitude = 7'd98;
      5'd8:    magnitude = 7'd90;
      5'd9:    magnitude = 7'd81;
      5'd10:   magnitude = 7'd71;
      5'd11:   magnitude = 7'd60;
      5'd12:   magnitude = 7'd49;
      5'd13:   magnitude = 7'd37;
      5'd14:   magnitude = 7'd25;
      5'd15:   magnitude = 7'd12;
      default: magnitude = 7'd0;
    endcase
    return negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // atan(2^-i) with 2 pi = 65536
  function automatic logic [15:0] arctan(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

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

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------

  logic        run_q;
  logic        pass_q;
  logic [10:0] tick_q;
  logic        pass_end;

  assign pass_end = run_q & (tick_q == LAST_AT);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_q  <= 1'b0;
      pass_q <= 1'b0;
      tick_q <= '0;
    end else if (start) begin
      run_q  <= 1'b1;
      pass_q <= 1'b0;
      tick_q <= '0;
    end else if (pass_end) begin
      run_q  <= ~pass_q;
      pass_q <= 1'b1;
      tick_q <= '0;
    end else if (run_q) begin
      tick_q <= tick_q + 11'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      pass2_start <= 1'b0;
      buf_free    <= 1'b0;
      done        <= 1'b0;
    end else begin
      busy_q      <= start | run_q;
      pass2_start <= run_q & pass_q & (tick_q == '0);
      buf_free    <= run_q & pass_q & (tick_q == OPERAND_AT);
      done        <= pass_end & pass_q;
    end
  end

  assign busy = busy_q;

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  // tick[9:6] row vs + 2, tick[5:1] point us + 16, tick[0] second cycle
  logic       slot_half;
  logic [4:0] slot_point;
  logic [3:0] slot_row;
  logic [4:0] read_col;
  logic [4:0] read_row;
  logic       read_wanted;

  assign slot_half   = tick_q[0];
  assign slot_point  = tick_q[5:1];
  assign slot_row    = tick_q[9:6];
  assign read_col    = {~slot_point[4], slot_point[3:0]};
  assign read_row    = slot_half ? {1'b0, slot_row} + 5'd2 : {1'b0, slot_row} - 5'd2;
  assign read_wanted = run_q & ~tick_q[10] & ~(slot_half & (slot_row > 4'd13));

  // tags per read: {load cur, issue a product, y product}
  logic [2:0] read_tag [RD_LAT + 1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rf_rd_en    <= 1'b0;
      rf_rd_idx   <= '0;
      read_tag[0] <= '0;
    end else begin
      rf_rd_en    <= read_wanted;
      rf_rd_idx   <= read_wanted ? {bitrev5(read_row), bitrev5(read_col)} : 10'd0;
      read_tag[0] <= {read_wanted & ~slot_half,
                      read_wanted & (slot_half | (slot_point >= 5'd4)),
                      read_wanted & slot_half};
    end
  end

  for (genvar i = 1; i <= RD_LAT; i++) begin : g_read_tag
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        read_tag[i] <= '0;
      end else begin
        read_tag[i] <= read_tag[i - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------

  logic        arrive_load;
  logic        arrive_issue;
  logic        arrive_y;
  logic [31:0] history [4];

  assign arrive_load  = read_tag[RD_LAT][2];
  assign arrive_issue = read_tag[RD_LAT][1];
  assign arrive_y     = read_tag[RD_LAT][0];

  // tags per product: {valid, y product}
  logic [1:0] product_tag [MUL_LAT + 1];

  // history[0..3] holds R(u-1..u-4, v) when R(u, v) arrives
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        history[i] <= '0;
      end
    end else if (arrive_load) begin
      history[0] <= rf_rd_data;
      for (int i = 1; i < 4; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  logic [31:0] partner;

  assign partner = arrive_y ? history[0] : history[3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_x_re       <= '0;
      mul_x_im       <= '0;
      mul_y_re       <= '0;
      mul_y_im       <= '0;
      mul_conj       <= 1'b0;
      product_tag[0] <= '0;
    end else begin
      mul_x_re       <= arrive_issue ? 17'($signed(rf_rd_data[31:16])) : 17'd0;
      mul_x_im       <= arrive_issue ? 17'($signed(rf_rd_data[15:0]))  : 17'd0;
      mul_y_re       <= arrive_issue ? partner[31:16] : 16'd0;
      mul_y_im       <= arrive_issue ? partner[15:0]  : 16'd0;
      mul_conj       <= arrive_issue;
      product_tag[0] <= {arrive_issue, arrive_y};
    end
  end

  for (genvar i = 1; i <= MUL_LAT; i++) begin : g_product_tag
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        product_tag[i] <= '0;
      end else begin
        product_tag[i] <= product_tag[i - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Product rounding and coefficients
  // ---------------------------------------------------------------------------

  // The cross-power points have a magnitude of at most 32002, so a rounded
  // product always fits in 16 bits and is truncated without a clamp. An
  // assertion below checks this.
  logic               product_valid;
  logic               product_y;
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [15:0] round_fit_re;
  logic signed [15:0] round_fit_im;
  logic signed [12:0] estimate;
  logic        [12:0] estimate_near;
  logic        [5:0]  table_index;

  assign product_valid = product_tag[MUL_LAT][1];
  assign product_y     = product_tag[MUL_LAT][0];
  assign rounded_re    = (mul_p_re + 34'sd16384) >>> 15;
  assign rounded_im    = (mul_p_im + 34'sd16384) >>> 15;
  assign round_fit_re  = rounded_re[15:0];
  assign round_fit_im  = rounded_im[15:0];
  assign estimate      = product_y ? dy : dx;
  assign estimate_near = estimate + 13'sd16;
  assign table_index   = estimate_near[10:5];

  logic               round_valid;
  logic               round_y;
  logic signed [15:0] round_re;
  logic signed [15:0] round_im;
  logic signed [7:0]  coef_cos;
  logic signed [7:0]  coef_sin;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_y     <= 1'b0;
      round_re    <= '0;
      round_im    <= '0;
      coef_cos    <= '0;
      coef_sin    <= '0;
    end else begin
      round_valid <= product_valid;
      round_y     <= product_y;
      round_re    <= product_valid ? round_fit_re : 16'sd0;
      round_im    <= product_valid ? round_fit_im : 16'sd0;
      coef_cos    <= product_valid ? cosine(table_index) : 8'sd0;
      coef_sin    <= product_valid ? cosine(table_index + 6'd48) : 8'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Keep test
  // ---------------------------------------------------------------------------

  // Each 16 x 8 product is split into two 16 x 4 partial products, which are
  // added with the threshold test in the next stage, so that no stage holds
  // a whole multiply.
  logic               term_valid;
  logic               term_y;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [19:0] cos_high;
  logic signed [19:0] cos_low;
  logic signed [19:0] sin_high;
  logic signed [19:0] sin_low;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_y     <= 1'b0;
      term_re    <= '0;
      term_im    <= '0;
      cos_high   <= '0;
      cos_low    <= '0;
      sin_high   <= '0;
      sin_low    <= '0;
    end else begin
      term_valid <= round_valid;
      term_y     <= round_y;
      term_re    <= round_re;
      term_im    <= round_im;
      cos_high   <= round_re * $signed(coef_cos[7:4]);
      cos_low    <= round_re * $signed({1'b0, coef_cos[3:0]});
      sin_high   <= round_im * $signed(coef_sin[7:4]);
      sin_low    <= round_im * $signed({1'b0, coef_sin[3:0]});
    end
  end

  logic signed [24:0] alignment;
  logic               keep;

  assign alignment = (25'(cos_high) <<< 4) + 25'(cos_low) - (25'(sin_high) <<< 4) - 25'(sin_low);
  assign keep      = term_valid & (32'(alignment) >= KEEP_T);

  // ---------------------------------------------------------------------------
  // Sums and angle CORDIC
  // ---------------------------------------------------------------------------

  // The sums become the CORDIC vectors once the pass has been read. Every
  // change of a sum (a kept product, the sign fold, a rotation) is staged in
  // the addend registers and applied by one adder pair. The two vectors
  // rotate in turn, which leaves a full cycle for the variable shift.
  logic signed [27:0] sum_x_re;
  logic signed [27:0] sum_x_im;
  logic signed [27:0] sum_y_re;
  logic signed [27:0] sum_y_im;
  logic        [15:0] angle_x;
  logic        [15:0] angle_y;
  logic        [8:0]  count_x;
  logic        [8:0]  count_y;
  logic               turning;
  logic        [4:0]  turn;

  // controls from flops, because they fan out to every bit of both sums
  logic pass_begin;
  logic fold_x;
  logic fold_y;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pass_begin <= 1'b0;
      fold_x     <= 1'b0;
      fold_y     <= 1'b0;
    end else begin
      pass_begin <= start | pass_end;
      fold_x     <= run_q & (tick_q == SUM_AT - 11'd1);
      fold_y     <= run_q & (tick_q == SUM_AT);
    end
  end

  // vector stage, a fold at shift 0 or a shift by turn[4:1] of vector turn[0]
  // Iteration 15 adds atan(2^-15) = 0 to the angle, so the turns stop after
  // iteration 14 of the y vector.
  logic               vector_axis;
  logic               vector_fold;
  logic [3:0]         vector_step;
  logic signed [27:0] vector_re;
  logic signed [27:0] vector_im;
  logic signed [27:0] shifted_re;
  logic signed [27:0] shifted_im;
  logic               vector_down;

  assign vector_axis = fold_y | turn[0];
  assign vector_fold = fold_x | fold_y;
  assign vector_step = turn[4:1];
  assign vector_re   = vector_axis ? sum_y_re : sum_x_re;
  assign vector_im   = vector_axis ? sum_y_im : sum_x_im;
  assign shifted_re  = vector_re >>> vector_step;
  assign shifted_im  = vector_im >>> vector_step;
  assign vector_down = vector_fold ? vector_re[27] : vector_im[27];

  logic               addend_valid;
  logic               addend_axis;
  logic               addend_kept;
  logic               addend_fold;
  logic               addend_carry;
  logic signed [27:0] addend_re;
  logic signed [27:0] addend_im;
  logic        [15:0] addend_angle;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      turning      <= 1'b0;
      turn         <= '0;
      addend_valid <= 1'b0;
      addend_axis  <= 1'b0;
      addend_kept  <= 1'b0;
      addend_fold  <= 1'b0;
      addend_carry <= 1'b0;
      addend_re    <= '0;
      addend_im    <= '0;
      addend_angle <= '0;
    end else begin
      turning <= fold_y | (turning & (turn != 5'd29));
      turn    <= turning ? turn + 5'd1 : 5'd0;

      if (vector_fold) begin
        addend_valid <= 1'b1;
        addend_axis  <= vector_axis;
        addend_kept  <= 1'b0;
        addend_fold  <= 1'b1;
        addend_carry <= vector_down;
        addend_re    <= vector_down ? ~shifted_re : shifted_re;
        addend_im    <= vector_down ? ~shifted_im : shifted_im;
        addend_angle <= {vector_down, 15'd0};
      end else if (turning) begin
        addend_valid <= 1'b1;
        addend_axis  <= vector_axis;
        addend_kept  <= 1'b0;
        addend_fold  <= 1'b0;
        addend_carry <= vector_down;
        addend_re    <= vector_down ? ~shifted_im : shifted_im;
        addend_im    <= vector_down ? shifted_re : ~shifted_re;
        addend_angle <= vector_down ? 16'd0 - arctan(vector_step) : arctan(vector_step);
      end else begin
        addend_valid <= keep;
        addend_axis  <= term_y;
        addend_kept  <= keep;
        addend_fold  <= 1'b0;
        addend_carry <= 1'b0;
        addend_re    <= 28'(term_re);
        addend_im    <= 28'(term_im);
        addend_angle <= '0;
      end
    end
  end

  // adder stage, the carries add the LSB of a two's complement negation
  logic signed [27:0] held_re;
  logic signed [27:0] held_im;
  logic signed [27:0] base_re;
  logic signed [27:0] base_im;
  logic               carry_re;
  logic               carry_im;
  logic signed [27:0] total_re;
  logic signed [27:0] total_im;

  assign held_re  = addend_axis ? sum_y_re : sum_x_re;
  assign held_im  = addend_axis ? sum_y_im : sum_x_im;
  assign base_re  = addend_fold ? 28'sd0 : held_re;
  assign base_im  = addend_fold ? 28'sd0 : held_im;
  assign carry_re = addend_carry;
  assign carry_im = addend_fold ? addend_carry : (~addend_carry & ~addend_kept);
  assign total_re = base_re + addend_re + 28'(carry_re);
  assign total_im = base_im + addend_im + 28'(carry_im);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_x_re <= '0;
      sum_x_im <= '0;
      sum_y_re <= '0;
      sum_y_im <= '0;
    end else if (pass_begin) begin
      sum_x_re <= '0;
      sum_x_im <= '0;
      sum_y_re <= '0;
      sum_y_im <= '0;
    end else if (addend_valid & ~addend_axis) begin
      sum_x_re <= total_re;
      sum_x_im <= total_im;
    end else if (addend_valid) begin
      sum_y_re <= total_re;
      sum_y_im <= total_im;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_x <= '0;
      count_y <= '0;
    end else if (pass_begin) begin
      count_x <= '0;
      count_y <= '0;
    end else if (addend_kept & addend_axis) begin
      count_y <= count_y + 9'd1;
    end else if (addend_kept) begin
      count_x <= count_x + 9'd1;
    end
  end

  // angle, 2 pi = 65536
  logic        angle_write;
  logic [15:0] angle_held;
  logic [15:0] angle_next;

  assign angle_write = addend_valid & ~addend_kept;
  assign angle_held  = addend_axis ? angle_y : angle_x;
  assign angle_next  = (addend_fold ? 16'd0 : angle_held) + addend_angle;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      angle_x <= '0;
      angle_y <= '0;
    end else if (angle_write & addend_axis) begin
      angle_y <= angle_next;
    end else if (angle_write) begin
      angle_x <= angle_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate update
  // ---------------------------------------------------------------------------

  // The products span four bins, so their angle is -4 e and wraps every
  // 8 px. The residual from that prediction is registered, and a quarter of
  // it is taken from e in the next cycle, a correction of up to 4 px.
  logic        angle_x_ready;
  logic        angle_ready;
  logic        update_x;
  logic [15:0] angle_final;
  logic [15:0] angle_near;
  logic [12:0] angle_estimate;
  logic [12:0] residual;
  logic [12:0] residual_q;
  logic [13:0] residual_near;
  logic [12:0] estimate_held;
  logic [12:0] estimate_new;
  logic        enough_x;
  logic        enough_y;

  assign angle_x_ready  = run_q & (tick_q == X_ANGLE_AT);
  assign update_x       = run_q & (tick_q == Y_ANGLE_AT);
  assign angle_ready    = angle_x_ready | update_x;
  assign angle_final    = angle_x_ready ? angle_x : angle_y;
  assign angle_near     = angle_final + 16'd4;
  assign angle_estimate = angle_x_ready ? dx : dy;
  assign residual       = angle_near[15:3] + {angle_estimate[10:0], 2'b00};
  assign residual_near  = {residual_q[12], residual_q} + 14'd2;
  assign estimate_held  = update_x ? dx : dy;
  assign estimate_new   = estimate_held - {residual_near[13], residual_near[13:2]};
  assign enough_x       = 32'(count_x) >= NMIN;
  assign enough_y       = 32'(count_y) >= NMIN;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
    end else if (angle_ready) begin
      residual_q <= residual;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dx        <= '0;
      dy        <= '0;
      weak_flag <= 1'b0;
    end else if (start) begin
      dx        <= dx0;
      dy        <= dy0;
      weak_flag <= 1'b0;
    end else if (update_x) begin
      if (enough_x) begin
        dx <= estimate_new;
      end else begin
        weak_flag <= 1'b1;
      end
    end else if (pass_end) begin
      if (enough_y) begin
        dy <= estimate_new;
      end else begin
        weak_flag <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge gclk)
    if (rst_n) begin
      assert (!(start && run_q))
        else $error("pcr_refine: start while a run is in progress");
      assert (!product_valid || (rounded_re == 34'(round_fit_re) && rounded_im == 34'(round_fit_im)))
        else $error("pcr_refine: rounded product does not fit in 16 bits");
    end

endmodule
