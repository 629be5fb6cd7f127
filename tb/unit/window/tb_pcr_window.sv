// =============================================================================
// tb_pcr_window.sv    pixel port gate against the free-running port
// =============================================================================

`timescale 1ns/1ps

module tb_pcr_window;

  // ---------------------------------------------------------------------------
  // Clock and settings
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;

  always #3.65 clk = ~clk;

  int seed = 1;
  int cycles = 200000;

  initial begin
    int state;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = seed;
    void'($urandom(state));
  end

  // ---------------------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------------------

  // The reference is the same RTL with every port flop on clk_raw, built by
  // the Makefile, so any difference between the two comes from the gate.
  logic        rst_n = 1'b0;
  logic        clk_en = 1'b0;
  logic        px_valid = 1'b0;
  logic [23:0] px_data = '0;
  logic        px_last = 1'b0;
  logic        accept_ok = 1'b1;
  logic        hold = 1'b0;
  logic        bist_block = 1'b0;

  logic        px_ready [2];
  logic        wake [2];
  logic        in_idle [2];
  logic        pair_last [2];
  logic        pair_frame [2];
  logic        frame_error [2];
  logic        in_done [2];
  logic        win_wr_en [2];
  logic [9:0]  win_wr_idx [2];
  logic [31:0] win_wr_data_a [2];
  logic [31:0] win_wr_data_b [2];

  pcr_window dut (
    .clk_raw       (clk),
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clk_en        (clk_en),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_last       (px_last),
    .px_ready      (px_ready[0]),
    .accept_ok     (accept_ok),
    .hold          (hold),
    .bist_block    (bist_block),
    .wake          (wake[0]),
    .in_idle       (in_idle[0]),
    .pair_last     (pair_last[0]),
    .pair_frame    (pair_frame[0]),
    .frame_error   (frame_error[0]),
    .in_done       (in_done[0]),
    .win_wr_en     (win_wr_en[0]),
    .win_wr_idx    (win_wr_idx[0]),
    .win_wr_data_a (win_wr_data_a[0]),
    .win_wr_data_b (win_wr_data_b[0])
  );

  pcr_window_free reference (
    .clk_raw       (clk),
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .clk_en        (clk_en),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_last       (px_last),
    .px_ready      (px_ready[1]),
    .accept_ok     (accept_ok),
    .hold          (hold),
    .bist_block    (bist_block),
    .wake          (wake[1]),
    .in_idle       (in_idle[1]),
    .pair_last     (pair_last[1]),
    .pair_frame    (pair_frame[1]),
    .frame_error   (frame_error[1]),
    .in_done       (in_done[1]),
    .win_wr_en     (win_wr_en[1]),
    .win_wr_idx    (win_wr_idx[1]),
    .win_wr_data_a (win_wr_data_a[1]),
    .win_wr_data_b (win_wr_data_b[1])
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  int failures = 0;
  int cycle = 0;
  int compared = 0;

  function automatic logic [127:0] outputs(input int side);
    return {px_ready[side], wake[side], in_idle[side], pair_last[side], pair_frame[side],
            frame_error[side], in_done[side], win_wr_en[side], win_wr_idx[side],
            win_wr_data_a[side], win_wr_data_b[side]};
  endfunction

  // The port data and px_last are compared only with a beat in the port
  // register, because the gated copy holds them while the reference loads
  // the idle port.
  logic [127:0] state_gated;
  logic [127:0] state_free;
  logic [24:0]  port_gated;
  logic [24:0]  port_free;

  assign state_gated = {dut.in_valid_q, dut.beat_q, dut.beat_end_q, dut.receiving_q, dut.discard_q,
                        dut.frame_pending_q, dut.skid_data_q[0], dut.skid_data_q[1],
                        dut.skid_beat_q[0], dut.skid_beat_q[1], dut.write_slot_q,
                        dut.read_slot_q, dut.fill_q};
  assign state_free  = {reference.in_valid_q, reference.beat_q, reference.beat_end_q,
                        reference.receiving_q, reference.discard_q, reference.frame_pending_q,
                        reference.skid_data_q[0], reference.skid_data_q[1],
                        reference.skid_beat_q[0], reference.skid_beat_q[1],
                        reference.write_slot_q, reference.read_slot_q, reference.fill_q};
  assign port_gated  = {dut.in_last_q, dut.in_data_q};
  assign port_free   = {reference.in_last_q, reference.in_data_q};

  // Each term of the enable counts the cycles in which it alone opens the
  // gate, so a run that never needed one of them cannot pass.
  int closed = 0;
  int alone_accept = 0;
  int alone_held = 0;
  int alone_pop = 0;

  logic term_accept;
  logic term_held;
  logic term_pop;

  assign term_accept = px_valid & px_ready[1];
  assign term_held   = reference.in_valid_q;
  assign term_pop    = (reference.fill_q != 2'd0) & clk_en;

  // Port and core events are sampled in mid-cycle for the next edge.
  logic taken_now = 1'b0;
  logic pair_end_now = 1'b0;
  logic wake_now = 1'b0;
  int   pairs_written = 0;

  always @(negedge clk) begin
    cycle++;
    taken_now    = px_valid && px_ready[0];
    pair_end_now = pair_last[0];
    wake_now     = wake[0];
    if (win_wr_en[0] && win_wr_idx[0] == 10'd1023)
      pairs_written++;
    if (rst_n) begin
      compared++;
      if (outputs(0) !== outputs(1)) begin
        failures++;
        if (failures <= 10)
          $display("FAIL cycle %0d: outputs %h, free-running %h", cycle, outputs(0), outputs(1));
      end
      if (state_gated !== state_free || (dut.in_valid_q && port_gated !== port_free)) begin
        failures++;
        if (failures <= 10)
          $display("FAIL cycle %0d: port flops %h %h, free-running %h %h", cycle, state_gated,
                   port_gated, state_free, port_free);
      end
      if (!dut.port_enable)
        closed++;
      if (term_accept && !term_held && !term_pop)
        alone_accept++;
      if (!term_accept && term_held && !term_pop)
        alone_held++;
      if (!term_accept && !term_held && term_pop)
        alone_pop++;
    end
  end

  // ---------------------------------------------------------------------------
  // Write scoreboard
  // ---------------------------------------------------------------------------

  // The expected writes come from the beats taken at the port and a framing
  // model of the bench's own, so a fault that both units share still shows.
  // A pair's beats are written in order at their own index, the last beat of
  // a short pair and the tail after a 1,024th beat are not written.
  function automatic longint hann(input logic [4:0] position);
    case (position)
      5'd0:    return 0;
      5'd1:    return 630;
      5'd2:    return 2494;
      5'd3:    return 5522;
      5'd4:    return 9597;
      5'd5:    return 14563;
      5'd6:    return 20228;
      5'd7:    return 26375;
      5'd8:    return 32768;
      5'd9:    return 39160;
      5'd10:   return 45307;
      5'd11:   return 50972;
      5'd12:   return 55938;
      5'd13:   return 60013;
      5'd14:   return 63041;
      5'd15:   return 64905;
      5'd16:   return 65535;
      5'd17:   return 64905;
      5'd18:   return 63041;
      5'd19:   return 60013;
      5'd20:   return 55938;
      5'd21:   return 50972;
      5'd22:   return 45307;
      5'd23:   return 39160;
      5'd24:   return 32768;
      5'd25:   return 26375;
      5'd26:   return 20228;
      5'd27:   return 14563;
      5'd28:   return 9597;
      5'd29:   return 5522;
      5'd30:   return 2494;
      default: return 630;
    endcase
  endfunction


  function automatic logic [31:0] windowed(input logic [9:0] index, input logic [11:0] pixel);
    longint coefficient;
    longint value;
    coefficient = (hann(index[9:5]) * hann(index[4:0]) + 32768) >> 16;
    value       = (longint'(pixel) * coefficient + 4096) >> 13;
    return {1'b0, 15'(value), 16'd0};
  endfunction

  logic [33:0] expected_writes [$];
  int          model_beat = 0;
  logic        model_discard = 1'b0;
  int          writes_checked = 0;
  int          short_pairs = 0;
  int          idle_failures = 0;

  // in_idle lets the sequencer hand the buffers to BIST, so it must stay low
  // until every kept beat has left the write port. Its failures print apart,
  // so that they cannot hide the first write failures.
  always @(negedge clk) begin
    if (!rst_n) begin
      expected_writes.delete();
      model_beat    = 0;
      model_discard = 1'b0;
    end else begin
      if (in_idle[0] && expected_writes.size() != 0) begin
        logic [33:0] oldest;
        oldest = expected_writes[0];
        idle_failures++;
        if (idle_failures <= 10)
          $display("FAIL cycle %0d: in_idle with %0d kept beats not written, next index %0d",
                   cycle, expected_writes.size(), oldest[33:24]);
      end
      if (win_wr_en[0]) begin
        logic [33:0] expected;
        writes_checked++;
        if (expected_writes.size() == 0) begin
          failures++;
          if (failures <= 10)
            $display("FAIL cycle %0d: write of index %0d with no beat to write", cycle, win_wr_idx[0]);
        end else begin
          expected = expected_writes.pop_front();
          if (win_wr_idx[0] !== expected[33:24] ||
              win_wr_data_a[0] !== windowed(expected[33:24], expected[11:0]) ||
              win_wr_data_b[0] !== windowed(expected[33:24], expected[23:12])) begin
            failures++;
            if (failures <= 10)
              $display("FAIL cycle %0d: write of index %0d (%h %h), expected index %0d (%h %h)",
                       cycle, win_wr_idx[0], win_wr_data_a[0], win_wr_data_b[0], expected[33:24],
                       windowed(expected[33:24], expected[11:0]),
                       windowed(expected[33:24], expected[23:12]));
          end
        end
      end
      if (px_valid && px_ready[0]) begin
        if (model_discard) begin
          model_discard = !px_last;
        end else if (px_last && model_beat < 1023) begin
          model_beat = 0;
          short_pairs++;
        end else begin
          expected_writes.push_back({10'(model_beat), px_data});
          if (model_beat == 1023) begin
            model_beat    = 0;
            model_discard = !px_last;
          end else begin
            model_beat++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // The sequencer opens the window one cycle after wake. Stalls hold clk_en
  // low for a cycle now and then, so beats wait in the skid with the port
  // quiet. accept_ok falls at a pair's end and rises some time later.
  int stall_percent = 0;
  int accept_wait = 0;
  bit directed = 1'b0;

  always @(posedge clk) begin
    #0.5;
    if (!directed)
      clk_en = wake_now && ($urandom_range(99) >= stall_percent);
    if (!rst_n) begin
      accept_ok   = 1'b1;
      accept_wait = 0;
    end else if (pair_end_now) begin
      accept_ok   = 1'b0;
      accept_wait = $urandom_range(300, 10);
    end else if (!accept_ok) begin
      accept_wait--;
      if (accept_wait <= 0)
        accept_ok = 1'b1;
    end
    if (!directed && $urandom_range(999) == 0)
      hold = ~hold;
    if (!directed && $urandom_range(1999) == 0)
      bist_block = ~bist_block;
  end

  // ---------------------------------------------------------------------------
  // Pixel source
  // ---------------------------------------------------------------------------

  // A beat stays offered until it is taken, unless the source withdraws it.
  // Pairs are mostly whole, some end early and some carry px_last only
  // after their 1,024th beat.
  int gap_percent = 0;
  int beat = 0;
  int pair_length = 1024;
  int beats_taken = 0;

  task automatic next_pair();
    int kind;
    kind = $urandom_range(9);
    if (kind == 0)
      pair_length = $urandom_range(1023, 1);
    else if (kind == 1)
      pair_length = 1024 + $urandom_range(40, 1);
    else
      pair_length = 1024;
    beat = 0;
  endtask

  always @(posedge clk) begin
    #0.5;
    if (taken_now) begin
      beats_taken++;
      beat++;
      if (beat == pair_length)
        next_pair();
    end
    if (directed) begin
      // the directed sequence drives the port
    end else if (taken_now || !px_valid || $urandom_range(99) < 3) begin
      px_valid = $urandom_range(99) >= gap_percent;
      px_last  = beat + 1 == pair_length;
      px_data  = $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset with a beat in the skid
  // ---------------------------------------------------------------------------

  // Two beats fill the skid with the window stopped and one of them leaves,
  // so the skid's read and write slots differ when the core reset comes. The
  // next pair starts from idle through the skid and must be written in order,
  // and it is a short pair, so its last beat must not be written.
  task automatic skid_reset();
    int wait_cycles;
    directed = 1'b1;
    @(posedge clk);
    #0.5;
    clk_en     = 1'b0;
    hold       = 1'b0;
    bist_block = 1'b0;
    px_valid   = 1'b1;
    px_last    = 1'b0;
    px_data    = $urandom;
    wait_cycles = 0;
    while (!(dut.fill_q == 2'd2 && !dut.in_valid_q) && wait_cycles < 100) begin
      @(posedge clk);
      #0.5;
      if (taken_now)
        px_data = $urandom;
      wait_cycles++;
    end
    px_valid = 1'b0;
    clk_en   = 1'b1;
    @(posedge clk);
    #0.5;
    clk_en = 1'b0;
    repeat (8)
      @(posedge clk);
    #0.5;
    if (dut.fill_q != 2'd1 || dut.read_slot_q == dut.write_slot_q) begin
      failures++;
      $display("FAIL skid not left with one beat before the reset (fill %0d, slots %b %b)",
               dut.fill_q, dut.read_slot_q, dut.write_slot_q);
    end
    rst_n = 1'b0;
    repeat (20)
      @(posedge clk);
    #0.5;
    rst_n = 1'b1;

    // the first pair after it is short, so that every run has one
    beat        = 0;
    pair_length = $urandom_range(1023, 40);
    directed    = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Short pair after a source gap
  // ---------------------------------------------------------------------------

  // A pair from idle stops for some cycles, long enough for the window
  // pipeline to empty, and ends short two beats later. The first of those two
  // is still in the pipeline when the port sees the short end, and in_idle
  // must wait for its write.
  task automatic directed_cycle();
    @(posedge clk);
    #0.5;
    clk_en = wake_now;
  endtask

  task automatic offer_beat(input logic last);
    px_valid = 1'b1;
    px_last  = last;
    px_data  = $urandom;
    directed_cycle();
    while (!taken_now)
      directed_cycle();
    px_valid = 1'b0;
    px_last  = 1'b0;
  endtask

  task automatic short_after_gap(input int gap);
    directed   = 1'b1;
    hold       = 1'b0;
    bist_block = 1'b0;
    for (int k = 0; k < 20; k++)
      offer_beat(1'b0);
    repeat (gap)
      directed_cycle();
    offer_beat(1'b0);
    offer_beat(1'b1);
    repeat (20)
      directed_cycle();
    directed = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Phases change the gap and stall rates, from a busy port to long quiet
  // spells, and some end in a core reset of at least 16 cycles.
  initial begin
    int phase_cycles;
    next_pair();
    repeat (20)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    short_after_gap(6);
    short_after_gap(30);
    skid_reset();
    while (cycle < cycles) begin
      gap_percent   = $urandom_range(3) == 0 ? 0 : $urandom_range(99);
      stall_percent = $urandom_range(1) == 0 ? 0 : $urandom_range(30);
      phase_cycles  = $urandom_range(6000, 200);
      repeat (phase_cycles)
        @(posedge clk);
      if ($urandom_range(7) == 0) begin
        #1;
        rst_n = 1'b0;
        repeat ($urandom_range(40, 16))
          @(posedge clk);
        #1;
        rst_n = 1'b1;
        next_pair();
      end
    end

    $display("seed %0d, %0d cycles compared, gate closed in %0d, beats taken %0d, pairs written %0d",
             seed, compared, closed, beats_taken, pairs_written);
    $display("cycles opened by one term alone: accept %0d, port register %0d, skid pop %0d",
             alone_accept, alone_held, alone_pop);
    $display("writes checked %0d, short pairs %0d, in_idle failures %0d", writes_checked, short_pairs,
             idle_failures);
    if (closed == 0 || alone_accept == 0 || alone_held == 0 || alone_pop == 0 || pairs_written == 0 ||
        short_pairs == 0) begin
      $display("FAIL the run did not reach every case of the gate");
      failures++;
    end
    failures += idle_failures;
    if (failures == 0)
      $display("PASS tb_pcr_window");
    else
      $display("FAIL tb_pcr_window, %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_pcr_window timeout");
    $finish;
  end

endmodule
