// =============================================================================
// pcr_window.sv    pixel input, framing and Hann window
// =============================================================================

module pcr_window (
  input  logic        clk_raw,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_en,

  input  logic        px_valid,
  input  logic [23:0] px_data,
  input  logic        px_last,
  output logic        px_ready,

  input  logic        accept_ok,
  input  logic        hold,
  input  logic        bist_block,

  output logic        wake,
  output logic        in_idle,
  output logic        pair_last,
  output logic        pair_frame,
  output logic        frame_error,
  output logic        in_done,

  output logic        win_wr_en,
  output logic [9:0]  win_wr_idx,
  output logic [31:0] win_wr_data_a,
  output logic [31:0] win_wr_data_b
);

  // ---------------------------------------------------------------------------
  // Hann coefficients
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] hann(input logic [4:0] position);
    case (position)
      5'd0:    return 16'd0;
      5'd1:    return 16'd630;
      5'd2:    return 16'd2494;
      5'd3:    return 16'd5522;
      5'd4:    return 16'd9597;
      5'd5:    return 16'd14563;
      5'd6:    return 16'd20228;
      5'd7:    return 16'd26375;
      5'd8:    return 16'd32768;
      5'd9:    return 16'd39160;
      5'd10:   return 16'd45307;
      5'd11:   return 16'd50972;
      5'd12:   return 16'd55938;
      5'd13:   return 16'd60013;
      5'd14:   return 16'd63041;
      5'd15:   return 16'd64905;
      5'd16:   return 16'd65535;
      5'd17:   return 16'd64905;
      5'd18:   return 16'd63041;
      5'd19:   return 16'd60013;
      5'd20:   return 16'd55938;
      5'd21:   return 16'd50972;
      5'd22:   return 16'd45307;
      5'd23:   return 16'd39160;
      5'd24:   return 16'd32768;
      5'd25:   return 16'd26375;
      5'd26:   return 16'd20228;
      5'd27:   return 16'd14563;
      5'd28:   return 16'd9597;
      5'd29:   return 16'd5522;
      5'd30:   return 16'd2494;
      default: return 16'd630;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Port clock gate
  // ---------------------------------------------------------------------------

  logic        ready_q;
  logic        in_valid_q;
  logic        in_last_q;
  logic [23:0] in_data_q;
  logic [1:0]  fill_q;

  logic        accept;
  logic        port_enable;
  logic        port_clk;

  assign accept = px_valid & ready_q;

  // Only a beat taken now, a beat in the port register or a pop from the
  // skid moves the flops behind this gate. px_valid enters unregistered, so
  // that the first beat after a quiet spell is taken in the cycle in which it
  // is offered.
  assign port_enable = accept | in_valid_q | ((fill_q != 2'd0) & clk_en);

  pcr_clock_gate u_port_gate (
    .clk     (clk_raw),
    .en      (port_enable),
    .test_en (test_mode),
    .gclk    (port_clk)
  );

  pcr_observe u_port_observe (
    .clk   (clk_raw),
    .rst_n (rst_n),
    .d     (port_enable),
    .q     ()
  );

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  // Every beat taken at the port waits here for one cycle, in which the
  // framing below judges it. The data and px_last load on ready alone, so no
  // port input reaches these flops through more than an enable. They hold
  // while the gate is closed, which no reader sees, since each reads them
  // with in_valid_q.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
      in_data_q  <= '0;
    end else begin
      in_valid_q <= accept;
      if (ready_q) begin
        in_last_q <= px_last;
        in_data_q <= px_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Framing of the registered beat
  // ---------------------------------------------------------------------------

  logic [9:0] beat_q;
  logic       beat_end_q;
  logic       receiving_q;
  logic       discard_q;
  logic       frame_pending_q;

  logic       beat_is_end;
  logic       take_short;
  logic       take_end;
  logic       push;

  // The 1,024th beat is flagged from a flop of its own, to keep the pair
  // events clear of the beat counter's carry chain on their way east.
  assign beat_is_end = beat_end_q;
  assign take_short  = in_valid_q & ~discard_q & in_last_q & ~beat_is_end;
  assign take_end    = in_valid_q & ~discard_q & beat_is_end;
  assign push        = in_valid_q & ~discard_q & ~take_short;

  logic [9:0] beat_next;
  logic       receiving_next;
  logic       discard_next;
  logic       frame_pending_next;

  always_comb begin
    beat_next          = beat_q;
    receiving_next     = receiving_q;
    discard_next       = discard_q;
    frame_pending_next = frame_pending_q;
    if (in_valid_q && discard_q && in_last_q) begin
      discard_next = 1'b0;
    end
    if (take_short || take_end) begin
      beat_next      = '0;
      receiving_next = 1'b0;
    end else if (push) begin
      beat_next      = beat_q + 10'd1;
      receiving_next = 1'b1;
    end
    if (take_end && !in_last_q) begin
      discard_next = 1'b1;
    end
    if (take_end) begin
      frame_pending_next = 1'b0;
    end else if (take_short) begin
      frame_pending_next = 1'b1;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q          <= '0;
      beat_end_q      <= 1'b0;
      receiving_q     <= 1'b0;
      discard_q       <= 1'b0;
      frame_pending_q <= 1'b0;
    end else begin
      beat_q          <= beat_next;
      beat_end_q      <= &beat_next;
      receiving_q     <= receiving_next;
      discard_q       <= discard_next;
      frame_pending_q <= frame_pending_next;
    end
  end

  // The pair events are decoded from the port register rather than registered
  // again, so that they still come in the cycle after the port took the last
  // beat, where the frozen latency starts.
  assign pair_last   = take_end;
  assign pair_frame  = take_end & (~in_last_q | frame_pending_q);
  assign frame_error = take_short | (take_end & ~in_last_q);

  // ---------------------------------------------------------------------------
  // Two-beat skid register
  // ---------------------------------------------------------------------------

  logic [23:0] skid_data_q [2];
  logic [9:0]  skid_beat_q [2];
  logic        write_slot_q;
  logic        read_slot_q;

  logic [1:0]  waiting;
  logic        pop;
  logic        skid_empty;
  logic        skid_write;
  logic [1:0]  remaining;

  // beats in the skid and the port register that wait for the lookup stage
  assign waiting    = fill_q + {1'b0, push};
  assign skid_empty = (fill_q == 2'd0);

  // clk_en implies an open block gate, so the first stage below takes the
  // head beat on every edge where pop is high
  assign pop        = (waiting != 2'd0) & clk_en;
  assign remaining  = waiting - {1'b0, pop};

  // a pushed beat passes the skid when it is empty and popped at once
  assign skid_write = push & ~(skid_empty & pop);

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q[0] <= '0;
      skid_data_q[1] <= '0;
      skid_beat_q[0] <= '0;
      skid_beat_q[1] <= '0;
      write_slot_q   <= 1'b0;
      read_slot_q    <= 1'b0;
      fill_q         <= '0;
    end else begin
      if (skid_write) begin
        skid_data_q[write_slot_q] <= in_data_q;
        skid_beat_q[write_slot_q] <= beat_q;
        write_slot_q              <= ~write_slot_q;
      end
      if (pop && !skid_empty) begin
        read_slot_q <= ~read_slot_q;
      end
      fill_q <= remaining;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and wake, free-running
  // ---------------------------------------------------------------------------

  logic pipe_busy_q;
  logic pairs_open;
  logic ready_none;
  logic ready_more;
  logic ready_last;
  logic wake_none;
  logic wake_more;
  logic wake_last;

  assign pairs_open = accept_ok & ~hold & ~bist_block & ~pair_last;

  // The next ready and wake must count the beat now at the port. Each is
  // prepared from flops for no beat, a beat and a last beat, so px_valid and
  // px_last only pick one of the three. Wake also counts the beat that pop
  // hands to the lookup stage now, which pipe_busy_q shows only a cycle later.
  assign ready_none = (remaining != 2'd2) & (receiving_next | discard_next | pairs_open);
  assign ready_more = discard_next ? (remaining != 2'd2) : (remaining == 2'd0);

  // Ready stays low for one cycle after a short pair, so that framing errors
  // come at least two cycles apart and every one reaches the bus counters.
  assign ready_last = discard_next & (remaining != 2'd2) & (receiving_next | pairs_open);

  assign wake_none  = (remaining != 2'd0) | receiving_next | pop | pipe_busy_q;
  assign wake_more  = discard_next ? wake_none : 1'b1;
  assign wake_last  = discard_next ? wake_none : ((&beat_next) | (remaining != 2'd0) | pop | pipe_busy_q);

  always_ff @(posedge clk_raw or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      wake    <= 1'b0;
    end else begin
      ready_q <= accept ? (px_last ? ready_last : ready_more) : ready_none;
      wake    <= accept ? (px_last ? wake_last : wake_more) : wake_none;
    end
  end

  assign px_ready = ready_q;

  // a beat taken while discarding can never start a pair
  assign in_idle = ~wake & (~ready_q | discard_next);

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic gclk;

  pcr_clock_gate u_gate (
    .clk     (clk),
    .en      (clk_en | pipe_busy_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Coefficient lookup
  // ---------------------------------------------------------------------------

  logic        lookup_valid_q;
  logic [9:0]  lookup_beat_q;
  logic [11:0] lookup_a_q;
  logic [11:0] lookup_b_q;
  logic [15:0] weight_row_q;
  logic [15:0] weight_col_q;

  logic [23:0] head_data;
  logic [9:0]  head_beat;

  assign head_data = skid_empty ? in_data_q : skid_data_q[read_slot_q];
  assign head_beat = skid_empty ? beat_q : skid_beat_q[read_slot_q];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_beat_q  <= '0;
      lookup_a_q     <= '0;
      lookup_b_q     <= '0;
      weight_row_q   <= '0;
      weight_col_q   <= '0;
    end else begin
      lookup_valid_q <= pop;
      lookup_beat_q  <= head_beat;
      lookup_a_q     <= head_data[11:0];
      lookup_b_q     <= head_data[23:12];
      weight_row_q   <= hann(head_beat[9:5]);
      weight_col_q   <= hann(head_beat[4:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient product, two stages
  // ---------------------------------------------------------------------------

  logic        coef_valid_q;
  logic [9:0]  coef_beat_q;
  logic [11:0] coef_a_q;
  logic [11:0] coef_b_q;
  logic [15:0] coef_high_high_q;
  logic [15:0] coef_high_low_q;
  logic [15:0] coef_low_high_q;
  logic [15:0] coef_low_low_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_q     <= 1'b0;
      coef_beat_q      <= '0;
      coef_a_q         <= '0;
      coef_b_q         <= '0;
      coef_high_high_q <= '0;
      coef_high_low_q  <= '0;
      coef_low_high_q  <= '0;
      coef_low_low_q   <= '0;
    end else begin
      coef_valid_q     <= lookup_valid_q;
      coef_beat_q      <= lookup_beat_q;
      coef_a_q         <= lookup_a_q;
      coef_b_q         <= lookup_b_q;
      coef_high_high_q <= weight_row_q[15:8] * weight_col_q[15:8];
      coef_high_low_q  <= weight_row_q[15:8] * weight_col_q[7:0];
      coef_low_high_q  <= weight_row_q[7:0] * weight_col_q[15:8];
      coef_low_low_q   <= weight_row_q[7:0] * weight_col_q[7:0];
    end
  end

  logic        scale_valid_q;
  logic [9:0]  scale_beat_q;
  logic [11:0] scale_a_q;
  logic [11:0] scale_b_q;
  logic [15:0] scale_q;

  logic [31:0] coef_sum;

  assign coef_sum = {coef_high_high_q, coef_low_low_q} + {8'd0, coef_high_low_q, 8'd0}
                  + {8'd0, coef_low_high_q, 8'd0} + 32'd32768;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      scale_beat_q  <= '0;
      scale_a_q     <= '0;
      scale_b_q     <= '0;
      scale_q       <= '0;
    end else begin
      scale_valid_q <= coef_valid_q;
      scale_beat_q  <= coef_beat_q;
      scale_a_q     <= coef_a_q;
      scale_b_q     <= coef_b_q;
      scale_q       <= coef_sum[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel products, two stages
  // ---------------------------------------------------------------------------

  logic        pixel_valid_q;
  logic [9:0]  pixel_beat_q;
  logic [19:0] pixel_a_high_q;
  logic [19:0] pixel_a_low_q;
  logic [19:0] pixel_b_high_q;
  logic [19:0] pixel_b_low_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q  <= 1'b0;
      pixel_beat_q   <= '0;
      pixel_a_high_q <= '0;
      pixel_a_low_q  <= '0;
      pixel_b_high_q <= '0;
      pixel_b_low_q  <= '0;
    end else begin
      pixel_valid_q  <= scale_valid_q;
      pixel_beat_q   <= scale_beat_q;
      pixel_a_high_q <= scale_a_q * scale_q[15:8];
      pixel_a_low_q  <= scale_a_q * scale_q[7:0];
      pixel_b_high_q <= scale_b_q * scale_q[15:8];
      pixel_b_low_q  <= scale_b_q * scale_q[7:0];
    end
  end

  logic [27:0] sum_a;
  logic [27:0] sum_b;

  assign sum_a = {pixel_a_high_q, 8'd0} + {8'd0, pixel_a_low_q} + 28'd4096;
  assign sum_b = {pixel_b_high_q, 8'd0} + {8'd0, pixel_b_low_q} + 28'd4096;

  // ---------------------------------------------------------------------------
  // Buffer write port
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_wr_en     <= 1'b0;
      win_wr_idx    <= '0;
      win_wr_data_a <= '0;
      win_wr_data_b <= '0;
      in_done       <= 1'b0;
    end else begin
      win_wr_en     <= pixel_valid_q;
      win_wr_idx    <= pixel_valid_q ? pixel_beat_q : 10'd0;
      win_wr_data_a <= pixel_valid_q ? {1'b0, sum_a[27:13], 16'd0} : 32'd0;
      win_wr_data_b <= pixel_valid_q ? {1'b0, sum_b[27:13], 16'd0} : 32'd0;
      in_done       <= pixel_valid_q & (&pixel_beat_q);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_busy_q <= 1'b0;
    end else begin
      pipe_busy_q <= pop | lookup_valid_q | coef_valid_q | scale_valid_q | pixel_valid_q;
    end
  end

endmodule
