// =============================================================================
// toyon_pcr_tb.sv    self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module toyon_pcr_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          BEATS           = 1024;
  localparam int          SLOT_CYCLES     = 20480;
  localparam int          LATENCY_MAX     = 19500;
  localparam int          CORE_RESET_MIN  = 16;
  localparam int          BUS_RESET_MIN   = 8;
  localparam int          RESET_GRACE     = 4;
  localparam int          BIST_CYCLES     = 7680;
  localparam int          BIST_SLACK      = 720;
  localparam int          CASES_MAX       = 64;
  localparam int          CASES_NEEDED    = 17;
  localparam int          WATCHDOG_CYCLES = 240000;
  localparam int          BUS_TIMEOUT     = 64;
  localparam int          ERRORS_MAX      = 10;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_CMD          = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_TILE_COUNT   = 12'h014;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_RESULT_LO    = 12'h020;
  localparam logic [11:0] ADDR_RESULT_HI    = 12'h024;
  localparam logic [11:0] ADDR_BIST_MAP     = 12'h028;
  localparam logic [11:0] ADDR_BIST_ADDR    = 12'h02C;
  localparam logic [11:0] ADDR_LATENCY      = 12'h030;

  localparam logic [31:0] CTRL_HOLD         = 32'h01;
  localparam logic [31:0] CTRL_IRQ_RESULT   = 32'h02;
  localparam logic [31:0] CTRL_IRQ_BIST     = 32'h04;
  localparam logic [31:0] CTRL_IRQ_ERROR    = 32'h08;
  localparam logic [31:0] CTRL_MASK         = 32'h3F;
  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_BIST_BUSY  = 32'h02;
  localparam logic [31:0] STATUS_BIST_DONE  = 32'h04;
  localparam logic [31:0] STATUS_BIST_FAIL  = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
  localparam logic [31:0] STATUS_MASK       = 32'h1F;
  localparam logic [31:0] IRQ_RESULT        = 32'h01;
  localparam logic [31:0] IRQ_BIST          = 32'h02;
  localparam logic [31:0] IRQ_FRAME         = 32'h04;
  localparam logic [31:0] IRQ_MASK          = 32'h07;
  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // pair shapes
  localparam int          SHAPE_NORMAL      = 0;
  localparam int          SHAPE_NO_LAST     = 1;
  localparam int          SHAPE_SHORT       = 2;
  localparam int          SHAPE_LATE        = 3;

  // cases by index in tests/cases/cases.txt
  localparam int          CASE_TEXTURE_1    = 0;
  localparam int          CASE_TEXTURE_2    = 1;
  localparam int          CASE_TEXTURE_3    = 2;
  localparam int          CASE_TEXTURE_4    = 3;
  localparam int          CASE_TEXTURE_5    = 4;
  localparam int          CASE_EDGE_X       = 5;
  localparam int          CASE_ZERO_SHIFT   = 6;
  localparam int          CASE_MINUS_ONE    = 7;
  localparam int          CASE_ALL_ZERO     = 8;
  localparam int          CASE_CONSTANT     = 9;
  localparam int          CASE_BRIGHT       = 10;
  localparam int          CASE_NOISY_1      = 11;
  localparam int          CASE_NOISY_2      = 12;
  localparam int          CASE_LARGE_SHIFT  = 13;
  localparam int          CASE_TEXTURE_6    = 14;
  localparam int          CASE_TEXTURE_7    = 15;
  localparam int          CASE_FIT_Y        = 16;
  localparam int          CASE_JUNK         = -1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        px_valid       = 1'b0;
  logic        px_ready;
  logic [23:0] px_data        = '0;
  logic        px_last        = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        s_axi_aclk     = 1'b0;
  logic        s_axi_aresetn  = 1'b0;
  logic        s_axi_awvalid  = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr   = '0;
  logic        s_axi_wvalid   = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata    = '0;
  logic [3:0]  s_axi_wstrb    = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready   = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid  = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr   = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready   = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [8:0]  scan_in        = '0;
  logic [8:0]  scan_out;
  logic        bist_start     = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  toyon_pcr dut (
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       test_name      = "";
  real         period_ns      = 7.299;
  real         high_ns        = 3.649;
  real         low_ns         = 3.650;
  real         quarter_ns     = 1.825;
  int          phase          = 0;
  int          seed           = 1;
  bit          settings_ready = 1'b0;
  logic [31:0] random_state   = 32'h1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));

    // Delays resolve to 1 ps, so the two halves of a period may differ by 1 ps.
    high_ns        = $floor(period_ns * 500.0) / 1000.0;
    low_ns         = period_ns - high_ns;
    quarter_ns     = $floor(period_ns * 250.0) / 1000.0;
    phase          = phase % 2;
    random_state   = 32'h9E37_79B9 ^ seed;
    settings_ready = 1'b1;
  end

  // xorshift, kept in the bench so that a run repeats on every simulator
  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  longint      cycle              = 0;
  longint      bus_cycle          = 0;
  realtime     last_negedge_time  = -1.0;
  realtime     last_drive_time    = -1.0;
  bit          bus_level          = 1'b0;

  // s_axi_aclk is clk divided by two and changes in the same time step as clk, so
  // neither domain sees the other's flops update first.
  initial begin
    wait (settings_ready);
    forever begin
      #(low_ns);
      cycle      = cycle + 1;
      bus_level  = ((cycle + phase) % 2) == 0;
      if (bus_level && !s_axi_aclk)
        bus_cycle = bus_cycle + 1;
      clk        = 1'b1;
      s_axi_aclk = bus_level;
      #(high_ns);
      clk               = 1'b0;
      last_negedge_time = $realtime;
      if (s_axi_aclk)
        last_drive_time = $realtime;
    end
  end

  // ===========================================================================
  // Test data
  // ===========================================================================

  logic [23:0] pair_data    [0:CASES_MAX*BEATS-1];
  logic [63:0] case_records [0:CASES_MAX-1];
  int          case_count   = 0;

  initial begin
    for (int index = 0; index < CASES_MAX; index++)
      case_records[index] = '1;
    $readmemh("tests/cases/pairs.hex", pair_data);
    $readmemh("tests/cases/records.hex", case_records);
    while (case_count < CASES_MAX && case_records[case_count] != '1)
      case_count = case_count + 1;
  end

  // ===========================================================================
  // Release constants
  // ===========================================================================

  // Lines of tests/cases/release.hex. A release moves its revisions there and
  // leaves every check of this bench as it is.
  localparam int          RELEASE_DEVICE      = 0;
  localparam int          RELEASE_BASE_REV    = 1;
  localparam int          RELEASE_METAL_REV   = 2;
  localparam int          RELEASE_LATENCY     = 3;
  localparam int          RELEASE_TILE_PERIOD = 4;
  localparam int          RELEASE_LINES       = 5;

  // one slot more than the file has lines, to see a line too many
  logic [31:0] release_data [0:RELEASE_LINES];
  logic [23:0] id_device         = '0;
  logic [3:0]  id_base_revision  = '0;
  logic [3:0]  id_metal_revision = '0;
  int          release_latency   = 0;
  int          release_period    = 0;

  initial begin
    foreach (release_data[index])
      release_data[index] = '1;
    $readmemh("tests/cases/release.hex", release_data);
    id_device         = release_data[RELEASE_DEVICE][23:0];
    id_base_revision  = release_data[RELEASE_BASE_REV][3:0];
    id_metal_revision = release_data[RELEASE_METAL_REV][3:0];
    release_latency   = int'(release_data[RELEASE_LATENCY]);
    release_period    = int'(release_data[RELEASE_TILE_PERIOD]);
  end

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int          errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("INFO  %s cycle %0d: %s", test_name, cycle, message);
  endtask

  // ===========================================================================
  // Framing model and record scoreboard
  // ===========================================================================

  // input framing, as the port rules define it on accepted beats
  bit          model_frozen      = 1'b1;
  int          frame_count       = 0;
  bit          discarding        = 1'b0;
  bit          frame_pending     = 1'b0;
  int          pair_case         = 0;
  bit          pair_mixed        = 1'b0;
  int          sequence_number   = 0;
  int          tiles_expected    = 0;
  int          results_expected  = 0;
  int          framing_errors    = 0;
  longint      last_accept_cycle = 0;
  longint      pair_start_cycle  = 0;
  int          pairs_ended       = 0;
  longint      ready_low_from    = 0;
  longint      ready_low_until   = -1;

  // records due
  longint      due_accept   [$];
  int          due_case     [$];
  bit          due_frame    [$];
  int          due_sequence [$];

  // records seen
  int          latency_reference = -1;
  int          latency_register  = -1;
  int          latency_worst     = -1;
  int          records_seen      = 0;
  longint      last_record_cycle = 0;
  logic [63:0] last_record       = '0;
  bit          record_held       = 1'b0;
  bit          res_valid_before  = 1'b0;

  function automatic void reset_framing();
    frame_count     = 0;
    discarding      = 1'b0;
    frame_pending   = 1'b0;
    pair_mixed      = 1'b0;
    sequence_number = 0;
    due_accept.delete();
    due_case.delete();
    due_frame.delete();
    due_sequence.delete();
  endfunction

  task automatic note_beat(input bit last, input int tag_case, input int tag_beat);
    if (model_frozen)
      return;
    last_accept_cycle = cycle;

    // discard through px_last
    if (discarding) begin
      if (last)
        discarding = 1'b0;
      return;
    end

    // beat of a pair
    if (frame_count == 0) begin
      pair_case        = tag_case;
      pair_mixed       = (tag_beat != 0) || (tag_case < 0);
      pair_start_cycle = cycle;
    end else if (tag_case != pair_case || tag_beat != frame_count) begin
      pair_mixed = 1'b1;
    end
    frame_count = frame_count + 1;

    if (last) begin
      ready_low_from  = cycle + 1;
      ready_low_until = cycle + ((frame_count < BEATS) ? 1 : 2);
    end

    if (last && frame_count < BEATS) begin
      frame_pending  = 1'b1;
      framing_errors = framing_errors + 1;
      frame_count    = 0;
    end else if (frame_count == BEATS) begin
      if (pair_mixed)
        fail("bench fault: a counted pair mixes beats of several cases");
      if (due_accept.size() >= 2)
        fail("third pair accepted while two records are pending");
      due_accept.push_back(cycle);
      due_case.push_back(pair_case);
      due_frame.push_back(frame_pending || !last);
      due_sequence.push_back(sequence_number);
      if (!last) begin
        discarding     = 1'b1;
        framing_errors = framing_errors + 1;
      end
      sequence_number = (sequence_number + 1) % 256;
      tiles_expected  = tiles_expected + 1;
      frame_pending   = 1'b0;
      frame_count     = 0;
      pairs_ended     = pairs_ended + 1;
    end
  endtask

  function automatic longint due_cycle(input longint accepted);
    return accepted + ((latency_reference >= 0) ? latency_reference : LATENCY_MAX);
  endfunction

  task automatic take_record();
    logic [63:0] expected;
    longint      accepted;
    int          latency;
    int          index;

    if (due_accept.size() == 0) begin
      fail($sformatf("record %h with no pair due", res_data));
      return;
    end
    accepted = due_accept.pop_front();
    index    = due_case.pop_front();
    expected = case_records[index];
    expected[15:8] = 8'(due_sequence.pop_front());
    expected[0]    = due_frame.pop_front();
    latency  = int'(cycle - accepted);

    if (latency_reference < 0)
      latency_reference = latency;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency != latency_reference)
      fail($sformatf("record of case %0d after %0d cycles, expected %0d", index, latency, latency_reference));
    if (latency > LATENCY_MAX)
      fail($sformatf("latency %0d above %0d", latency, LATENCY_MAX));
    if (latency != release_latency)
      fail($sformatf("record of case %0d after %0d cycles, the release's latency is %0d", index, latency,
                     release_latency));

    if (res_data[63:48] !== expected[63:48])
      fail($sformatf("case %0d dx: expected %h, got %h", index, expected[63:48], res_data[63:48]));
    if (res_data[47:32] !== expected[47:32])
      fail($sformatf("case %0d dy: expected %h, got %h", index, expected[47:32], res_data[47:32]));
    if (res_data[31:16] !== expected[31:16])
      fail($sformatf("case %0d height: expected %h, got %h", index, expected[31:16], res_data[31:16]));
    if (res_data[15:8] !== expected[15:8])
      fail($sformatf("case %0d sequence: expected %0d, got %0d", index, expected[15:8], res_data[15:8]));
    if (res_data[7:0] !== expected[7:0])
      fail($sformatf("case %0d flags: expected %b, got %b", index, expected[7:0], res_data[7:0]));

    records_seen      = records_seen + 1;
    results_expected  = results_expected + 1;
    last_record       = res_data;
    last_record_cycle = cycle;
    record_held       = 1'b1;
  endtask

  // ===========================================================================
  // Monitors
  // ===========================================================================

  bit          core_judge         = 1'b0;
  bit          bus_judge          = 1'b0;
  longint      core_reset_cycle   = 0;
  longint      core_release_cycle = 0;
  longint      bus_reset_cycle    = 0;
  int          bist_rises         = 0;
  longint      bist_rise_cycle    = 0;
  bit          bist_done_before   = 1'b0;
  bit          bist_expect_fail   = 1'b0;

  // core outputs, a quarter period after the falling edge
  always @(negedge clk) begin
    #(quarter_ns);
    if (!core_judge && !rst_n && cycle - core_reset_cycle >= RESET_GRACE)
      core_judge = 1'b1;
    if (core_judge) begin
      if (!rst_n && cycle - core_reset_cycle >= RESET_GRACE) begin
        if (px_ready !== 1'b0)
          fail("px_ready high during core reset");
        if (res_valid !== 1'b0)
          fail("res_valid high during core reset");
        if (bist_done !== 1'b0)
          fail("bist_done high during core reset");
      end

      // records
      if (res_valid === 1'b1) begin
        if (res_valid_before)
          fail("res_valid high for two cycles");
        else
          take_record();
      end else if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (record_held && res_data !== last_record) begin
        fail($sformatf("res_data changed to %h without res_valid", res_data));
        last_record = res_data;
      end
      res_valid_before = (res_valid === 1'b1);
      if (due_accept.size() != 0 && cycle > due_cycle(due_accept[0])) begin
        fail($sformatf("no record for case %0d, last beat at cycle %0d", due_case[0], due_accept[0]));
        void'(due_accept.pop_front());
        void'(due_case.pop_front());
        void'(due_frame.pop_front());
        void'(due_sequence.pop_front());
      end

      // px_ready is low in the cycle after a short pair and in the two cycles
      // after the last beat of a pair, so a beat that the port lost or took
      // twice shows at the pair's end
      if (cycle >= ready_low_from && cycle <= ready_low_until && px_ready !== 1'b0)
        fail($sformatf("px_ready high %0d cycles after a beat with px_last: the port counted other beats",
                       cycle - ready_low_from + 1));

      // BIST pins
      if (bist_done === 1'b1 && !bist_done_before) begin
        bist_rises      = bist_rises + 1;
        bist_rise_cycle = cycle;
      end
      if (bist_done === 1'b1 && bist_fail !== bist_expect_fail)
        fail($sformatf("bist_fail %b, expected %b", bist_fail, bist_expect_fail));
      bist_done_before = (bist_done === 1'b1);
    end
  end

  // bus handshakes, counted on the bus cycle before the edge that takes them
  int          aw_count    = 0;
  int          w_count     = 0;
  int          b_count     = 0;
  int          ar_count    = 0;
  int          r_count     = 0;
  bit          b_waiting   = 1'b0;
  bit          r_waiting   = 1'b0;
  logic [1:0]  held_bresp  = '0;
  logic [1:0]  held_rresp  = '0;
  logic [31:0] held_rdata  = '0;
  bit          irq_seen    = 1'b0;

  always @(negedge s_axi_aclk) begin
    @(negedge clk);
    if (!bus_judge && !s_axi_aresetn && bus_cycle - bus_reset_cycle >= RESET_GRACE)
      bus_judge = 1'b1;
    if (bus_judge && !s_axi_aresetn) begin
      aw_count  = 0;
      w_count   = 0;
      b_count   = 0;
      ar_count  = 0;
      r_count   = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      if (bus_cycle - bus_reset_cycle >= RESET_GRACE) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
          fail("bus ready high during bus reset");
        if ({s_axi_bvalid, s_axi_rvalid} !== 2'b00)
          fail("bus response valid during bus reset");
        if (irq !== 1'b0)
          fail("irq high during bus reset");
      end
    end else if (bus_judge) begin

      // responses held until taken
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("write response dropped or changed before bready");
      if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        fail("read response dropped or changed before rready");
      if (s_axi_bvalid === 1'b1 && !b_waiting && b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("bvalid with no write accepted");
      if (s_axi_rvalid === 1'b1 && !r_waiting && r_count >= ar_count)
        fail("rvalid with no read accepted");

      // handshakes at the coming edge
      aw_count  = aw_count + int'(s_axi_awvalid && s_axi_awready === 1'b1);
      w_count   = w_count  + int'(s_axi_wvalid  && s_axi_wready  === 1'b1);
      ar_count  = ar_count + int'(s_axi_arvalid && s_axi_arready === 1'b1);
      b_waiting = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      r_waiting = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      b_count   = b_count + int'(s_axi_bvalid === 1'b1 && s_axi_bready);
      r_count   = r_count + int'(s_axi_rvalid === 1'b1 && s_axi_rready);
      held_bresp = s_axi_bresp;
      held_rresp = s_axi_rresp;
      held_rdata = s_axi_rdata;
      irq_seen   = irq_seen | (irq === 1'b1);
    end
  end

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic align();
    if ($realtime != last_negedge_time)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    align();
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    align();
    while (cycle < target)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Pixel stream
  // ===========================================================================

  bit          feed_abort = 1'b0;

  // Called on a falling edge; returns on the falling edge after the beat is taken.
  task automatic send_beat(input logic [23:0] data, input bit last, input int tag_case,
                           input int tag_beat, input int gap);
    if (gap > 0) begin
      px_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    px_valid = 1'b1;
    px_data  = data;
    px_last  = last;
    while (!feed_abort && px_ready !== 1'b1)
      @(negedge clk);
    if (!feed_abort) begin
      note_beat(last, tag_case, tag_beat);
      @(negedge clk);
    end
  endtask

  // Pairs are sent by one process, and send_pair only hands it a request. Each
  // task call is inlined where it stands, and this keeps the bench quick to build.
  int          pair_requests = 0;
  int          pairs_sent    = 0;
  int          pair_case_in  = 0;
  int          pair_shape_in = 0;
  int          pair_extra_in = 0;
  int          pair_gap_in   = 0;

  // Quiet cycles planned before each beat of the next pair, -1 for a random
  // gap. The plan is cleared when the pair has been sent.
  int          gap_plan [BEATS];

  initial
    foreach (gap_plan[beat])
      gap_plan[beat] = -1;

  // Quiet spells on both sides of every power of two up to 512 cycles, and the
  // beats that a plan puts them before (after the first beat, across a row,
  // at the middle and before the last beat)
  localparam int SPELLS                = 27;
  localparam int SPELL_CYCLES [SPELLS] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, 31, 32, 33, 63, 64, 65,
                                           127, 128, 129, 255, 256, 257, 511, 512, 513};
  localparam int PLANNED               = 9;
  localparam int PLANNED_BEAT [PLANNED] = '{1, 2, 3, 32, 255, 512, 700, 1022, 1023};

  // Nine spells from the list, starting at `first`. The first beat goes out
  // without a gap, so the caller decides when the pair starts.
  task automatic plan_spells(input int first);
    gap_plan[0] = 0;
    for (int index = 0; index < PLANNED; index++)
      gap_plan[PLANNED_BEAT[index]] = SPELL_CYCLES[(first + index) % SPELLS];
  endtask

  task automatic send_pair(input int case_index, input int shape, input int extra, input int gap_max);
    wait (pairs_sent == pair_requests);
    pair_case_in  = case_index;
    pair_shape_in = shape;
    pair_extra_in = extra;
    pair_gap_in   = gap_max;
    pair_requests = pair_requests + 1;
    wait (pairs_sent == pair_requests);
  endtask

  initial begin : pair_engine
    int total;
    int gap;
    bit last;

    forever begin
      wait (pairs_sent != pair_requests);
      total = (pair_shape_in == SHAPE_SHORT) ? pair_extra_in :
              (pair_shape_in == SHAPE_LATE)  ? BEATS + pair_extra_in : BEATS;
      align();
      for (int beat = 0; beat < total && !feed_abort; beat++) begin
        if (beat < BEATS && gap_plan[beat] >= 0)
          gap = gap_plan[beat];
        else
          gap = (pair_gap_in > 0 && random_below(6) == 0) ? 1 + random_below(pair_gap_in) : 0;
        last = (beat == total - 1) && (pair_shape_in != SHAPE_NO_LAST);
        send_beat(pair_data[pair_case_in * BEATS + (beat % BEATS)], last,
                  (beat < BEATS) ? pair_case_in : CASE_JUNK, beat, gap);
      end
      px_valid   = 1'b0;
      px_last    = 1'b0;
      foreach (gap_plan[beat])
        gap_plan[beat] = -1;
      pairs_sent = pairs_sent + 1;
    end
  end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  bit          bus_abort           = 1'b0;
  bit          bus_aborted         = 1'b0;
  longint      write_accept_edge   = 0;
  longint      write_response_edge = 0;
  longint      write_accept_cycle  = 0;
  longint      read_accept_edge    = 0;
  longint      read_accept_cycle   = 0;
  int          bus_jitter          = 0;

  // Drive points lie half a core period after a bus edge, and ready or valid is
  // read a quarter period later, so the value seen is the one that the next
  // bus edge takes.
  task automatic bus_align();
    if ($realtime != last_drive_time) begin
      @(posedge s_axi_aclk);
      #(high_ns);
    end
  endtask

  task automatic bus_step();
    @(posedge s_axi_aclk);
    #(high_ns);
  endtask

  task automatic bus_wait(input int count);
    bus_align();
    repeat (count) bus_step();
  endtask

  function automatic int bus_delay();
    return (bus_jitter > 0 && random_below(3) == 0) ? int'(random_below(bus_jitter + 1)) : 0;
  endfunction

  // write requests, served by the write engine
  int          write_requests  = 0;
  int          writes_done     = 0;
  logic [11:0] write_address   = '0;
  logic [31:0] write_value     = '0;
  logic [3:0]  write_strobe    = '0;
  int          aw_delay_in     = 0;
  int          w_delay_in      = 0;
  int          b_delay_in      = 0;
  logic [1:0]  write_response  = '0;

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response, input int aw_delay, input int w_delay,
                                 input int b_delay);
    wait (writes_done == write_requests);
    write_address  = address;
    write_value    = data;
    write_strobe   = strobe;
    aw_delay_in    = aw_delay;
    w_delay_in     = w_delay;
    b_delay_in     = b_delay;
    write_requests = write_requests + 1;
    wait (writes_done == write_requests);
    response = write_response;
  endtask

  initial begin : write_engine
    int waited;

    forever begin
      wait (writes_done != write_requests);
      bus_align();
      write_accept_edge = 0;
      write_response    = 2'bxx;
      fork

        // address channel
        begin
          repeat (aw_delay_in) bus_step();
          if (!bus_abort) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr  = write_address;
            waited        = 0;
            #(quarter_ns);
            while (!bus_abort && s_axi_awready !== 1'b1 && waited < BUS_TIMEOUT) begin
              bus_step();
              #(quarter_ns);
              waited++;
            end
            if (waited >= BUS_TIMEOUT)
              fail($sformatf("awready never came for %h", write_address));
            if (bus_cycle + 1 > write_accept_edge)
              write_accept_edge = bus_cycle + 1;
            write_accept_cycle = cycle + 2;
            bus_step();
            s_axi_awvalid = 1'b0;
          end
        end

        // data channel
        begin
          int data_waited;
          repeat (w_delay_in) bus_step();
          if (!bus_abort) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata  = write_value;
            s_axi_wstrb  = write_strobe;
            data_waited  = 0;
            #(quarter_ns);
            while (!bus_abort && s_axi_wready !== 1'b1 && data_waited < BUS_TIMEOUT) begin
              bus_step();
              #(quarter_ns);
              data_waited++;
            end
            if (data_waited >= BUS_TIMEOUT)
              fail("wready never came");
            if (bus_cycle + 1 > write_accept_edge)
              write_accept_edge = bus_cycle + 1;
            bus_step();
            s_axi_wvalid = 1'b0;
          end
        end
      join

      // response channel
      repeat (b_delay_in) begin
        if (!bus_abort)
          bus_step();
      end
      bus_aborted = bus_abort;
      if (!bus_abort) begin
        s_axi_bready = 1'b1;
        waited       = 0;
        #(quarter_ns);
        while (!bus_abort && s_axi_bvalid !== 1'b1 && waited < BUS_TIMEOUT) begin
          bus_step();
          #(quarter_ns);
          waited++;
        end
        if (waited >= BUS_TIMEOUT)
          fail($sformatf("no write response for %h", write_address));
        write_response      = s_axi_bresp;
        write_response_edge = bus_cycle + 1;
        bus_aborted         = bus_abort;
        bus_step();
        s_axi_bready = 1'b0;
      end
      writes_done = writes_done + 1;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_write_timed(address, data, strobe, response, bus_delay(), bus_delay(), bus_delay());
  endtask

  // read requests, served by the read engine
  int          read_requests  = 0;
  int          reads_done     = 0;
  logic [11:0] read_address   = '0;
  int          ar_delay_in    = 0;
  int          r_delay_in     = 0;
  logic [31:0] read_value     = '0;
  logic [1:0]  read_response  = '0;

  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                input int ar_delay, input int r_delay);
    wait (reads_done == read_requests);
    read_address  = address;
    ar_delay_in   = ar_delay;
    r_delay_in    = r_delay;
    read_requests = read_requests + 1;
    wait (reads_done == read_requests);
    data     = read_value;
    response = read_response;
  endtask

  initial begin : read_engine
    int waited;

    forever begin
      wait (reads_done != read_requests);
      bus_align();
      read_value    = 'x;
      read_response = 2'bxx;
      repeat (ar_delay_in) bus_step();
      bus_aborted = bus_abort;
      if (!bus_abort) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = read_address;
        waited        = 0;
        #(quarter_ns);
        while (!bus_abort && s_axi_arready !== 1'b1 && waited < BUS_TIMEOUT) begin
          bus_step();
          #(quarter_ns);
          waited++;
        end
        if (waited >= BUS_TIMEOUT)
          fail($sformatf("arready never came for %h", read_address));
        read_accept_edge  = bus_cycle + 1;
        read_accept_cycle = cycle + 2;
        bus_step();
        s_axi_arvalid = 1'b0;
        repeat (r_delay_in) begin
          if (!bus_abort)
            bus_step();
        end
        bus_aborted = bus_abort;
      end
      if (!bus_abort) begin
        s_axi_rready = 1'b1;
        waited       = 0;
        #(quarter_ns);
        while (!bus_abort && s_axi_rvalid !== 1'b1 && waited < BUS_TIMEOUT) begin
          bus_step();
          #(quarter_ns);
          waited++;
        end
        if (waited >= BUS_TIMEOUT)
          fail($sformatf("no read data for %h", read_address));
        read_value    = s_axi_rdata;
        read_response = s_axi_rresp;
        bus_aborted   = bus_abort;
        bus_step();
        s_axi_rready = 1'b0;
      end
      reads_done = reads_done + 1;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_timed(address, data, response, bus_delay(), bus_delay());
  endtask

  // ===========================================================================
  // Register checks
  // ===========================================================================

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: expected %h, got %h (mask %h)", name, expected & mask, data & mask, mask));
  endtask

  task automatic check_id(input string name);
    logic [31:0] data;
    read_register(ADDR_ID, data);
    if (data[31:8] !== id_device)
      fail($sformatf("%s: device %h, expected %h", name, data[31:8], id_device));
    if (data[7:4] !== id_base_revision)
      fail($sformatf("%s: base revision %h, expected %h", name, data[7:4], id_base_revision));
    if (data[3:0] !== id_metal_revision)
      fail($sformatf("%s: metal revision %h, expected %h", name, data[3:0], id_metal_revision));
  endtask

  task automatic check_slverr_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("read of %h answered %b, expected SLVERR", address, response));
  endtask

  task automatic check_slverr_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("write to %h answered %b, expected SLVERR", address, response));
  endtask

  // irq is registered behind IRQ_STATUS, so allow three bus cycles to settle
  task automatic check_irq(input logic expected, input string name);
    bus_wait(3);
    if (irq !== expected)
      fail($sformatf("irq %s: expected %b, got %b", name, expected, irq));
  endtask

  task automatic read_latency();
    logic [31:0] data;
    read_register(ADDR_LATENCY, data);
    latency_register = int'(data);
    if (data == 0 || data > LATENCY_MAX)
      fail($sformatf("LATENCY register %0d outside 1..%0d", data, LATENCY_MAX));
    if (data != release_latency)
      fail($sformatf("LATENCY register %0d, the release's latency is %0d", data, release_latency));
    if (latency_reference >= 0 && latency_reference != latency_register)
      fail($sformatf("LATENCY register %0d, records came after %0d", latency_register, latency_reference));
    latency_reference = latency_register;
  endtask

  task automatic wait_records();
    while (due_accept.size() != 0)
      wait_cycles(1);
  endtask

  task automatic check_counters(input string when);
    check_register(ADDR_TILE_COUNT, tiles_expected, 32'hFFFF_FFFF, {"TILE_COUNT ", when});
    check_register(ADDR_RESULT_COUNT, results_expected, 32'hFFFF_FFFF, {"RESULT_COUNT ", when});
    check_register(ADDR_ERROR_COUNT, framing_errors, 32'hFFFF_FFFF, {"ERROR_COUNT ", when});
  endtask

  task automatic clear_counters();
    write_register(ADDR_TILE_COUNT, 32'h0);
    write_register(ADDR_RESULT_COUNT, 32'h0);
    write_register(ADDR_ERROR_COUNT, 32'h0);
    tiles_expected   = 0;
    results_expected = 0;
    framing_errors   = 0;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Records due in the next few cycles may still leave, so a reset is moved
  // clear of them.
  task automatic clear_of_deadlines();
    bit close;
    do begin
      close = 1'b0;
      foreach (due_accept[index])
        if (due_cycle(due_accept[index]) >= cycle - 2 && due_cycle(due_accept[index]) <= cycle + RESET_GRACE + 2)
          close = 1'b1;
      if (close)
        wait_cycles(8);
    end while (close);
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(quarter_ns);
    rst_n            = 1'b0;
    core_reset_cycle = cycle;
    model_frozen     = 1'b1;
    record_held      = 1'b0;
    reset_framing();
  endtask

  task automatic release_core_reset();
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(quarter_ns);
    rst_n              = 1'b1;
    model_frozen       = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic pulse_core_reset();
    clear_of_deadlines();
    assert_core_reset();
    release_core_reset();
  endtask

  task automatic assert_bus_reset();
    @(posedge s_axi_aclk);
    #(quarter_ns);
    s_axi_aresetn    = 1'b0;
    bus_reset_cycle  = bus_cycle;
    bus_abort        = 1'b1;
    tiles_expected   = 0;
    results_expected = 0;
    framing_errors   = 0;
    s_axi_awvalid    = 1'b0;
    s_axi_wvalid     = 1'b0;
    s_axi_arvalid    = 1'b0;
    s_axi_bready     = 1'b0;
    s_axi_rready     = 1'b0;
  endtask

  task automatic release_bus_reset();
    repeat (BUS_RESET_MIN) @(posedge s_axi_aclk);
    #(quarter_ns);
    s_axi_aresetn = 1'b1;
    bus_abort     = 1'b0;
  endtask

  // both together, at the minimum length of each
  task automatic pulse_both_resets();
    clear_of_deadlines();
    @(posedge s_axi_aclk);
    #(quarter_ns);
    rst_n            = 1'b0;
    s_axi_aresetn    = 1'b0;
    core_reset_cycle = cycle;
    bus_reset_cycle  = bus_cycle;
    model_frozen     = 1'b1;
    record_held      = 1'b0;
    bus_abort        = 1'b1;
    tiles_expected   = 0;
    results_expected = 0;
    framing_errors   = 0;
    reset_framing();
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(quarter_ns);
    rst_n              = 1'b1;
    s_axi_aresetn      = 1'b1;
    model_frozen       = 1'b0;
    bus_abort          = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic check_test_data();
    if (case_count < CASES_NEEDED)
      fail($sformatf("tests/cases/records.hex holds %0d cases, %0d needed", case_count, CASES_NEEDED));
    for (int line = 0; line < RELEASE_LINES; line++)
      if (release_data[line] == '1)
        fail($sformatf("tests/cases/release.hex: value %0d of %0d missing", line + 1, RELEASE_LINES));
    if (release_data[RELEASE_LINES] != '1)
      fail($sformatf("tests/cases/release.hex holds more than %0d values", RELEASE_LINES));
    if (release_data[RELEASE_DEVICE] > 32'hFF_FFFF || release_data[RELEASE_BASE_REV] > 15 ||
        release_data[RELEASE_METAL_REV] > 15)
      fail("tests/cases/release.hex: an ID field is wider than its register field");
    if (release_latency <= 0 || release_latency > LATENCY_MAX)
      fail($sformatf("tests/cases/release.hex: latency %0d outside 1..%0d", release_latency, LATENCY_MAX));
    if (release_period <= 0 || release_period > SLOT_CYCLES)
      fail($sformatf("tests/cases/release.hex: tile period %0d outside 1..%0d", release_period, SLOT_CYCLES));
  endtask

  // Every run starts from power-up with both resets held for their minimum length.
  task automatic release_power_up();
    wait (settings_ready);
    core_reset_cycle = 0;
    bus_reset_cycle  = 0;
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(quarter_ns);
    rst_n              = 1'b1;
    s_axi_aresetn      = 1'b1;
    model_frozen       = 1'b0;
    core_release_cycle = cycle;
    check_test_data();
  endtask

  task automatic start_run();
    release_power_up();
    wait_cycles(8);
    if (px_ready !== 1'b1) begin
      wait_cycles(32);
      if (px_ready !== 1'b1)
        fail("px_ready low 40 cycles after reset");
    end
  endtask

  task automatic finish_run();
    wait_records();
    if (records_seen > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ===========================================================================
  // BIST tasks
  // ===========================================================================

  task automatic wait_bist_done(input longint requested, input longint drained, input string name);
    longint limit;
    limit = drained + BIST_CYCLES + BIST_SLACK;
    while (bist_done !== 1'b1 && cycle < limit + 4)
      wait_cycles(1);
    wait_cycles(1);
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done not high %0d cycles after the request", name, cycle - requested));
      return;
    end
    if (bist_rise_cycle < drained + BIST_CYCLES)
      fail($sformatf("%s: bist_done at cycle %0d, less than %0d cycles after the pairs drained at cycle %0d",
                     name, bist_rise_cycle, BIST_CYCLES, drained));
    note($sformatf("%s: bist_done %0d cycles after the request", name, bist_rise_cycle - requested));
  endtask

  task automatic check_bist_clean(input string name);
    check_register(ADDR_STATUS, STATUS_BIST_DONE, STATUS_MASK, {"STATUS after ", name});
    check_register(ADDR_BIST_MAP, 32'h0, 32'hFFF, {"BIST_MAP after ", name});
    check_register(ADDR_BIST_ADDR, 32'h0, 32'h8000_0000, {"BIST_ADDR valid after ", name});
    if (bist_fail !== 1'b0)
      fail({"bist_fail after ", name});
  endtask

  logic [11:0] bist_expect_map  = '0;
  logic [31:0] bist_expect_word = '0;

  // March C- outcome of the planted fault, from the reference package
  task automatic expect_bist(input int order);
    bit          fail_flag;
    logic [11:0] map;
    int          address;
    int          bank;
    int          element;
    bit          tie;

    sram_fault_reference::read_plusargs();
    sram_fault_reference::expected(order, fail_flag, map, address, bank, element, tie);
    bist_expect_fail = fail_flag;
    bist_expect_map  = map;
    bist_expect_word = sram_fault_reference::address_word(fail_flag, bank, address);
    note($sformatf("fault %s, order %0d: expected BIST_FAIL %b BIST_MAP %03h BIST_ADDR %08h",
                   sram_fault_reference::describe(), order, bist_expect_fail, bist_expect_map,
                   bist_expect_word));
  endtask

  task automatic check_bist_result(input string name, input logic [31:0] status_mask);
    logic [31:0] status;
    status = STATUS_BIST_DONE | (bist_expect_fail ? STATUS_BIST_FAIL : 32'h0);
    check_register(ADDR_STATUS, status, status_mask, {"STATUS after ", name});
    check_register(ADDR_BIST_MAP, {20'd0, bist_expect_map}, 32'hFFFF_FFFF, {"BIST_MAP after ", name});
    check_register(ADDR_BIST_ADDR, bist_expect_word, 32'hFFFF_FFFF, {"BIST_ADDR after ", name});
    if (bist_fail !== bist_expect_fail)
      fail($sformatf("bist_fail %b after %s, expected %b", bist_fail, name, bist_expect_fail));
  endtask

  task automatic request_bist_by_register(output longint requested);
    logic [1:0] response;
    axi_write(ADDR_CMD, 32'h1, 4'h1, response);
    requested = cycle;
    if (response !== RESP_OKAY)
      fail($sformatf("CMD BIST_START answered %b", response));
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  localparam int WORKLOAD_SLOTS = 3;

  task automatic run_workload();
    int     cases [WORKLOAD_SLOTS] = '{CASE_TEXTURE_1, CASE_TEXTURE_2, CASE_EDGE_X};
    longint first;
    longint offered;

    start_run();
    first = cycle + 64;
    for (int slot = 0; slot < WORKLOAD_SLOTS; slot++) begin
      offered = first + slot * SLOT_CYCLES;
      wait_until_cycle(offered);
      if (slot == 0)
        $display("FIGURE load_start_ns %0.3f", $realtime);
      send_pair(cases[slot], SHAPE_NORMAL, 0, 0);
      if (last_accept_cycle - offered > BEATS + 8)
        fail($sformatf("slot %0d: pair took %0d cycles to enter", slot, last_accept_cycle - offered + 1));
    end
    wait_until_cycle(first + WORKLOAD_SLOTS * SLOT_CYCLES);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    wait_records();
    wait_cycles(64);

    // final register check
    read_latency();
    check_counters("at end");
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS at end");
    check_register(ADDR_IRQ_STATUS, IRQ_RESULT, IRQ_MASK, "IRQ_STATUS at end");
    if (irq !== 1'b0 || irq_seen)
      fail("irq with no interrupt enabled");
    finish_run();
  endtask

  // ===========================================================================
  // Run: back2back
  // ===========================================================================

  localparam int BACK2BACK_PAIRS = 3;

  task automatic run_back2back();
    int     cases [BACK2BACK_PAIRS] = '{CASE_TEXTURE_4, CASE_NOISY_1, CASE_FIT_Y};
    longint ends  [BACK2BACK_PAIRS];
    longint period;
    longint worst = 0;

    start_run();
    read_latency();
    for (int pair = 0; pair < BACK2BACK_PAIRS; pair++) begin
      send_pair(cases[pair], SHAPE_NORMAL, 0, 0);
      ends[pair] = last_accept_cycle;
      if (pair == 0) begin
        wait_cycles(2000);
        check_register(ADDR_STATUS, STATUS_BUSY, STATUS_MASK, "STATUS while processing");
      end
    end

    // tile period between the last beats of consecutive pairs
    for (int pair = 1; pair < BACK2BACK_PAIRS; pair++) begin
      period = ends[pair] - ends[pair - 1];
      note($sformatf("last beats %0d cycles apart", period));
      if (period != release_period)
        fail($sformatf("last beats %0d cycles apart, the release's tile period is %0d", period, release_period));
      if (period > worst)
        worst = period;
    end
    $display("FIGURE tile_period_cycles %0d", worst);
    if (worst > SLOT_CYCLES)
      fail($sformatf("tile period %0d above %0d", worst, SLOT_CYCLES));

    wait_records();
    wait_cycles(64);
    check_counters("at end");
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: idle
  // ===========================================================================

  localparam int IDLE_CYCLES = 4096;

  task automatic run_idle();
    start_run();
    $display("FIGURE load_start_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) begin
      wait_cycles(1);
      if (px_ready !== 1'b1)
        fail("px_ready low while idle");
    end
    $display("FIGURE load_end_ns %0.3f", $realtime);
    if (irq_seen || bist_rises != 0)
      fail("irq or bist_done while idle");
    check_register(ADDR_RESULT_COUNT, 32'h0, 32'hFFFF_FFFF, "RESULT_COUNT after idle");
    finish_run();
  endtask

  // ===========================================================================
  // Run: halfload
  // ===========================================================================

  task automatic run_halfload();
    int     cases [2] = '{CASE_LARGE_SHIFT, CASE_TEXTURE_6};
    longint first;

    start_run();
    first = cycle + 64;
    for (int pair = 0; pair < 2; pair++) begin
      wait_until_cycle(first + 2 * pair * SLOT_CYCLES);
      if (pair == 0)
        $display("FIGURE load_start_ns %0.3f", $realtime);
      else
        $display("FIGURE load_end_ns %0.3f", $realtime);
      send_pair(cases[pair], SHAPE_NORMAL, 0, 0);
    end
    wait_records();
    wait_cycles(64);
    read_latency();
    check_counters("at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: framing
  // ===========================================================================

  task automatic run_framing();
    longint ended;

    start_run();
    bus_jitter = 2;
    read_latency();
    write_register(ADDR_CTRL, CTRL_IRQ_ERROR);

    // early px_last, then a good pair that carries FRAME
    send_pair(CASE_TEXTURE_7, SHAPE_SHORT, 300, 3);
    wait_cycles(16);
    check_irq(1'b1, "after short pair");
    check_register(ADDR_ERROR_COUNT, 1, 32'hFFFF_FFFF, "ERROR_COUNT after short pair");
    check_register(ADDR_IRQ_STATUS, IRQ_FRAME, IRQ_MASK, "IRQ_STATUS after short pair");
    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
    check_irq(1'b0, "after W1C");

    // the shortest and the longest short pair
    send_pair(CASE_TEXTURE_3, SHAPE_SHORT, 1, 0);
    send_pair(CASE_TEXTURE_4, SHAPE_SHORT, BEATS - 1, 2);
    wait_cycles(16);
    check_register(ADDR_ERROR_COUNT, 3, 32'hFFFF_FFFF, "ERROR_COUNT after the shortest and longest short pairs");
    send_pair(CASE_TEXTURE_5, SHAPE_NORMAL, 0, 3);

    // late px_last, discarded through it
    send_pair(CASE_TEXTURE_6, SHAPE_NO_LAST, 0, 0);
    ended = last_accept_cycle;
    for (int beat = 0; beat < 20; beat++)
      send_beat(pair_data[beat], beat == 19, CASE_JUNK, beat, 0);
    px_valid = 1'b0;
    px_last  = 1'b0;
    if (last_accept_cycle - ended > 20 + 16)
      fail($sformatf("beats after a missing px_last took %0d cycles to discard", last_accept_cycle - ended));

    // missing px_last, a whole pair discarded, then a good pair
    send_pair(CASE_TEXTURE_7, SHAPE_NO_LAST, 0, 2);
    ended = last_accept_cycle;
    send_pair(CASE_TEXTURE_1, SHAPE_NORMAL, 0, 0);
    if (last_accept_cycle - ended > BEATS + 16)
      fail($sformatf("pair after a missing px_last took %0d cycles to discard", last_accept_cycle - ended));
    send_pair(CASE_TEXTURE_2, SHAPE_NORMAL, 0, 3);

    wait_records();
    wait_cycles(64);
    if (framing_errors != 5)
      fail($sformatf("bench fault: %0d framing errors made, 5 planned", framing_errors));
    check_counters("at end");
    check_register(ADDR_IRQ_STATUS, IRQ_FRAME | IRQ_RESULT, IRQ_MASK, "IRQ_STATUS at end");
    check_irq(1'b1, "at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: quiet_port
  // ===========================================================================

  // px_ready must be high from the second cycle after the synchronized reset
  // ends, three cycles after rst_n rises. The bound leaves margin over that.
  localparam int READY_AFTER_RESET = 8;
  localparam int RESET_OFFSETS     = 5;
  localparam int RISE_OFFSETS      = 4;
  localparam int IDLE_QUIET        = 3000;
  localparam int SHORT_QUIET       = 700;
  localparam int DISCARD_QUIET     = 300;

  task automatic wait_ready_rise(output longint risen);
    align();
    while (px_ready !== 1'b0)
      @(negedge clk);
    while (px_ready !== 1'b1)
      @(negedge clk);
    risen = cycle;
  endtask

  // The first beat is offered `offset` cycles after px_ready rises, with quiet
  // spells inside the pair, and must be taken in the cycle it is offered.
  task automatic send_after_rise(input int case_index, input int shape, input int offset, input int first_spell,
                                 input bit after_reset);
    longint risen;
    longint quiet;
    string  when;

    when = after_reset ? "after core reset" : "after a pair";
    wait_ready_rise(risen);
    quiet = risen - last_accept_cycle;
    if (after_reset && risen - core_release_cycle > READY_AFTER_RESET)
      fail($sformatf("px_ready rose %0d cycles after core reset", risen - core_release_cycle));
    wait_cycles(offset);
    plan_spells(first_spell);
    send_pair(case_index, shape, 0, 2);
    if (pair_start_cycle != risen + offset)
      fail($sformatf("first beat %s offered %0d cycles after px_ready rose was taken %0d cycles after",
                     when, offset, pair_start_cycle - risen));
    note($sformatf("pair %s: px_ready rose after %0d quiet cycles, first beat %0d cycles later", when,
                   quiet, offset));
  endtask

  task automatic run_quiet_port();
    int reset_cases  [RESET_OFFSETS] = '{CASE_TEXTURE_3, CASE_TEXTURE_4, CASE_TEXTURE_5, CASE_TEXTURE_6, CASE_EDGE_X};
    int reset_spells [RESET_OFFSETS] = '{0, 9, 18, 0, 18};
    int rise_cases   [RISE_OFFSETS]  = '{CASE_ZERO_SHIFT, CASE_MINUS_ONE, CASE_BRIGHT, CASE_CONSTANT};
    int rise_spells  [RISE_OFFSETS]  = '{0, 9, 18, 9};

    // first beat offered while both resets are held, taken as px_ready rises
    fork
      release_power_up();
      begin
        plan_spells(0);
        send_pair(CASE_TEXTURE_2, SHAPE_NORMAL, 0, 2);
      end
    join
    if (pair_start_cycle - core_release_cycle > READY_AFTER_RESET)
      fail($sformatf("first beat after power-up taken %0d cycles after reset", pair_start_cycle - core_release_cycle));
    note($sformatf("pair at power-up: first beat taken %0d cycles after reset", pair_start_cycle - core_release_cycle));

    // After each core reset the first beat comes 0 to 4 cycles after px_ready
    // rises. The pairs are dropped by the next reset once the port has counted
    // them, and the last one is processed.
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      wait_cycles(32);
      pulse_core_reset();
      send_after_rise(reset_cases[offset], SHAPE_NORMAL, offset, reset_spells[offset], 1'b1);
    end
    read_latency();
    clear_counters();

    // After each pair has been processed the first beat of the next comes 0 to
    // 3 cycles after px_ready rises. The last pair has no px_last, and the
    // beats dropped up to the next px_last resume after a quiet spell.
    for (int offset = 0; offset < RISE_OFFSETS; offset++)
      send_after_rise(rise_cases[offset], (offset == RISE_OFFSETS - 1) ? SHAPE_NO_LAST : SHAPE_NORMAL, offset,
                      rise_spells[offset], 1'b0);
    wait_cycles(DISCARD_QUIET);
    for (int beat = 0; beat < 20; beat++)
      send_beat(pair_data[beat], beat == 19, CASE_JUNK, beat, (beat % 4 == 1) ? SPELL_CYCLES[beat] : 0);
    px_valid = 1'b0;
    px_last  = 1'b0;

    // with the block idle: a one-beat short pair after a long quiet spell, and
    // the pair that carries its FRAME flag after a shorter one
    wait_records();
    wait_cycles(IDLE_QUIET);
    send_pair(CASE_TEXTURE_1, SHAPE_SHORT, 1, 0);
    wait_cycles(SHORT_QUIET);
    plan_spells(0);
    send_pair(CASE_ALL_ZERO, SHAPE_NORMAL, 0, 2);

    wait_records();
    wait_cycles(64);
    if (framing_errors != 2)
      fail($sformatf("bench fault: %0d framing errors made, 2 planned", framing_errors));
    check_counters("at end");
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: reset_core
  // ===========================================================================

  // A CMD write and a STATUS read taken 8 to 16 core cycles into a core reset
  // must see it whatever the phase of the bus clock. The optional RESULT_LO read
  // ends before the reset does, so the read channel is free afterwards.
  task automatic probe_core_reset(input string name, input bit with_result_read);
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_offset;
    longint      write_offset;

    wait (rst_n === 1'b0);
    bus_wait(3);
    fork
      axi_read_timed(ADDR_STATUS, status, read_response, 0, 0);
      axi_write_timed(ADDR_CMD, 32'h1, 4'hF, write_response, 0, 0, 0);
    join
    read_offset  = read_accept_cycle - core_reset_cycle;
    write_offset = write_accept_cycle - core_reset_cycle;
    if (read_offset < 8 || read_offset > CORE_RESET_MIN || write_offset < 8 || write_offset > CORE_RESET_MIN)
      fail($sformatf("%s: bench could not place its accesses, taken %0d and %0d cycles into core reset",
                     name, read_offset, write_offset));
    if (write_response !== RESP_SLVERR)
      fail($sformatf("%s: CMD write %0d cycles into core reset answered %b, expected SLVERR",
                     name, write_offset, write_response));
    if (read_response !== RESP_OKAY)
      fail($sformatf("%s: STATUS read during core reset answered %b", name, read_response));
    else if ((status & STATUS_MASK) !== STATUS_CORE_RESET)
      fail($sformatf("%s: STATUS %0d cycles into core reset: expected %h, got %h",
                     name, read_offset, STATUS_CORE_RESET, status & STATUS_MASK));

    if (with_result_read) begin
      axi_read_timed(ADDR_RESULT_LO, data, read_response, 0, 0);
      read_offset = read_accept_cycle - core_reset_cycle;
      if (read_offset >= 8 && read_offset <= CORE_RESET_MIN && read_response !== RESP_SLVERR)
        fail($sformatf("%s: RESULT_LO read %0d cycles into core reset answered %b, expected SLVERR",
                       name, read_offset, read_response));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0]  response;
    longint      requested;
    longint      reset_at;
    bit          bist_expected;

    start_run();
    bus_jitter = 1;
    read_latency();

    // core reset while a pair is processed and the next one waits
    send_pair(CASE_TEXTURE_1, SHAPE_NORMAL, 0, 2);
    reset_at = last_accept_cycle + 300 + random_below(3000);
    fork
      send_pair(CASE_TEXTURE_2, SHAPE_NORMAL, 0, 2);
      begin
        wait_until_cycle(reset_at);
        fork
          probe_core_reset("reset in processing", 1'b0);
          begin
            pulse_core_reset();
            bus_align();
            axi_read_timed(ADDR_BIST_MAP, data, response, 0, 0);
            note($sformatf("BIST_MAP read in the first bus cycle after core reset answered %b", response));
            if (response === RESP_OKAY && (data & 32'hFFF) !== 0)
              fail($sformatf("BIST_MAP %h after core reset", data & 32'hFFF));
          end
        join
      end
    join
    wait_cycles(64);
    if (bist_rises != 0)
      fail("BIST ran after a CMD write made during core reset");
    check_register(ADDR_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_CORE_RESET, "STATUS after core reset");

    // core reset while the next pair is half received and the last record is
    // due, then a beat and a command in the first cycle after it
    bist_expected = 1'b0;
    fork
      send_pair(CASE_TEXTURE_3, SHAPE_NORMAL, 0, 0);
      begin
        while (frame_count < 256)
          wait_cycles(1);
        feed_abort = 1'b1;
        fork
          probe_core_reset("reset in input", 1'b1);
          begin
            pulse_core_reset();
            feed_abort = 1'b0;
            fork
              send_pair(CASE_TEXTURE_3, SHAPE_NORMAL, 0, 2);
              begin
                bus_align();
                axi_write_timed(ADDR_CMD, 32'h1, 4'hF, response, 0, 0, 0);
                requested     = cycle;
                bist_expected = (response === RESP_OKAY);
                note($sformatf("CMD in the first bus cycle after core reset answered %b", response));
              end
            join
          end
        join
      end
    join
    wait_records();

    // the command acts or is refused, never in between
    if (bist_expected && bist_rises == 0) begin
      wait_bist_done(requested, (last_record_cycle > requested) ? last_record_cycle : requested, "first-cycle CMD");
    end else if (bist_expected) begin
      if (bist_rise_cycle < requested + BIST_CYCLES)
        fail($sformatf("first-cycle CMD: BIST done after %0d cycles", bist_rise_cycle - requested));
    end
    wait_cycles(64);
    if (bist_expected)
      check_bist_clean("first-cycle CMD");
    else if (bist_rises != 0)
      fail("BIST ran after a refused CMD write");
    finish_run();
  endtask

  // ===========================================================================
  // Run: reset_bus
  // ===========================================================================

  // One write and one read wait for their responses when the bus is reset. The
  // bus is then used from its first cycle after the reset.
  task automatic bus_reset_mid_transfer(input string name);
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;

    fork
      axi_write_timed(ADDR_CTRL, CTRL_IRQ_RESULT | CTRL_IRQ_ERROR, 4'hF, write_response, 0, 0, 40);
      axi_read_timed(ADDR_ID, data, read_response, 0, 40);
      begin
        bus_wait(4);
        assert_bus_reset();
        release_bus_reset();
      end
    join
    if (!bus_aborted)
      fail($sformatf("%s: transfers completed before the bus reset", name));

    bus_align();
    fork
      begin
        axi_read_timed(ADDR_CTRL, data, read_response, 0, 0);
        if (read_response !== RESP_OKAY || (data & CTRL_MASK) !== 0)
          fail($sformatf("%s: CTRL read in the first cycle after answered %b, %h", name, read_response, data));
      end
      begin
        axi_write_timed(ADDR_CTRL, CTRL_IRQ_RESULT, 4'hF, write_response, 0, 0, 0);
        if (write_response !== RESP_OKAY)
          fail($sformatf("%s: CTRL write in the first cycle after answered %b", name, write_response));
      end
    join
    check_register(ADDR_CTRL, CTRL_IRQ_RESULT, CTRL_MASK, {"CTRL rewritten after ", name});
    check_register(ADDR_IRQ_STATUS, 32'h0, IRQ_MASK, {"IRQ_STATUS after ", name});
  endtask

  // A pair is offered, ID read and CTRL written in the first cycle after a reset
  // ends.
  task automatic use_after_reset(input int case_index, input string name);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      released;

    released = cycle;
    fork
      send_pair(case_index, SHAPE_NORMAL, 0, 0);
      begin
        bus_align();
        fork
          axi_read_timed(ADDR_ID, data, read_response, 0, 0);
          axi_write_timed(ADDR_CTRL, CTRL_IRQ_RESULT, 4'hF, write_response, 0, 0, 0);
        join
        if (read_response !== RESP_OKAY || data !== {id_device, id_base_revision, id_metal_revision})
          fail($sformatf("ID read in the first cycle after %s answered %b, %h", name, read_response, data));
        if (write_response !== RESP_OKAY)
          fail($sformatf("CTRL write in the first cycle after %s answered %b", name, write_response));
      end
    join
    if (pair_start_cycle - released > READY_AFTER_RESET)
      fail($sformatf("first beat offered at the end of %s taken %0d cycles later", name, pair_start_cycle - released));
    check_register(ADDR_CTRL, CTRL_IRQ_RESULT, CTRL_MASK, {"CTRL after ", name});
  endtask

  task automatic run_reset_bus();
    start_run();
    bus_jitter = 1;
    read_latency();

    // bus reset while a pair enters
    fork
      send_pair(CASE_TEXTURE_4, SHAPE_NORMAL, 0, 2);
      begin
        while (frame_count < 400)
          wait_cycles(1);
        bus_reset_mid_transfer("bus reset in input");
        if (frame_count != 0 && cycle - last_accept_cycle > 8)
          fail("pixel input stalled by the bus reset");
      end
    join

    // bus reset while the pair is processed
    wait_cycles(4000);
    bus_reset_mid_transfer("bus reset in processing");

    wait_records();
    wait_cycles(64);
    check_counters("after the pair");
    check_register(ADDR_IRQ_STATUS, IRQ_RESULT, IRQ_MASK, "IRQ_STATUS after the pair");
    check_irq(1'b1, "after the pair");

    // bus reset with the core idle
    assert_bus_reset();
    release_bus_reset();
    use_after_reset(CASE_NOISY_2, "a bus reset");
    wait_records();
    wait_cycles(64);
    check_counters("at end");
    check_register(ADDR_IRQ_STATUS, IRQ_RESULT, IRQ_MASK, "IRQ_STATUS at end");
    check_irq(1'b1, "at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: reset_both
  // ===========================================================================

  // A core reset at each cycle of a BIST_START transfer, from before the write
  // is taken to after the core has made its pulse. The command must not survive.
  task automatic reset_across_command(input int offset);
    logic [31:0] data;
    logic [1:0]  response;
    realtime     edge_time;

    clear_of_deadlines();
    @(posedge s_axi_aclk);
    edge_time = $realtime;
    fork
      begin
        bus_step();
        axi_write_timed(ADDR_CMD, 32'h1, 4'hF, response, 0, 0, 0);
      end
      begin
        #(edge_time + (4 + offset) * period_ns + quarter_ns - $realtime);
        rst_n            = 1'b0;
        core_reset_cycle = cycle;
        model_frozen     = 1'b1;
        record_held      = 1'b0;
        reset_framing();
        release_core_reset();
      end
    join
    if (write_accept_cycle != core_reset_cycle - offset)
      fail($sformatf("offset %0d: bench could not place the write, taken %0d cycles from the reset",
                     offset, write_accept_cycle - core_reset_cycle));
    wait_cycles(40);
    if (px_ready !== 1'b1)
      fail($sformatf("offset %0d: px_ready low 40 cycles after core reset", offset));
    if (bist_done !== 1'b0)
      fail($sformatf("offset %0d: bist_done high after core reset", offset));
    axi_read_timed(ADDR_STATUS, data, response, 0, 0);
    if (response !== RESP_OKAY || (data & STATUS_MASK) !== 0)
      fail($sformatf("offset %0d: STATUS after core reset answered %b, %h; the command must not run",
                     offset, response, data & STATUS_MASK));
  endtask

  task automatic run_reset_both();
    longint reset_at;

    start_run();
    bus_jitter = 1;
    read_latency();
    write_register(ADDR_CTRL, CTRL_IRQ_RESULT | CTRL_IRQ_ERROR);

    // both resets while a pair is processed
    send_pair(CASE_TEXTURE_5, SHAPE_NORMAL, 0, 2);
    reset_at = last_accept_cycle + 200 + random_below(6000);
    wait_until_cycle(reset_at);
    pulse_both_resets();
    wait_cycles(8);
    check_register(ADDR_CTRL, 32'h0, CTRL_MASK, "CTRL after both resets");
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS after both resets");
    check_counters("after both resets");
    read_latency();

    // core reset across a bus-to-core command
    for (int offset = -3; offset <= 5; offset++)
      reset_across_command(offset);

    // both resets, then a pair after it all
    pulse_both_resets();
    use_after_reset(CASE_EDGE_X, "both resets");
    wait_records();
    wait_cycles(64);
    check_counters("at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: regs
  // ===========================================================================

  task automatic check_reset_values(input string when);
    logic [31:0] data;
    check_id({"ID ", when});
    check_register(ADDR_CTRL, 32'h0, CTRL_MASK, {"CTRL ", when});
    check_register(ADDR_CMD, 32'h0, 32'hFFFF_FFFF, {"CMD ", when});
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, {"STATUS ", when});
    check_register(ADDR_IRQ_STATUS, 32'h0, IRQ_MASK, {"IRQ_STATUS ", when});
    check_register(ADDR_TILE_COUNT, 32'h0, 32'hFFFF_FFFF, {"TILE_COUNT ", when});
    check_register(ADDR_RESULT_COUNT, 32'h0, 32'hFFFF_FFFF, {"RESULT_COUNT ", when});
    check_register(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, {"ERROR_COUNT ", when});
    check_register(ADDR_BIST_MAP, 32'h0, 32'hFFF, {"BIST_MAP ", when});
    check_register(ADDR_BIST_ADDR, 32'h0, 32'h8000_0000, {"BIST_ADDR ", when});
    read_register(ADDR_RESULT_LO, data);
    read_register(ADDR_RESULT_HI, data);
    read_latency();
  endtask

  // A read taken on or before the edge that takes its write returns the old
  // value, one taken after the write response the new one, and one in between
  // either.
  task automatic write_meets_read(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                                  input logic [31:0] mask, input int read_delay);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;

    bus_align();
    fork
      axi_write_timed(address, new_value, 4'hF, write_response, 0, 0, 0);
      axi_read_timed(address, data, read_response, read_delay, 0);
    join
    if (read_response !== RESP_OKAY || write_response !== RESP_OKAY)
      fail($sformatf("write and read of %h answered %b and %b", address, write_response, read_response));
    else if (read_accept_edge <= write_accept_edge && (data & mask) !== (old_value & mask))
      fail($sformatf("read of %h taken with its write returned %h, expected the old %h",
                     address, data & mask, old_value & mask));
    else if (read_accept_edge > write_response_edge && (data & mask) !== (new_value & mask))
      fail($sformatf("read of %h after its write returned %h, expected %h", address, data & mask, new_value & mask));
  endtask

  task automatic register_suite(input string when);
    logic [1:0] response;
    bit         ready_seen;

    check_reset_values({"at reset ", when});

    // CTRL bits and strobes
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      write_register(ADDR_CTRL, 32'h1 << bit_index);
      check_register(ADDR_CTRL, 32'h1 << bit_index, CTRL_MASK, $sformatf("CTRL bit %0d %s", bit_index, when));
    end
    axi_write(ADDR_CTRL, CTRL_MASK, 4'h0, response);
    check_register(ADDR_CTRL, 32'h20, CTRL_MASK, {"CTRL after wstrb 0000 ", when});
    axi_write(ADDR_CTRL, 32'h0, 4'hE, response);
    check_register(ADDR_CTRL, 32'h20, CTRL_MASK, {"CTRL after wstrb 1110 ", when});
    axi_write(ADDR_CTRL, 32'h0, 4'h1, response);
    check_register(ADDR_CTRL, 32'h0, CTRL_MASK, {"CTRL after wstrb 0001 ", when});

    // AW and W in either order
    axi_write_timed(ADDR_CTRL, 32'h2A, 4'hF, response, 3, 0, 0);
    check_register(ADDR_CTRL, 32'h2A, CTRL_MASK, {"CTRL after W before AW ", when});
    axi_write_timed(ADDR_CTRL, 32'h14, 4'hF, response, 0, 3, 2);
    check_register(ADDR_CTRL, 32'h14, CTRL_MASK, {"CTRL after AW before W ", when});
    write_register(ADDR_CTRL, 32'h0);

    // HOLD
    write_register(ADDR_CTRL, CTRL_HOLD);
    wait_cycles(16);
    if (px_ready !== 1'b0)
      fail({"px_ready high with HOLD set ", when});
    write_register(ADDR_CTRL, 32'h0);
    ready_seen = 1'b0;
    repeat (16) begin
      wait_cycles(1);
      ready_seen = ready_seen | (px_ready === 1'b1);
    end
    if (!ready_seen)
      fail({"px_ready low after HOLD cleared ", when});

    // CMD without its strobe does nothing
    check_register(ADDR_CMD, 32'h0, 32'hFFFF_FFFF, {"CMD ", when});
    axi_write(ADDR_CMD, 32'h1, 4'hE, response);
    write_register(ADDR_CMD, 32'h0);
    wait_cycles(64);
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, {"STATUS after CMD without strobe ", when});
    if (bist_done !== 1'b0 || px_ready !== 1'b1)
      fail({"BIST ran after CMD without strobe ", when});

    // read-only registers keep their values
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, response);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    axi_write(ADDR_LATENCY, 32'hFFFF_FFFF, 4'hF, response);
    axi_write(ADDR_BIST_MAP, 32'hFFFF_FFFF, 4'hF, response);
    check_id({"ID after write ", when});
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, {"STATUS after write ", when});
    check_register(ADDR_LATENCY, latency_register, 32'hFFFF_FFFF, {"LATENCY after write ", when});
    check_register(ADDR_BIST_MAP, 32'h0, 32'hFFF, {"BIST_MAP after write ", when});

    // unaligned and unmapped
    check_slverr_read(12'h001);
    check_slverr_read(12'h006);
    check_slverr_read(12'h013);
    check_slverr_write(12'h005, CTRL_MASK);
    check_slverr_write(12'h012, IRQ_MASK);
    check_slverr_read(12'h034);
    check_slverr_read(12'h100);
    check_slverr_read(12'hFFC);
    check_slverr_write(12'h034, 32'hFFFF_FFFF);
    check_slverr_write(12'h800, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, 32'h0, CTRL_MASK, {"CTRL after SLVERR writes ", when});

    // three framing errors, then W1C and irq
    for (int pair = 0; pair < 3; pair++)
      send_pair(CASE_ZERO_SHIFT, SHAPE_SHORT, 10 + pair, 1);
    wait_cycles(16);
    check_register(ADDR_ERROR_COUNT, framing_errors, 32'hFFFF_FFFF, {"ERROR_COUNT after three short pairs ", when});
    check_register(ADDR_IRQ_STATUS, IRQ_FRAME, IRQ_MASK, {"IRQ_STATUS after short pairs ", when});
    check_irq(1'b0, {"with IRQ_ERROR_EN clear ", when});
    write_register(ADDR_CTRL, CTRL_IRQ_ERROR);
    check_irq(1'b1, {"with IRQ_ERROR_EN set ", when});
    axi_write(ADDR_IRQ_STATUS, IRQ_MASK, 4'h0, response);
    write_register(ADDR_IRQ_STATUS, 32'h0);
    check_register(ADDR_IRQ_STATUS, IRQ_FRAME, IRQ_MASK, {"IRQ_STATUS after W1C without effect ", when});
    check_irq(1'b1, {"after W1C without effect ", when});
    axi_write(ADDR_IRQ_STATUS, IRQ_MASK, 4'h1, response);
    check_register(ADDR_IRQ_STATUS, 32'h0, IRQ_MASK, {"IRQ_STATUS after W1C ", when});
    check_irq(1'b0, {"after W1C ", when});
    write_register(ADDR_ERROR_COUNT, 32'h1234);
    framing_errors = 0;
    check_register(ADDR_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, {"ERROR_COUNT after write ", when});

    // write and read of one register together
    write_meets_read(ADDR_CTRL, CTRL_IRQ_ERROR, 32'h12, CTRL_MASK, 0);
    write_meets_read(ADDR_CTRL, 32'h12, 32'h2C, CTRL_MASK, 0);
    write_meets_read(ADDR_CTRL, 32'h2C, 32'h06, CTRL_MASK, 1);
    write_meets_read(ADDR_CTRL, 32'h06, 32'h00, CTRL_MASK, 2);
    fork
      check_id({"ID during a write ", when});
      write_register(ADDR_CTRL, CTRL_IRQ_RESULT);
    join
  endtask

  // quiet spells of the bus, in bus cycles
  localparam int BUS_OFFSETS    = 5;
  localparam int BUS_QUIET      = 300;
  localparam int BUS_QUIET_LONG = 2500;

  // CTRL values of a sweep set neither HOLD nor IRQ_RESULT_EN
  function automatic logic [31:0] sweep_control(input int step);
    return (32'(step) % 16) << 2;
  endfunction

  // After `quiet` quiet bus cycles, ID and STATUS are read back to back and CTRL
  // is written. One of the two starts in the first bus cycle and the other
  // `offset` cycles later. CTRL is then read back.
  task automatic access_after_quiet(input int quiet, input int offset, input bit write_first,
                                    input logic [31:0] status, input logic [31:0] control, input string when);
    logic [31:0] id_value;
    logic [31:0] status_value;
    logic [1:0]  id_response;
    logic [1:0]  status_response;
    logic [1:0]  write_response;
    string       spell;

    spell = $sformatf("%s, bus cycle %0d after %0d quiet ones", when, offset, quiet);
    bus_wait(quiet);
    fork
      begin
        axi_read_timed(ADDR_ID, id_value, id_response, write_first ? offset : 0, 0);
        axi_read_timed(ADDR_STATUS, status_value, status_response, 0, 0);
      end
      axi_write_timed(ADDR_CTRL, control, 4'hF, write_response, write_first ? 0 : offset,
                      write_first ? 0 : offset, 0);
    join
    if (id_response !== RESP_OKAY || id_value !== {id_device, id_base_revision, id_metal_revision})
      fail($sformatf("ID read %s answered %b, %h", spell, id_response, id_value));
    if (status_response !== RESP_OKAY || (status_value & STATUS_MASK) !== status)
      fail($sformatf("STATUS read %s answered %b, %h, expected %h", spell, status_response,
                     status_value & STATUS_MASK, status));
    if (write_response !== RESP_OKAY)
      fail($sformatf("CTRL write %s answered %b", spell, write_response));
    check_register(ADDR_CTRL, control, CTRL_MASK, {"CTRL read back ", spell});
  endtask

  task automatic bus_quiet_sweep(input logic [31:0] status, input bit spells, input string when);
    int step = 0;

    // both orders and every distance of the first two accesses
    for (int offset = 0; offset < BUS_OFFSETS; offset++)
      for (int order = 0; order < 2; order++) begin
        access_after_quiet(BUS_QUIET, offset, order[0], status, sweep_control(step), when);
        step++;
      end

    // spells on both sides of every power of two, and a long one
    if (spells) begin
      for (int index = 0; index < SPELLS; index++) begin
        access_after_quiet(SPELL_CYCLES[index], 0, index[0], status, sweep_control(step), when);
        step++;
      end
      access_after_quiet(BUS_QUIET_LONG, 1, 1'b0, status, sweep_control(step), when);
    end
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] high_before;
    logic [31:0] high_after;
    logic [63:0] record;
    int          ended;

    start_run();
    bus_jitter = 2;
    register_suite($sformatf("on phase %0d", phase));
    bus_quiet_sweep(32'h0, 1'b1, "core idle");

    // The sweep again while a pair is processed, then a second pair whose
    // record comes while the bus is quiet, the result registers, RESULT irq
    // and counters.
    write_register(ADDR_CTRL, 32'h0);
    read_register(ADDR_RESULT_LO, data);
    read_register(ADDR_RESULT_HI, high_before);
    ended = pairs_ended;
    fork
      begin
        send_pair(CASE_ZERO_SHIFT, SHAPE_NORMAL, 0, 1);
        send_pair(CASE_NOISY_2, SHAPE_NORMAL, 0, 1);
      end
      begin
        while (pairs_ended == ended)
          wait_cycles(1);
        bus_quiet_sweep(STATUS_BUSY, 1'b1, "tiles in flight");

        // the second record comes while the bus is quiet and must raise irq
        while (records_seen == 0 || pairs_ended != ended + 2)
          wait_cycles(1);
        write_register(ADDR_IRQ_STATUS, IRQ_RESULT);
        write_register(ADDR_CTRL, CTRL_IRQ_RESULT);
        check_irq(1'b0, "before the second record");
      end
    join
    wait_records();
    check_irq(1'b1, "three bus cycles after a record, with the bus quiet");
    bus_wait(BUS_QUIET);
    check_register(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS in the first access after the records");
    record = last_record;
    read_register(ADDR_RESULT_HI, high_after);
    if (high_after !== high_before)
      fail($sformatf("RESULT_HI changed to %h with no RESULT_LO read, expected %h", high_after, high_before));
    check_register(ADDR_RESULT_LO, record[31:0], 32'hFFFF_FFFF, "RESULT_LO");
    check_register(ADDR_RESULT_HI, record[63:32], 32'hFFFF_FFFF, "RESULT_HI");
    check_register(ADDR_IRQ_STATUS, IRQ_RESULT, IRQ_MASK, "IRQ_STATUS after record");
    check_irq(1'b1, "after record with IRQ_RESULT_EN");
    check_counters("after record");
    write_register(ADDR_TILE_COUNT, 32'h0);
    write_register(ADDR_RESULT_COUNT, 32'h0);
    tiles_expected   = 0;
    results_expected = 0;
    check_counters("after clear");

    // Move the bus clock by one core cycle while the bus is in reset. The long
    // bus cycle that this makes would break the two-cycle event crossing, so the
    // core must be idle.
    assert_bus_reset();
    repeat (2) @(posedge s_axi_aclk);
    phase = 1 - phase;
    release_bus_reset();
    bus_align();
    register_suite($sformatf("on phase %0d", phase));
    bus_quiet_sweep(32'h0, 1'b0, $sformatf("core idle on phase %0d", phase));
    finish_run();
  endtask

  // ===========================================================================
  // Run: bist_idle
  // ===========================================================================

  // Each request follows a quiet spell of the bus, the pixel port and the core.
  localparam int BIST_QUIET = 3000;

  task automatic run_bist_idle();
    longint     requested;
    logic [1:0] response;

    start_run();
    bus_jitter = 1;
    read_latency();

    // by register, address complement order
    write_register(ADDR_CTRL, CTRL_IRQ_BIST | (32'h1 << 4));
    wait_cycles(BIST_QUIET);
    request_bist_by_register(requested);
    // load window of the BIST power figure; not a bench figure of the record
    $display("WINDOW load_start_ns %0.3f", $realtime);
    wait_cycles(64);
    check_register(ADDR_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_CORE_RESET,
                   "STATUS during BIST");
    if (px_ready !== 1'b0)
      fail("px_ready high during BIST");
    axi_write(ADDR_CMD, 32'h1, 4'h1, response);
    wait_bist_done(requested, requested, "BIST by register");
    $display("WINDOW load_end_ns %0.3f", $realtime);
    wait_cycles(200);
    if (bist_rises != 1 || bist_done !== 1'b1)
      fail("CMD during BIST started a second BIST");
    check_bist_clean("BIST by register");
    check_register(ADDR_IRQ_STATUS, IRQ_BIST, IRQ_MASK, "IRQ_STATUS after BIST");
    check_irq(1'b1, "after BIST");
    write_register(ADDR_IRQ_STATUS, IRQ_BIST);
    check_irq(1'b0, "after W1C of BIST_DONE");
    if (px_ready !== 1'b1)
      fail("px_ready low after BIST");

    // by pin, Gray order; the pin stays high to show that only its edge counts
    write_register(ADDR_CTRL, 32'h2 << 4);
    wait_cycles(BIST_QUIET);
    bist_start = 1'b1;
    requested  = cycle;
    wait_cycles(32);
    if (bist_done !== 1'b0)
      fail("bist_done still high after a new BIST start");
    wait_bist_done(requested, requested, "BIST by pin");
    wait_cycles(200);
    if (bist_rises != 2 || bist_done !== 1'b1)
      fail("bist_start held high started a second BIST");
    bist_start = 1'b0;
    check_bist_clean("BIST by pin");

    // a pair afterwards, then a pin pulse of one cycle
    send_pair(CASE_MINUS_ONE, SHAPE_NORMAL, 0, 2);
    wait_records();
    wait_cycles(BIST_QUIET);
    bist_start = 1'b1;
    requested  = cycle;
    wait_cycles(1);
    bist_start = 1'b0;
    wait_cycles(32);
    if (bist_done !== 1'b0)
      fail("bist_done still high after a pin pulse");
    wait_bist_done(requested, requested, "BIST by a pin pulse");
    wait_cycles(200);
    if (bist_rises != 3)
      fail("a pin pulse of one cycle started no BIST");
    check_bist_clean("BIST by a pin pulse");

    // a core reset clears bist_done
    pulse_core_reset();
    wait_cycles(8);
    check_register(ADDR_STATUS, 32'h0, STATUS_BIST_DONE | STATUS_BIST_FAIL, "STATUS BIST bits after core reset");
    check_counters("at end");
    finish_run();
  endtask

  // ===========================================================================
  // Run: bist_busy
  // ===========================================================================

  // Every macro carries a fault that only its BIST port sees, so the pairs
  // meet good memories while each BIST must report the fault in all twelve.
  localparam int BIST_BUSY_ORDER = 1;

  task automatic run_bist_busy();
    longint requested;

    start_run();
    bus_jitter = 1;
    read_latency();
    expect_bist(BIST_BUSY_ORDER);
    if (bist_expect_map !== 12'hFFF)
      fail($sformatf("bist_busy needs a fault in every bank, the planted one gives BIST_MAP %03h",
                     bist_expect_map));
    write_register(ADDR_CTRL, 32'(BIST_BUSY_ORDER) << 4);

    // request while a pair is half received; the next pair waits for BIST
    fork
      begin
        send_pair(CASE_NOISY_1, SHAPE_NORMAL, 0, 2);
        send_pair(CASE_NOISY_2, SHAPE_NORMAL, 0, 2);
      end
      begin
        while (frame_count < 512)
          wait_cycles(1);
        request_bist_by_register(requested);
        while (records_seen < 1)
          wait_cycles(1);
        wait_bist_done(requested, last_record_cycle, "BIST during input");
        check_bist_result("BIST during input", STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL);
      end
    join
    if (pair_start_cycle < bist_rise_cycle)
      fail($sformatf("second pair entered at cycle %0d, before BIST was done", pair_start_cycle));

    // request by pin while two pairs are in flight; a short pair waits for BIST
    fork
      begin
        send_pair(CASE_LARGE_SHIFT, SHAPE_NORMAL, 0, 0);
        send_pair(CASE_TEXTURE_7, SHAPE_SHORT, 16, 0);
      end
      begin
        while (pairs_ended < 3)
          wait_cycles(1);
        bist_start = 1'b1;
        requested  = cycle;
        note($sformatf("%0d pairs in flight at the BIST request", due_accept.size()));
        wait_cycles(4);
        bist_start = 1'b0;
        wait_records();
        wait_bist_done(requested, last_record_cycle, "BIST during processing");
      end
    join
    if (pair_start_cycle < bist_rise_cycle)
      fail($sformatf("short pair entered at cycle %0d, before BIST was done", pair_start_cycle));
    wait_cycles(32);
    check_bist_result("BIST during processing", STATUS_MASK);
    check_counters("at end");
    finish_run();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    wait (settings_ready);
    #0;
    case (test_name)
      "workload":   run_workload();
      "back2back":  run_back2back();
      "idle":       run_idle();
      "halfload":   run_halfload();
      "framing":    run_framing();
      "quiet_port": run_quiet_port();
      "reset_core": run_reset_core();
      "reset_bus":  run_reset_bus();
      "reset_both": run_reset_both();
      "regs":       run_regs();
      "bist_idle":  run_bist_idle();
      "bist_busy":  run_bist_busy();
      default: begin
        $display("BENCH FAIL unknown +test=%s", test_name);
        $finish;
      end
    endcase
  end

  // watchdog
  initial begin
    wait (settings_ready);
    wait (cycle >= WATCHDOG_CYCLES);
    $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule
