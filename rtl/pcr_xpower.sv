// =============================================================================
// pcr_xpower.sv    cross-power normalization by CORDIC
// =============================================================================

module pcr_xpower
  import pcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_en,

  input  logic        start,
  output logic        done,
  output logic        busy,
  output logic        sat,

  output logic        xp_rd_en,
  output logic [9:0]  xp_rd_idx,
  input  logic [31:0] xp_rd_data_a,
  input  logic [31:0] xp_rd_data_b,
  output logic        xp_wr_en,
  output logic [9:0]  xp_wr_idx,
  output logic [31:0] xp_wr_data,

  output logic [16:0] mul_x_re,
  output logic [16:0] mul_x_im,
  output logic [15:0] mul_y_re,
  output logic [15:0] mul_y_im,
  output logic        mul_conj,
  input  logic [33:0] mul_p_re,
  input  logic [33:0] mul_p_im
);

  // ---------------------------------------------------------------------------
  // CORDIC constants
  // ---------------------------------------------------------------------------

  localparam int                 ITERATIONS   = 14;
  localparam int                 TABLE_STEPS  = 5;
  localparam int                 CODE_BITS    = TABLE_STEPS + 1;
  localparam int                 FIRST_BITS   = 17;
  localparam logic signed [15:0] START_LENGTH = 16'sd19432;

  // The second rotator depends only on the sign of xr and the decisions, so
  // its first TABLE_STEPS iterations are folded into a constant table indexed
  // by {d[TABLE_STEPS-1:0], negative}.
  function automatic logic [31:0] rotate_start(input int code);
    logic signed [15:0] ur;
    logic signed [15:0] ui;
    logic signed [15:0] ur_next;
    ur = code[0] ? -START_LENGTH : START_LENGTH;
    ui = '0;
    for (int i = 0; i < TABLE_STEPS; i++) begin
      if (code[i + 1]) begin
        ur_next = ur - (ui >>> i);
        ui      = ui + (ur >>> i);
      end else begin
        ur_next = ur + (ui >>> i);
        ui      = ui - (ur >>> i);
      end
      ur = ur_next;
    end
    return {ur, ui};
  endfunction

  // Bits of xi entering each iteration. They hold the largest |xi| over every
  // input with a leading bit at 15, found by running the rotator on all of
  // them, so the narrower registers give the 18-bit result exactly. xr stays
  // between 0 and 76312, so 17 bits without sign hold it, and 16 bits before
  // the first iteration.
  function automatic int xi_bits(input int iteration);
    case (iteration)
      0:       return FIRST_BITS;
      1, 2:    return 16;
      3:       return 15;
      4, 5:    return 14;
      default: return 19 - iteration;
    endcase
  endfunction

  function automatic logic [5:0] bit_length(input logic [32:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 33; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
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

  assign busy = busy_q;

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  logic [RD_LAT-1:0] read_pending;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xp_rd_en  <= 1'b0;
      xp_rd_idx <= '0;
    end else if (start) begin
      xp_rd_en  <= 1'b1;
      xp_rd_idx <= '0;
    end else if (xp_rd_en) begin
      xp_rd_idx <= xp_rd_idx + 10'd1;
      if (&xp_rd_idx) begin
        xp_rd_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[RD_LAT-2:0], xp_rd_en};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands, X = B * conj(A)
  // ---------------------------------------------------------------------------

  logic [MUL_LAT-1:0] product_pending;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_x_re <= '0;
      mul_x_im <= '0;
      mul_y_re <= '0;
      mul_y_im <= '0;
      mul_conj <= 1'b0;
    end else if (read_pending[RD_LAT-1]) begin
      mul_x_re <= {xp_rd_data_b[31], xp_rd_data_b[31:16]};
      mul_x_im <= {xp_rd_data_b[15], xp_rd_data_b[15:0]};
      mul_y_re <= xp_rd_data_a[31:16];
      mul_y_im <= xp_rd_data_a[15:0];
      mul_conj <= 1'b1;
    end else begin
      mul_x_re <= '0;
      mul_x_im <= '0;
      mul_y_re <= '0;
      mul_y_im <= '0;
      mul_conj <= 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_pending <= '0;
    end else begin
      product_pending <= {product_pending[MUL_LAT-2:0], mul_conj};
    end
  end

  // ---------------------------------------------------------------------------
  // Leading bit
  // ---------------------------------------------------------------------------

  logic        product_valid;
  logic [33:0] magnitude;
  logic [5:0]  product_bits;

  assign product_valid = product_pending[MUL_LAT-1];

  // The product comes straight from the output register of the multiplier,
  // so the leading-bit search runs on it without a capture register. ~v for
  // negative v makes the OR of both parts carry the larger bit length.
  assign magnitude    = (mul_p_re ^ {34{mul_p_re[33]}}) | (mul_p_im ^ {34{mul_p_im[33]}});
  assign product_bits = bit_length(magnitude[32:0]);

  logic        norm_valid;
  logic        norm_zero;
  logic [5:0]  norm_shift;
  logic [33:0] norm_re;
  logic [33:0] norm_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_zero  <= 1'b0;
      norm_shift <= '0;
      norm_re    <= '0;
      norm_im    <= '0;
    end else begin
      norm_valid <= product_valid;
      norm_zero  <= int'(product_bits) <= XP_FLOOR_BITS;
      norm_shift <= 6'd33 - product_bits;
      norm_re    <= mul_p_re;
      norm_im    <= mul_p_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization shift
  // ---------------------------------------------------------------------------

  // Bits 33:18 of X << (33 - nb) equal X >>> (nb - 15) for nb >= 15 and
  // X << (15 - nb) below, so one left shifter serves both directions.
  logic [33:0] shifted_re;
  logic [33:0] shifted_im;

  assign shifted_re = norm_re << norm_shift;
  assign shifted_im = norm_im << norm_shift;

  logic        scaled_valid;
  logic        scaled_zero;
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_zero  <= 1'b0;
      scaled_re    <= '0;
      scaled_im    <= '0;
    end else begin
      scaled_valid <= norm_valid;
      scaled_zero  <= norm_zero;
      scaled_re    <= shifted_re[33:18];
      scaled_im    <= shifted_im[33:18];
    end
  end

  // ---------------------------------------------------------------------------
  // Half-plane rotation
  // ---------------------------------------------------------------------------

  logic signed [17:0]    stage_xr    [ITERATIONS-1];
  logic signed [17:0]    stage_xi    [ITERATIONS-1];
  logic signed [15:0]    stage_ur    [TABLE_STEPS:ITERATIONS-1];
  logic signed [15:0]    stage_ui    [TABLE_STEPS:ITERATIONS-1];
  logic [CODE_BITS-1:0]  stage_code  [TABLE_STEPS];
  logic [ITERATIONS-1:0] stage_valid;
  logic [ITERATIONS-1:0] stage_zero;
  logic [ITERATIONS-1:0] toward;
  logic                  last_toward;
  logic signed [15:0]    final_ur;
  logic signed [15:0]    final_ui;

  logic signed [17:0] wide_re;
  logic signed [17:0] wide_im;
  logic signed [17:0] turned_re;
  logic signed [17:0] turned_im;
  logic               negative;

  assign wide_re   = 18'(signed'(scaled_re));
  assign wide_im   = 18'(signed'(scaled_im));
  assign negative  = scaled_re[15];
  assign turned_re = negative ? -wide_re : wide_re;
  assign turned_im = negative ? -wide_im : wide_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_zero[0]  <= 1'b0;
      stage_code[0]  <= '0;
      stage_xr[0]    <= '0;
      stage_xi[0]    <= '0;
    end else begin
      stage_valid[0] <= scaled_valid;
      stage_zero[0]  <= scaled_zero;
      stage_code[0]  <= CODE_BITS'(negative);
      stage_xr[0]    <= 18'(turned_re[15:0]);
      stage_xi[0]    <= 18'(signed'(turned_im[FIRST_BITS-1:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Vectoring rotator
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_toward
    assign toward[i] = !stage_xi[i][17];
  end

  assign toward[ITERATIONS-1] = last_toward;

  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : g_vector
    localparam int NEXT_BITS = xi_bits(i + 1);

    logic signed [17:0] xi_next;

    assign xi_next = toward[i] ? stage_xi[i] - (stage_xr[i] >>> i) : stage_xi[i] + (stage_xr[i] >>> i);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[i + 1] <= 1'b0;
        stage_zero[i + 1]  <= 1'b0;
      end else begin
        stage_valid[i + 1] <= stage_valid[i];
        stage_zero[i + 1]  <= stage_zero[i];
      end
    end

    // the last iteration needs only the sign of xi
    if (i < ITERATIONS - 2) begin : g_full
      logic signed [17:0] xr_next;

      assign xr_next = toward[i] ? stage_xr[i] + (stage_xi[i] >>> i) : stage_xr[i] - (stage_xi[i] >>> i);

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          stage_xr[i + 1] <= '0;
          stage_xi[i + 1] <= '0;
        end else begin
          stage_xr[i + 1] <= 18'(xr_next[16:0]);
          stage_xi[i + 1] <= 18'(signed'(xi_next[NEXT_BITS-1:0]));
        end
      end
    end else begin : g_sign
      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          last_toward <= 1'b0;
        end else begin
          last_toward <= !xi_next[NEXT_BITS-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision code and start table
  // ---------------------------------------------------------------------------

  logic [31:0] start_table [2**CODE_BITS];

  for (genvar c = 0; c < 2**CODE_BITS; c++) begin : g_table
    localparam logic [31:0] ENTRY = rotate_start(c);
    assign start_table[c] = ENTRY;
  end

  for (genvar i = 0; i < TABLE_STEPS - 1; i++) begin : g_code
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        stage_code[i + 1] <= '0;
      end else begin
        stage_code[i + 1] <= stage_code[i] | (CODE_BITS'(toward[i]) << (i + 1));
      end
    end
  end

  logic [CODE_BITS-1:0] table_code;

  assign table_code = stage_code[TABLE_STEPS-1] | (CODE_BITS'(toward[TABLE_STEPS-1]) << TABLE_STEPS);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ur[TABLE_STEPS] <= '0;
      stage_ui[TABLE_STEPS] <= '0;
    end else begin
      stage_ur[TABLE_STEPS] <= start_table[table_code][31:16];
      stage_ui[TABLE_STEPS] <= start_table[table_code][15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Unit vector rotator
  // ---------------------------------------------------------------------------

  // Over every decision sequence |u| stays at or below 32004, so 16 bits give
  // the same result as the 18-bit reference and nothing can saturate.
  assign sat = 1'b0;

  for (genvar i = TABLE_STEPS; i < ITERATIONS; i++) begin : g_rotate
    logic signed [15:0] ur_next;
    logic signed [15:0] ui_next;

    assign ur_next = toward[i] ? stage_ur[i] - (stage_ui[i] >>> i) : stage_ur[i] + (stage_ui[i] >>> i);
    assign ui_next = toward[i] ? stage_ui[i] + (stage_ur[i] >>> i) : stage_ui[i] - (stage_ur[i] >>> i);

    if (i < ITERATIONS - 1) begin : g_stage
      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          stage_ur[i + 1] <= '0;
          stage_ui[i + 1] <= '0;
        end else begin
          stage_ur[i + 1] <= ur_next;
          stage_ui[i + 1] <= ui_next;
        end
      end
    end else begin : g_final
      assign final_ur = ur_next;
      assign final_ui = ui_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer 2 writes
  // ---------------------------------------------------------------------------

  logic last_valid;
  logic last_zero;

  assign last_valid = stage_valid[ITERATIONS-1];
  assign last_zero  = stage_zero[ITERATIONS-1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xp_wr_en   <= 1'b0;
      xp_wr_idx  <= '0;
      xp_wr_data <= '0;
    end else begin
      xp_wr_en   <= last_valid;
      xp_wr_idx  <= (last_valid && xp_wr_en) ? xp_wr_idx + 10'd1 : '0;
      xp_wr_data <= (last_valid && !last_zero) ? {final_ur, final_ui} : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Done and busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= xp_wr_en && (&xp_wr_idx);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= start
              | xp_rd_en
              | (|read_pending)
              | mul_conj
              | (|product_pending)
              | norm_valid
              | scaled_valid
              | (|stage_valid)
              | xp_wr_en
              | done;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge gclk) begin
    if (rst_n) begin
      assert (!(start && busy_q))
        else $error("pcr_xpower: start while points are in flight");
    end
  end

endmodule
