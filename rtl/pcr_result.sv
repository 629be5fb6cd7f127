// =============================================================================
// pcr_result.sv    record assembly and fixed-latency release
// =============================================================================

module pcr_result
  import pcr_pkg::*;
#(
  parameter int FFT_POINTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_en,

  input  logic        pair_last,
  input  logic        pair_frame,

  input  logic        fft_sat,
  input  logic        xp_sat,

  input  logic        peak_valid,
  input  logic [15:0] peak_height,
  input  logic        peak_nopeak,
  input  logic        peak_limit,
  input  logic        peak_fit,

  input  logic        rec_valid,
  input  logic [12:0] rec_dx,
  input  logic [12:0] rec_dy,
  input  logic        rec_weak,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        pending,
  output logic        result_event
);

  // The deadline counter is loaded in the cycle after the last beat was taken
  // and the release flop adds one more cycle, hence the offset of two.
  localparam logic [14:0] DEADLINE_LOAD = 15'(latency_of(FFT_POINTS) - 2);

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic busy_q;
  logic gclk;

  pcr_clock_gate u_gate (
    .clk     (clk),
    .en      (clk_en | busy_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Deadline slots
  // ---------------------------------------------------------------------------

  logic [7:0]  sequence_q;
  logic [1:0]  slot_active_q;
  logic [14:0] slot_count_q [2];
  logic [7:0]  slot_sequence_q [2];
  logic [1:0]  slot_frame_q;
  logic        load_slot_q;
  logic        release_slot_q;

  logic        release_now;
  logic [1:0]  slot_active_next;
  logic [14:0] slot_count_next [2];
  logic        release_slot_next;
  logic        release_next;
  logic        record_load_q;

  assign release_now = slot_active_q[release_slot_q] & (slot_count_q[release_slot_q] == 15'd1);

  always_comb begin
    slot_active_next = slot_active_q;
    if (release_now) begin
      slot_active_next[release_slot_q] = 1'b0;
    end
    if (pair_last) begin
      slot_active_next[load_slot_q] = 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_count_next[slot] = slot_count_q[slot];
      if (slot_active_q[slot]) begin
        slot_count_next[slot] = slot_count_q[slot] - 15'd1;
      end
    end
    if (pair_last) begin
      slot_count_next[load_slot_q] = DEADLINE_LOAD;
    end
  end

  // Release of the next cycle, from the next state of the slots, so that the
  // record gate enable comes from a flop.
  assign release_slot_next = release_slot_q ^ release_now;
  assign release_next      = slot_active_next[release_slot_next] & (slot_count_next[release_slot_next] == 15'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q         <= '0;
      slot_active_q      <= '0;
      slot_count_q[0]    <= '0;
      slot_count_q[1]    <= '0;
      slot_sequence_q[0] <= '0;
      slot_sequence_q[1] <= '0;
      slot_frame_q       <= '0;
      load_slot_q        <= 1'b0;
      release_slot_q     <= 1'b0;
      record_load_q      <= 1'b0;
    end else begin
      slot_active_q   <= slot_active_next;
      slot_count_q[0] <= slot_count_next[0];
      slot_count_q[1] <= slot_count_next[1];
      release_slot_q  <= release_slot_next;
      record_load_q   <= release_next;
      if (pair_last) begin
        slot_sequence_q[load_slot_q] <= sequence_q;
        slot_frame_q[load_slot_q]    <= pair_frame;
        load_slot_q                  <= ~load_slot_q;
        sequence_q                   <= sequence_q + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record assembly
  // ---------------------------------------------------------------------------

  logic        sat_seen_q;
  logic        record_ready_q;
  logic [12:0] record_dx_q;
  logic [12:0] record_dy_q;
  logic [15:0] record_height_q;
  logic        record_nopeak_q;
  logic        record_limit_q;
  logic        record_fit_q;
  logic        record_sat_q;
  logic        record_weak_q;

  // Saturation is collected from the previous peak fit to this one, which
  // spans the forward, cross-power and inverse phases of exactly one pair.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sat_seen_q      <= 1'b0;
      record_ready_q  <= 1'b0;
      record_dx_q     <= '0;
      record_dy_q     <= '0;
      record_height_q <= '0;
      record_nopeak_q <= 1'b0;
      record_limit_q  <= 1'b0;
      record_fit_q    <= 1'b0;
      record_sat_q    <= 1'b0;
      record_weak_q   <= 1'b0;
    end else begin
      if (peak_valid) begin
        sat_seen_q      <= 1'b0;
        record_height_q <= peak_height;
        record_nopeak_q <= peak_nopeak;
        record_limit_q  <= peak_limit;
        record_fit_q    <= peak_fit;
        record_sat_q    <= sat_seen_q | fft_sat | xp_sat;
      end else if (fft_sat || xp_sat) begin
        sat_seen_q <= 1'b1;
      end
      if (rec_valid) begin
        record_ready_q <= 1'b1;
        record_dx_q    <= rec_dx;
        record_dy_q    <= rec_dy;
        record_weak_q  <= rec_weak;
      end else if (release_now) begin
        record_ready_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------------

  logic [7:0] release_flags;

  always_comb begin
    release_flags              = '0;
    release_flags[FLAG_FRAME]  = slot_frame_q[release_slot_q];
    release_flags[FLAG_NOPEAK] = record_nopeak_q;
    release_flags[FLAG_LIMIT]  = record_limit_q;
    release_flags[FLAG_FIT]    = record_fit_q;
    release_flags[FLAG_SAT]    = record_sat_q;
    release_flags[FLAG_WEAK]   = record_weak_q;
  end

  // record gate and its observation flop
  logic clk_record;

  pcr_clock_gate u_record_gate (
    .clk     (gclk),
    .en      (record_load_q),
    .test_en (test_mode),
    .gclk    (clk_record)
  );

  logic record_observe_q;

  pcr_observe u_record_observe (
    .clk   (gclk),
    .rst_n (rst_n),
    .d     (record_load_q),
    .q     (record_observe_q)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      busy_q    <= 1'b0;
    end else begin
      res_valid <= release_now;
      busy_q    <= (|slot_active_next) | release_now;
    end
  end

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= {{3{record_dx_q[12]}}, record_dx_q,
                   {3{record_dy_q[12]}}, record_dy_q,
                   record_height_q,
                   slot_sequence_q[release_slot_q],
                   release_flags};
    end
  end

  assign pending      = busy_q;
  assign result_event = res_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!release_now || record_ready_q)
        else $error("pcr_result: record of sequence %0d not ready at its deadline", slot_sequence_q[release_slot_q]);
      assert (!pair_last || !slot_active_q[load_slot_q])
        else $error("pcr_result: third pair ended while two records are pending");
      assert (!rec_valid || !record_ready_q)
        else $error("pcr_result: new record before the previous one was released");
    end
  end

  // The record gate opens from a flop, so it must match the release exactly
  // in every cycle of the free clock.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (record_load_q == release_now)
        else $error("pcr_result: record gate enable %b in a cycle with release %b", record_load_q, release_now);
    end
  end

endmodule
