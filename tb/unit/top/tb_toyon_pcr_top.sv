// =============================================================================
// tb_toyon_pcr_top.sv    top-level smoke test against the model
// =============================================================================

`timescale 1ns/1ps

module tb_toyon_pcr_top #(
  parameter int FFT_POINTS = 2
);

  localparam real CLK_PERIOD    = 7.299;
  localparam int  MAX_PAIRS     = 64;
  localparam int  LATENCY_BOUND = (FFT_POINTS == 4) ? 12000 : 19500;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  logic        px_valid = 1'b0;
  logic        px_ready;
  logic [23:0] px_data = '0;
  logic        px_last = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [8:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // bus clock is the core clock divided by two, rising edges aligned
  always @(posedge clk) s_axi_aclk <= ~s_axi_aclk;

  toyon_pcr #(
    .FFT_POINTS (FFT_POINTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_last       (px_last),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Test data and beat stream
  // ---------------------------------------------------------------------------

  logic [23:0] pixels  [MAX_PAIRS * 1024];
  logic [63:0] records [MAX_PAIRS];

  logic [23:0] stream_data [$];
  bit          stream_last [$];
  bit          stream_first [$];
  bit          stream_end [$];
  bit          stream_kept [$];
  int          stream_gap [$];
  logic [63:0] expected [$];

  int          records_planned = 0;
  bit          frame_pending = 1'b0;
  int          failures = 0;

  // kept marks a beat that the window must write to the buffers
  function automatic void push_beat(input logic [23:0] data, input bit last, input bit first, input bit pair_end,
                                    input bit kept);
    stream_data.push_back(data);
    stream_last.push_back(last);
    stream_first.push_back(first);
    stream_end.push_back(pair_end);
    stream_kept.push_back(kept);
    stream_gap.push_back(0);
  endfunction

  function automatic void expect_record(input int index, input bit frame);
    logic [63:0] word;
    word       = records[index];
    word[15:8] = 8'(records_planned);
    word[0]    = frame;
    expected.push_back(word);
    records_planned = records_planned + 1;
  endfunction

  // a complete pair, with or without px_last on its 1024th beat
  function automatic void add_pair(input int index, input bit with_last);
    for (int k = 0; k < 1024; k++) begin
      push_beat(pixels[index * 1024 + k], with_last && k == 1023, k == 0, k == 1023, 1'b1);
    end
    expect_record(index, frame_pending | ~with_last);
    frame_pending = 1'b0;
  endfunction

  // a pair cut short by px_last on its beat number length - 1
  function automatic void add_short(input int index, input int length);
    for (int k = 0; k < length; k++) begin
      push_beat(pixels[index * 1024 + k], k == length - 1, 1'b0, 1'b0, k != length - 1);
    end
    frame_pending = 1'b1;
  endfunction

  // beats after a pair without px_last, dropped up to the next px_last
  function automatic void add_tail(input int length);
    for (int k = 0; k < length; k++) begin
      push_beat(24'hFFFFFF, k == length - 1, 1'b0, 1'b0, 1'b0);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Pixel source
  // ---------------------------------------------------------------------------

  longint first_beat_cycle [$];
  longint last_beat_cycle [$];
  int     next_beat = 0;
  bit     source_on = 1'b0;
  bit     beat_taken = 1'b0;

  // DUT state is sampled at the falling edge. Flops behind the clock gates
  // update in a simulator delta after the core clock edge, so a read at the
  // rising edge could see either value.
  always @(negedge clk) begin
    beat_taken = px_valid & px_ready;
    if (beat_taken && stream_first[next_beat]) begin
      first_beat_cycle.push_back(cycle);
    end
    if (beat_taken && stream_end[next_beat]) begin
      last_beat_cycle.push_back(cycle);
    end
  end

  // The source offers the next beat in the cycle after each accepted one,
  // which is the fastest rate the port allows, unless the stream asks for a
  // gap of some cycles with px_valid low before that beat.
  int     gap_left = 0;

  always @(posedge clk) begin
    if (beat_taken) begin
      next_beat = next_beat + 1;
      gap_left  = (next_beat < stream_gap.size()) ? stream_gap[next_beat] : 0;
    end
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      px_valid <= 1'b0;
      px_data  <= '0;
      px_last  <= 1'b0;
    end else if (source_on && next_beat < stream_data.size()) begin
      px_valid <= 1'b1;
      px_data  <= stream_data[next_beat];
      px_last  <= stream_last[next_beat];
    end else begin
      px_valid <= 1'b0;
      px_data  <= '0;
      px_last  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Record ready time, seen inside the result unit
  // ---------------------------------------------------------------------------

  longint ready_cycle [$];
  logic   ready_seen = 1'b0;

  always @(negedge clk) begin
    ready_seen <= dut.u_result.record_ready_q;
    if (rst_n && dut.u_result.record_ready_q && !ready_seen) begin
      ready_cycle.push_back(cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule trace of the first pair
  // ---------------------------------------------------------------------------

  int     records_seen = 0;
  bit     trace_done [string];

  task automatic note(input string name);
    if (!trace_done.exists(name) && records_seen == 0 && last_beat_cycle.size() > 0) begin
      trace_done[name] = 1'b1;
      $display("TRACE %-16s cycle %0d  (+%0d after last beat)", name, cycle, cycle - last_beat_cycle[0]);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_window.in_done)                          note("in_done");
      if (dut.u_seq.fft_start && dut.u_seq.phase_q == 1) note("fwd_a_start");
      if (dut.u_seq.fft_start && dut.u_seq.phase_q == 2) note("fwd_b_start");
      if (dut.u_seq.xp_start)                            note("xpower_start");
      if (dut.u_seq.xp_done)                             note("xpower_done");
      if (dut.u_seq.fft_start && dut.u_seq.phase_q == 4) note("inverse_start");
      if (dut.u_seq.pk_start)                            note("peak_start");
      if (dut.u_seq.pk_done)                             note("peak_done");
      if (dut.u_seq.rf_start)                            note("refine_start");
      if (dut.u_seq.rf_pass2_start)                      note("refine_pass2");
      if (dut.u_seq.rf_buf_free)                         note("refine_buf_free");
      if (dut.u_seq.rf_done)                             note("refine_done");
      if (res_valid)                                     note("res_valid");
    end
  end

  longint stage_begin = 0;
  bit     stage_traced = 1'b0;

  always @(negedge clk) begin
    if (rst_n && dut.u_seq.fft_start) begin
      stage_begin = cycle;
    end
    if (rst_n && dut.u_seq.fft_done && !stage_traced) begin
      $display("TRACE fft stage start to done %0d cycles", cycle - stage_begin);
      stage_traced = 1'b1;
    end
  end

  // The next pair's forward transform must not wait for the re-estimator,
  // so its in_done has to come after the previous pair's buf_free.
  longint buf_free_cycle = -1;

  always @(negedge clk) begin
    if (rst_n && dut.u_seq.rf_buf_free) begin
      buf_free_cycle = cycle;
    end
    if (rst_n && dut.u_window.in_done && buf_free_cycle >= 0) begin
      $display("FIGURE in_done_after_buf_free %0d", cycle - buf_free_cycle);
      buf_free_cycle = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Record checks
  // ---------------------------------------------------------------------------

  longint      latency_seen = -1;
  longint      release_cycle [$];
  logic [31:0] latency_value = '0;

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      logic [63:0] want;
      longint      latency;
      want    = (records_seen < expected.size()) ? expected[records_seen] : 64'hx;
      latency = cycle - last_beat_cycle[records_seen];
      release_cycle.push_back(cycle);
      $display("RECORD %0d  got %016h  expected %016h  latency %0d  ready %0d before release",
               records_seen, res_data, want, latency, cycle - ready_cycle[records_seen]);
      if (res_data !== want) begin
        $display("FAIL record %0d differs from the model", records_seen);
        failures = failures + 1;
      end
      if (latency != longint'(latency_value)) begin
        $display("FAIL record %0d latency %0d, LATENCY reads %0d", records_seen, latency, latency_value);
        failures = failures + 1;
      end
      latency_seen = latency;
      records_seen = records_seen + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer ownership between window and BIST
  // ---------------------------------------------------------------------------

  // Every beat that the window keeps must have reached its write port by the
  // cycle of the BIST grant, and no window write may come while BIST runs or
  // while the controller drives buffer 0 or 1, which the window writes.
  int kept_taken = 0;
  int window_writes = 0;
  int ownership_errors = 0;

  task automatic ownership_error(input string message);
    ownership_errors = ownership_errors + 1;
    failures = failures + 1;
    if (ownership_errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (px_valid && px_ready && stream_kept[next_beat]) begin
        kept_taken = kept_taken + 1;
      end
      if (dut.win_wr_en) begin
        window_writes = window_writes + 1;
      end
      if (dut.u_seq.bist_grant && window_writes != kept_taken) begin
        ownership_error($sformatf("BIST granted with %0d beats taken and %0d written", kept_taken, window_writes));
      end
      if (dut.win_wr_en && dut.en_bist) begin
        ownership_error($sformatf("window write of index %0d while BIST runs", dut.win_wr_idx));
      end
      if (dut.win_wr_en && ((|dut.bist_en[1:0]) || (|dut.bist_men[1:0]))) begin
        ownership_error($sformatf("window write of index %0d meets BIST enables %b %b",
                                  dut.win_wr_idx, dut.bist_en, dut.bist_men));
      end
    end
  end

  // The macro takes no access in the cycle before, of and after a change of
  // A_BIST_EN, and no A_MEN while A_BIST_EN is high.
  for (genvar b = 0; b < 3; b++) begin : g_rule_buffer
    for (genvar k = 0; k < 4; k++) begin : g_rule_bank
      logic bist_mode_q = 1'b0;
      logic access_q = 1'b0;
      logic change_q = 1'b0;

      always @(negedge clk) begin
        logic functional;
        logic bist_mode;
        logic access;
        logic change;
        functional = dut.u_banks.g_buf[b].g_bank[k].u_bank.macro_men;
        bist_mode  = dut.u_banks.g_buf[b].g_bank[k].u_bank.bist_en_q;
        access     = functional | dut.u_banks.g_buf[b].g_bank[k].u_bank.macro_bist_men;
        change     = bist_mode != bist_mode_q;
        if (rst_n && functional && bist_mode) begin
          ownership_error($sformatf("buffer %0d bank %0d A_MEN while A_BIST_EN is high", b, k));
        end
        if (rst_n && ((access && (change || change_q)) || (access_q && change))) begin
          ownership_error($sformatf("buffer %0d bank %0d access next to an A_BIST_EN change", b, k));
        end
        bist_mode_q = bist_mode;
        access_q    = access;
        change_q    = change;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus access
  // ---------------------------------------------------------------------------

  // Tasks wake a little after each bus edge and drive with blocking
  // assignments, so a handshake is judged on the values held before the edge.
  localparam real SETTLE = 0.5;

  task automatic bus_edge();
    @(posedge s_axi_aclk);
    #(SETTLE);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    logic address_taken;
    logic data_taken;
    logic response_seen;
    bus_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    response_seen = 1'b0;
    while (!response_seen) begin
      address_taken = address_taken | (s_axi_awvalid & s_axi_awready);
      data_taken    = data_taken | (s_axi_wvalid & s_axi_wready);
      response_seen = s_axi_bvalid;
      bus_edge();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid  = 1'b0;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    logic taken;
    logic returned;
    bus_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    returned      = 1'b0;
    while (!returned) begin
      taken    = s_axi_arvalid & s_axi_arready;
      returned = s_axi_rvalid;
      value    = s_axi_rdata;
      bus_edge();
      if (taken) s_axi_arvalid = 1'b0;
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    bus_read(address, value);
    $display("REGISTER %s %h", name, value);
    if (value !== want) begin
      $display("FAIL %s is %08h, expected %08h", name, value, want);
      failures = failures + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  task automatic send_and_wait();
    source_on = 1'b1;
    wait (records_seen == records_planned);
    repeat (10) @(posedge clk);
  endtask

  task automatic request_bist(input bit by_pin);
    if (by_pin) begin
      @(posedge clk);
      bist_start <= 1'b1;
      repeat (3) @(posedge clk);
      bist_start <= 1'b0;
    end else begin
      bus_write(12'h008, 32'h1);
    end
  endtask

  task automatic finish_bist(input longint begin_cycle, input string how);
    repeat (4) @(posedge clk);
    if (bist_done) begin
      $display("FAIL bist_done still high after the request");
      failures = failures + 1;
    end
    wait (bist_done);
    $display("BIST %s done after %0d cycles, bist_fail %0b", how, cycle - begin_cycle, bist_fail);
    if (bist_fail) begin
      failures = failures + 1;
    end
    check_register("BIST_MAP", 12'h028, 32'h0);
    check_register("STATUS", 12'h00C, 32'h4);
  endtask

  // The bus clock rises on the next core edge in phase 0 and falls on it in
  // phase 1. Returns just after a falling core edge.
  task automatic align_to_bus(input bit phase);
    @(negedge clk);
    while (s_axi_aclk !== phase) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_bist_start();
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
  endtask

  // BIST must pass with no beat of the next pair taken while it runs.
  task automatic await_bist(input longint begin_cycle);
    wait (bist_done);
    $display("BIST done after %0d cycles, bist_fail %0b", cycle - begin_cycle, bist_fail);
    if (bist_fail) begin
      failures = failures + 1;
    end
    if (first_beat_cycle.size() != 0) begin
      $display("FAIL a beat of the next pair was taken before BIST was done");
      failures = failures + 1;
    end
    check_register("BIST_MAP", 12'h028, 32'h0);
  endtask

  task automatic print_figures();
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE ready_cycles %0d", ready_cycle[0] - last_beat_cycle[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  string test_name;
  string pairs_file;
  string records_file;
  int    first_pair;
  int    pair_count;
  string request;
  int    phase;
  int    gap;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "pairs";
    if (!$value$plusargs("pairs_file=%s", pairs_file)) pairs_file = "tests/cases/pairs.hex";
    if (!$value$plusargs("records_file=%s", records_file)) records_file = "tests/cases/records.hex";
    if (!$value$plusargs("first=%d", first_pair)) first_pair = 0;
    if (!$value$plusargs("count=%d", pair_count)) pair_count = 2;
    if (!$value$plusargs("request=%s", request)) request = "pin";
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 6;
    if (request != "pin" && request != "command") begin
      $display("FAIL unknown request %s", request);
      failures = failures + 1;
    end
    $readmemh(pairs_file, pixels);
    $readmemh(records_file, records);

    repeat (20) @(posedge clk);
    rst_n         <= 1'b1;
    s_axi_aresetn <= 1'b1;
    repeat (5) @(posedge clk);

    // LATENCY within the bound of this width
    bus_read(12'h030, latency_value);
    $display("REGISTER LATENCY %0d at FFT_POINTS %0d", latency_value, FFT_POINTS);
    if (latency_value > LATENCY_BOUND) begin
      $display("FAIL LATENCY %0d is over the bound of %0d", latency_value, LATENCY_BOUND);
      failures = failures + 1;
    end

    case (test_name)

      // pairs back to back at the fastest rate
      "pairs": begin
        for (int n = 0; n < pair_count; n++) begin
          add_pair(first_pair + n, 1'b1);
        end
        send_and_wait();
        if (pair_count > 1) begin
          $display("FIGURE tile_period_cycles %0d", first_beat_cycle[1] - first_beat_cycle[0]);
        end
        print_figures();
      end

      // BIST from idle by pin and by command, then one pair
      "bist": begin
        longint begin_cycle;
        begin_cycle = cycle;
        request_bist(1'b1);
        finish_bist(begin_cycle, "pin");
        begin_cycle = cycle;
        request_bist(1'b0);
        finish_bist(begin_cycle, "command");
        add_pair(first_pair, 1'b1);
        send_and_wait();
        print_figures();
      end

      // short pair, pair without px_last and its discarded tail
      "framing": begin
        add_short(first_pair, 300);
        add_pair(first_pair + 1, 1'b1);
        add_pair(first_pair + 2, 1'b0);
        add_tail(5);
        add_pair(first_pair + 3, 1'b1);
        send_and_wait();
        check_register("TILE_COUNT", 12'h014, 32'd3);
        check_register("RESULT_COUNT", 12'h018, 32'd3);
        check_register("ERROR_COUNT", 12'h01C, 32'd2);
        print_figures();
      end

      // BIST requested while a pair is half received and another waits
      "bist_busy": begin
        longint begin_cycle;
        add_pair(first_pair, 1'b1);
        add_pair(first_pair + 1, 1'b1);
        source_on = 1'b1;
        wait (next_beat == 500);
        begin_cycle = cycle;
        request_bist(1'b1);
        wait (bist_done);
        $display("BIST during traffic done after %0d cycles, bist_fail %0b", cycle - begin_cycle, bist_fail);
        if (bist_fail || release_cycle.size() != 1 || first_beat_cycle.size() != 1) begin
          $display("FAIL BIST did not wait for the pair in flight, or a pair entered during it");
          failures = failures + 1;
        end
        wait (records_seen == records_planned);
        repeat (10) @(posedge clk);
        print_figures();
      end

      // BIST requested during a pair that ends short after a source gap, so
      // the window drains its last kept beat with the port quiet
      "bist_short_gap": begin
        longint begin_cycle;
        int     start;
        start = stream_data.size();
        add_short(first_pair, 554);
        stream_gap[start + 552] = gap;
        add_pair(first_pair + 1, 1'b1);
        align_to_bus(phase[0]);
        source_on = 1'b1;
        while (next_beat < 10) begin
          @(negedge clk);
        end
        begin_cycle = cycle;
        if (request == "pin") begin
          pulse_bist_start();
        end else begin
          bus_write(12'h008, 32'h1);
        end
        await_bist(begin_cycle);
        wait (records_seen == records_planned);
        repeat (10) @(posedge clk);
        print_figures();
      end

      // BIST requested one cycle before a two-beat short pair from idle
      "bist_short_idle": begin
        longint begin_cycle;
        add_short(first_pair, 2);
        add_pair(first_pair + 1, 1'b1);
        begin_cycle = cycle;
        if (request == "pin") begin
          align_to_bus(phase[0]);
          fork
            pulse_bist_start();
            begin
              @(negedge clk);
              source_on = 1'b1;
            end
          join
        end else begin
          // bist_cmd rises on the bus edge after write_cmd, and the pair is
          // offered on that edge in phase 0 or one core cycle later in phase 1
          fork
            bus_write(12'h008, 32'h1);
            begin
              @(negedge clk);
              while (!(dut.u_regs.write_cmd && !s_axi_aclk)) begin
                @(negedge clk);
              end
              if (phase != 0) begin
                @(negedge clk);
              end
              source_on = 1'b1;
            end
          join
        end
        await_bist(begin_cycle);
        wait (records_seen == records_planned);
        repeat (10) @(posedge clk);
        print_figures();
      end

      default: begin
        $display("FAIL unknown test %s", test_name);
        failures = failures + 1;
      end

    endcase

    if (records_seen != records_planned) begin
      $display("FAIL %0d records seen, %0d expected", records_seen, records_planned);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s with %0d errors", test_name, failures);
    end
    $finish;
  end

  // every pair needs well under 25,000 cycles and a BIST run about 8,000
  initial begin
    int pairs_allowed;
    if (!$value$plusargs("count=%d", pairs_allowed)) pairs_allowed = 2;
    #(CLK_PERIOD * (25000.0 * (pairs_allowed + 4) + 40000.0));
    $display("FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
