// =============================================================================
// pcr_seq.sv    schedule, block clock gate and BIST grant
// =============================================================================

module pcr_seq
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_core,

  input  logic       wake,
  input  logic       in_idle,
  input  logic       pair_last,
  input  logic       frame_error,
  input  logic       in_done,
  output logic       accept_ok,
  output logic       bist_block,

  input  logic       bist_cmd,
  input  logic       bist_start,

  output logic       fft_start,
  output logic       fft_inverse,
  output logic [3:0] fft_stage,
  output logic [1:0] fft_rd_buf,
  output logic [1:0] fft_wr_buf,
  input  logic       fft_done,
  input  logic       fft_busy,

  output logic       xp_start,
  input  logic       xp_done,
  input  logic       xp_busy,

  output logic       pk_snoop_clear,
  output logic       pk_snoop_en,
  output logic       pk_start,
  input  logic       pk_done,
  input  logic       pk_busy,

  output logic       rf_start,
  input  logic       rf_pass2_start,
  input  logic       rf_buf_free,
  input  logic       rf_done,
  input  logic       rf_busy,

  input  logic       res_pending,
  input  logic       result_event,

  output logic       bist_go,
  input  logic       bist_finished,
  input  logic       bist_busy,
  input  logic       bist_fail_in,
  output logic       bist_done,
  output logic       bist_fail,

  output logic       en_window,
  output logic       en_fft,
  output logic       en_banks,
  output logic       en_xpower,
  output logic       en_peak,
  output logic       en_refine,
  output logic       en_result,
  output logic       en_bist,
  output logic       sram_en,
  output logic       mul_ext,

  output logic       ev_tile,
  output logic       ev_result,
  output logic       ev_error,
  output logic       ev_bist,
  output logic       st_busy,
  output logic       st_bist_busy,
  output logic       st_bist_done,
  output logic       st_bist_fail
);

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_FWD_A,
    PH_FWD_B,
    PH_XPOWER,
    PH_INV,
    PH_PEAK
  } phase_t;

  // read and write buffer of each stage
  function automatic logic [3:0] stage_buffers(input phase_t phase, input logic [3:0] stage);
    logic [1:0] read_buf;
    logic [1:0] write_buf;
    if (phase == PH_INV) begin
      if (stage == 4'd0) begin
        read_buf  = 2'd2;
        write_buf = 2'd0;
      end else begin
        read_buf  = stage[0] ? 2'd0 : 2'd1;
        write_buf = stage[0] ? 2'd1 : 2'd0;
      end
    end else begin
      read_buf  = stage[0] ? 2'd2 : ((phase == PH_FWD_B) ? 2'd1 : 2'd0);
      write_buf = stage[0] ? ((phase == PH_FWD_B) ? 2'd1 : 2'd0) : 2'd2;
    end
    return {read_buf, write_buf};
  endfunction

  // ---------------------------------------------------------------------------
  // Block clock gate
  // ---------------------------------------------------------------------------

  logic block_en_q;

  pcr_clock_gate u_block_gate (
    .clk     (clk),
    .en      (block_en_q),
    .test_en (test_mode),
    .gclk    (clk_core)
  );

  // ---------------------------------------------------------------------------
  // Schedule, on the block clock
  // ---------------------------------------------------------------------------

  phase_t     phase_q;
  logic [3:0] stage_q;
  logic       pair_written_q;
  logic       buf_hold_q;
  logic       refine_busy_q;
  logic       seq_busy_q;

  phase_t     phase_next;
  logic [3:0] stage_next;
  logic       pair_written_next;
  logic       buf_hold_next;
  logic       refine_busy_next;
  logic       fft_go;
  logic       xp_go;
  logic       pk_go;
  logic       rf_go;
  logic       snoop_go;
  logic       buffers_free;
  logic       last_stage;

  assign buffers_free = ~buf_hold_q | rf_buf_free;
  assign last_stage   = (stage_q == 4'd9);

  always_comb begin
    phase_next        = phase_q;
    stage_next        = stage_q;
    pair_written_next = pair_written_q | in_done;
    fft_go            = 1'b0;
    xp_go             = 1'b0;
    pk_go             = 1'b0;
    rf_go             = 1'b0;

    case (phase_q)
      PH_IDLE: begin
        if ((pair_written_q || in_done) && buffers_free) begin
          phase_next        = PH_FWD_A;
          stage_next        = 4'd0;
          fft_go            = 1'b1;
          pair_written_next = 1'b0;
        end
      end
      PH_FWD_A, PH_FWD_B, PH_INV: begin
        if (fft_done) begin
          if (!last_stage) begin
            stage_next = stage_q + 4'd1;
            fft_go     = 1'b1;
          end else if (phase_q == PH_FWD_A) begin
            phase_next = PH_FWD_B;
            stage_next = 4'd0;
            fft_go     = 1'b1;
          end else if (phase_q == PH_FWD_B) begin
            phase_next = PH_XPOWER;
            xp_go      = 1'b1;
          end else begin
            phase_next = PH_PEAK;
            pk_go      = 1'b1;
          end
        end
      end
      PH_XPOWER: begin
        if (xp_done) begin
          phase_next = PH_INV;
          stage_next = 4'd0;
          fft_go     = 1'b1;
        end
      end
      PH_PEAK: begin
        if (pk_done) begin
          phase_next = PH_IDLE;
          rf_go      = 1'b1;
        end
      end
      default: begin
        phase_next = PH_IDLE;
      end
    endcase

    snoop_go = fft_go & (phase_next == PH_INV) & (stage_next == 4'd9);

    // refine owns buffer 2 and the multiplier from its start to buf_free
    buf_hold_next    = rf_go | (buf_hold_q & ~rf_buf_free);
    refine_busy_next = rf_go | (refine_busy_q & ~rf_done);
  end

  logic fft_need_q;
  logic fft_need_next;
  logic peak_need_q;
  logic peak_need_next;

  assign fft_need_next  = ((phase_next != PH_IDLE) & (phase_next != PH_PEAK)) | buf_hold_next;
  assign peak_need_next = snoop_go | pk_snoop_en | (phase_next == PH_PEAK);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_q        <= PH_IDLE;
      stage_q        <= '0;
      pair_written_q <= 1'b0;
      buf_hold_q     <= 1'b0;
      refine_busy_q  <= 1'b0;
      fft_start      <= 1'b0;
      fft_inverse    <= 1'b0;
      fft_stage      <= '0;
      fft_rd_buf     <= '0;
      fft_wr_buf     <= '0;
      xp_start       <= 1'b0;
      pk_start       <= 1'b0;
      rf_start       <= 1'b0;
      pk_snoop_clear <= 1'b0;
      pk_snoop_en    <= 1'b0;
    end else begin
      phase_q        <= phase_next;
      stage_q        <= stage_next;
      pair_written_q <= pair_written_next;
      buf_hold_q     <= buf_hold_next;
      refine_busy_q  <= refine_busy_next;
      fft_start      <= fft_go;
      xp_start       <= xp_go;
      pk_start       <= pk_go;
      rf_start       <= rf_go;
      pk_snoop_clear <= snoop_go;
      if (fft_go) begin
        fft_inverse              <= (phase_next == PH_INV);
        fft_stage                <= stage_next;
        {fft_rd_buf, fft_wr_buf} <= stage_buffers(phase_next, stage_next);
      end
      if (snoop_go) begin
        pk_snoop_en <= 1'b1;
      end else if (phase_q == PH_INV && last_stage && fft_done) begin
        pk_snoop_en <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit enables, on the block clock
  // ---------------------------------------------------------------------------

  // Each enable rises with its start pulse and falls one cycle after the
  // unit's phase ends, so that a done pulse is always clocked back to zero.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fft_need_q  <= 1'b0;
      peak_need_q <= 1'b0;
      en_fft      <= 1'b0;
      en_xpower   <= 1'b0;
      en_peak     <= 1'b0;
      en_refine   <= 1'b0;
      mul_ext     <= 1'b0;
      seq_busy_q  <= 1'b0;
    end else begin
      fft_need_q  <= fft_need_next;
      peak_need_q <= peak_need_next;
      en_fft      <= fft_need_next | fft_need_q;
      en_xpower   <= (phase_next == PH_XPOWER) | (phase_q == PH_XPOWER);
      en_peak     <= peak_need_next | peak_need_q;
      en_refine   <= refine_busy_next | refine_busy_q;
      mul_ext     <= (phase_next == PH_XPOWER) | buf_hold_next;
      seq_busy_q  <= (phase_next != PH_IDLE) | pair_written_next | refine_busy_next | fft_need_next
                   | en_fft | en_xpower | en_peak | en_refine;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST request and grant, ungated
  // ---------------------------------------------------------------------------

  logic bist_pin_q;
  logic bist_pin_seen_q;
  logic bist_cmd_q;
  logic bist_req_q;
  logic bist_run_q;
  logic bist_finished_q;

  logic bist_end;
  logic bist_request;
  logic bist_accept;
  logic bist_grant;
  logic bist_req_next;
  logic bist_run_next;
  logic core_quiet;

  // the controller holds its done level until the next start
  assign bist_end     = bist_finished & ~bist_finished_q;
  assign bist_request = (bist_pin_q & ~bist_pin_seen_q) | (bist_cmd & ~bist_cmd_q);
  assign bist_accept  = bist_request & ~bist_req_q & ~bist_run_q;

  // every pair taken at the port has released its record
  assign core_quiet = in_idle & ~seq_busy_q & ~res_pending
                    & ~fft_busy & ~xp_busy & ~pk_busy & ~rf_busy;

  assign bist_grant    = bist_req_q & core_quiet;
  assign bist_req_next = (bist_req_q & ~bist_grant) | bist_accept;
  assign bist_run_next = bist_grant | (bist_run_q & ~bist_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pin_q      <= 1'b0;
      bist_pin_seen_q <= 1'b0;
      bist_cmd_q      <= 1'b0;
      bist_req_q      <= 1'b0;
      bist_run_q      <= 1'b0;
      bist_finished_q <= 1'b0;
      bist_block      <= 1'b0;
      bist_go         <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      bist_pin_q      <= bist_start;
      bist_pin_seen_q <= bist_pin_q;
      bist_cmd_q      <= bist_cmd;
      bist_req_q      <= bist_req_next;
      bist_run_q      <= bist_run_next;
      bist_finished_q <= bist_finished;
      bist_block      <= bist_req_next | bist_run_next;
      bist_go         <= bist_grant;
      if (bist_accept) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (bist_end) begin
        bist_done <= 1'b1;
        bist_fail <= bist_fail_in;
      end
    end
  end

  assign en_bist = bist_run_q;

  // ---------------------------------------------------------------------------
  // Idle detection and ungated enables
  // ---------------------------------------------------------------------------

  logic block_need;
  logic mem_en_q;

  assign block_need = wake | seq_busy_q | res_pending | bist_req_q | bist_run_q
                    | fft_busy | xp_busy | pk_busy | rf_busy | bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_en_q <= 1'b0;
      en_window  <= 1'b0;
      en_result  <= 1'b0;
      mem_en_q   <= 1'b0;
      accept_ok  <= 1'b1;
      st_busy    <= 1'b0;
    end else begin
      block_en_q <= block_need;
      en_window  <= wake;
      en_result  <= wake | seq_busy_q | res_pending;
      mem_en_q   <= wake | seq_busy_q | bist_grant | bist_run_q | bist_busy;
      accept_ok  <= (accept_ok & ~pair_last) | rf_pass2_start;
      st_busy    <= wake | seq_busy_q | res_pending;
    end
  end

  assign en_banks = mem_en_q;
  assign sram_en  = mem_en_q;

  // ---------------------------------------------------------------------------
  // Events and status for the bus registers
  // ---------------------------------------------------------------------------

  // The bus clock samples a core level on every second core edge, so every
  // event is held for exactly two core cycles.
  logic [3:0] event_pulse;
  logic [3:0] event_seen_q;
  logic [3:0] event_level_q;

  assign event_pulse = {bist_end, frame_error, result_event, pair_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen_q  <= '0;
      event_level_q <= '0;
    end else begin
      event_seen_q  <= event_pulse;
      event_level_q <= event_pulse | event_seen_q;
    end
  end

  assign ev_tile   = event_level_q[0];
  assign ev_result = event_level_q[1];
  assign ev_error  = event_level_q[2];
  assign ev_bist   = event_level_q[3];

  assign st_bist_busy = bist_block;
  assign st_bist_done = bist_done;
  assign st_bist_fail = bist_fail;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The latency is constant only if a written pair starts its forward
  // transform in the next cycle.
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (!in_done || (phase_q == PH_IDLE && !pair_written_q && buffers_free))
        else $error("pcr_seq: written pair had to wait for the forward transform");
    end
  end

endmodule
